// APB3 slave and clock crossing

module cow_apb_bridge (
  // APB domain
  input  logic pclk,
  input  logic prst_n,
  input  logic [11:0] apb_paddr,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic apb_pready,
  output logic [31:0] apb_prdata,
  output logic apb_pslverr,

  // main domain
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_in,
  input  logic test_enable,
  output logic reg_req,
  output logic [11:0] reg_addr,
  output logic reg_write,
  output logic [31:0] reg_wdata,
  input  logic reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic reg_slverr
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DONE
  } apb_state_t;

  typedef enum logic [1:0] {
    MAIN_IDLE,
    MAIN_BUSY,
    MAIN_ACK
  } main_state_t;

  // APB side
  apb_state_t apb_state;
  logic request;
  logic [11:0] request_addr;
  logic request_write;
  logic [31:0] request_wdata;
  logic acknowledge_synced;
  logic main_released;
  logic main_running_synced;
  logic [1:0] acknowledge_low_count;
  logic [1:0] start_count;
  logic stale_synced;
  logic acknowledge_clear;
  logic pready_q;
  logic pslverr_q;

  // main side
  main_state_t main_state;
  logic acknowledge;
  logic request_synced;
  logic main_released_synced;
  logic stale;
  logic reset_pending;
  logic abandoned;
  logic [1:0] request_low_count;
  logic [31:0] answer_rdata;
  logic answer_slverr;
  logic gated_clk_main;
  logic main_gate_enable;

  // Synchronize the handshake
  cow_sync u_acknowledge_sync (
    .clk(pclk),
    .rst_n(prst_n),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  cow_sync u_stale_sync (
    .clk(pclk),
    .rst_n(prst_n),
    .d(stale),
    .q(stale_synced)
  );

  cow_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_synced)
  );

  // Catch every main reset on the APB side.
  // This reset synchronizer takes the reset input itself, not the clk
  // domain's synchronized reset, so it clears at once and releases two pclk
  // edges after the input rises. A main reset that begins and ends between
  // two pclk edges still reads as a reset for two pclk samples.
  cow_reset_sync u_main_reset_catch (
    .clk(pclk),
    .rst_n_in(rst_n_in),
    .rst_n_out(main_released)
  );

  // Register the main reset state for the APB side
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      main_running_synced <= 1'b0;
    end else begin
      main_running_synced <= main_released;
    end
  end

  // Tell the main side when the APB side has judged the reset
  cow_sync u_main_released_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(main_released),
    .q(main_released_synced)
  );

  // Count acknowledge-low samples on the APB side.
  // The synchronizer reads 0 while it refills after a reset, so only the
  // third low sample in a row proves that the acknowledge is really low.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      acknowledge_low_count <= 2'd0;
    end else if (acknowledge_synced) begin
      acknowledge_low_count <= 2'd0;
    end else if (!acknowledge_clear) begin
      acknowledge_low_count <= acknowledge_low_count + 2'd1;
    end
  end

  assign acknowledge_clear = acknowledge_low_count == 2'd3;

  // Count edges since the access was seen.
  // The main reset state is judged two edges after the access starts, when
  // the catch shows whether a main reset came at any time since its start,
  // so an access just after a release goes through and one that meets a
  // reset fails.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      start_count <= 2'd0;
    end else if (apb_state != APB_IDLE || !apb_psel) begin
      start_count <= 2'd0;
    end else if (start_count != 2'd2) begin
      start_count <= start_count + 2'd1;
    end
  end

  // Run the APB access
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      request_addr <= 12'd0;
      request_write <= 1'b0;
      request_wdata <= 32'd0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (apb_psel && start_count == 2'd2 && !main_running_synced) begin
            apb_prdata <= 32'd0;
            pslverr_q <= 1'b1;
            pready_q <= 1'b1;
            apb_state <= APB_DONE;
          end else if (apb_psel && start_count == 2'd2 && acknowledge_clear && !stale_synced) begin
            request_addr <= apb_paddr;
            request_write <= apb_pwrite;
            request_wdata <= apb_pwdata;
            request <= 1'b1;
            apb_state <= APB_WAIT;
          end
        end
        // Refuse the answer of an access that a main reset has met.
        // The registered catch shows a reset up to the last edge, and the
        // catch itself one since then, which only the error flag reads.
        APB_WAIT: begin
          if (!main_running_synced) begin
            apb_prdata <= 32'd0;
            pslverr_q <= 1'b1;
            pready_q <= 1'b1;
            request <= 1'b0;
            apb_state <= APB_DONE;
          end else if (acknowledge_synced) begin
            apb_prdata <= answer_rdata;
            pslverr_q <= answer_slverr | !main_released;
            pready_q <= 1'b1;
            request <= 1'b0;
            apb_state <= APB_DONE;
          end
        end
        default: begin
          pready_q <= 1'b0;
          pslverr_q <= 1'b0;
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // Drop the answer at once in an APB reset
  assign apb_pready = pready_q & prst_n;
  assign apb_pslverr = pslverr_q & prst_n;

  // Gate the main side while no request is up, the stale count has settled
  // and the last main reset has been judged
  assign main_gate_enable = request_synced | (main_state != MAIN_IDLE) | abandoned | stale
    | reset_pending | (request_low_count != 2'd3) | ~rst_n;

  cow_clock_gate u_gate_main (
    .clk(clk),
    .enable(main_gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk_main)
  );

  // Hold requests that were already up at a main reset as stale.
  // They are answered with an error and no access until the request has
  // been seen low, so an access cut by a main reset never takes effect.
  // The APB side starts no request while this is set, so a late stale
  // answer cannot complete a new access.
  always_ff @(posedge gated_clk_main) begin
    if (!rst_n) begin
      stale <= 1'b1;
      request_low_count <= 2'd0;
    end else if (request_synced) begin
      request_low_count <= 2'd0;
    end else if (request_low_count == 2'd3) begin
      stale <= 1'b0;
    end else begin
      request_low_count <= request_low_count + 2'd1;
    end
  end

  // Refuse every request until the APB side has judged the main reset.
  // The APB side sees a main reset up to two pclk edges late and can raise
  // a request meanwhile. After a short reset that request can arrive when
  // the stale count has already settled, so it is answered with an error
  // until the catch has released and the request has been seen low.
  always_ff @(posedge gated_clk_main) begin
    if (!rst_n) begin
      reset_pending <= 1'b1;
    end else if (main_released_synced && !request_synced && request_low_count == 2'd3) begin
      reset_pending <= 1'b0;
    end
  end

  // Serve the request in the main domain.
  // A request that falls before its answer was abandoned by an APB reset,
  // so the access is finished without an acknowledge that a later request
  // could mistake for its own.
  always_ff @(posedge gated_clk_main) begin
    if (!rst_n) begin
      main_state <= MAIN_IDLE;
      acknowledge <= 1'b0;
      reg_req <= 1'b0;
      reg_addr <= 12'd0;
      reg_write <= 1'b0;
      reg_wdata <= 32'd0;
      abandoned <= 1'b0;
    end else begin
      case (main_state)
        MAIN_IDLE: begin
          abandoned <= 1'b0;
          if (request_synced && !stale && !reset_pending) begin
            reg_addr <= request_addr;
            reg_write <= request_write;
            reg_wdata <= request_wdata;
            reg_req <= 1'b1;
            main_state <= MAIN_BUSY;
          end else if (request_synced) begin
            acknowledge <= 1'b1;
            main_state <= MAIN_ACK;
          end
        end
        MAIN_BUSY: begin
          reg_req <= 1'b0;
          if (!request_synced) begin
            abandoned <= 1'b1;
          end
          if (reg_ack && (abandoned || !request_synced)) begin
            main_state <= MAIN_IDLE;
          end else if (reg_ack) begin
            acknowledge <= 1'b1;
            main_state <= MAIN_ACK;
          end
        end
        default: begin
          if (!request_synced) begin
            acknowledge <= 1'b0;
            main_state <= MAIN_IDLE;
          end
        end
      endcase
    end
  end

  // Load the answer as the acknowledge rises.
  // The main reset leaves these alone, because the acknowledge that qualifies
  // them can already be in the pclk side's synchronizer when the reset comes.
  always_ff @(posedge gated_clk_main) begin
    if (main_state == MAIN_IDLE && request_synced && (stale || reset_pending)) begin
      answer_rdata <= 32'd0;
      answer_slverr <= 1'b1;
    end else if (main_state == MAIN_BUSY && reg_ack && !abandoned && request_synced) begin
      answer_rdata <= reg_rdata;
      answer_slverr <= reg_slverr;
    end
  end

  // Check the handshake
  property request_held;
    @(posedge pclk) disable iff (!prst_n)
      request && !acknowledge_synced && main_running_synced |=> request;
  endproperty
  assert property (request_held);

  property request_data_stable;
    @(posedge pclk) disable iff (!prst_n)
      request |=> $stable(request_addr) && $stable(request_wdata) && $stable(request_write);
  endproperty
  assert property (request_data_stable);

  property pready_in_access;
    @(posedge pclk) disable iff (!prst_n)
      pready_q |-> apb_psel && apb_penable;
  endproperty
  assert property (pready_in_access);

endmodule
