// Register file and bitmap maintenance

module cow_regs
  import cow_pkg::*;
#(
  parameter int SCOREBOARD_DEPTH = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      reg_req,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]               reg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                      reg_write,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,
  output logic                      reg_slverr,

  output logic                      cmd_open,
  output logic                      maint_hold,
  input  logic                      drained,

  output logic                      bm_maint_en,
  output logic [BANKS-1:0]          bm_maint_we,
  output logic [7:0]                bm_maint_row,
  output logic [BANKS*WORD_BITS-1:0] bm_maint_wdata,
  input  logic [BANKS*WORD_BITS-1:0] bm_maint_rdata,

  output logic                      gt_req,
  output logic                      gt_write,
  output logic [VOLUME_BITS-1:0]    gt_index,
  output logic [63:0]               gt_wdata,
  input  logic                      gt_ack,
  input  logic [63:0]               gt_rdata,

  input  logic                      count_decision,
  input  logic                      count_redirect,
  input  logic                      count_error,
  input  logic                      count_stall,
  input  logic                      done_valid,
  input  logic                      done_error,

  input  logic [6:0]                sb_level,
  input  logic                      sb_full,
  input  logic [7:0]                jobs_waiting,
  input  logic [9:0]                fl_level,
  input  logic [8:0]                log_level,
  input  logic [COPY_CONTEXTS-1:0]  copy_busy,

  input  logic                      copy_err_valid,
  input  logic [1:0]                copy_err_context,
  input  logic [ENTRY_BITS-1:0]     copy_err_entry,
  input  logic [1:0]                copy_err_resp,
  input  logic                      copy_err_channel,
  output logic                      copy_err_restart,
  output logic                      copy_err_release
);

  localparam int ROW_BITS = BANKS * WORD_BITS;
  localparam int OFFSET_BITS = 10;
  localparam logic [OFFSET_BITS-1:0] LAST_OFFSET = '1;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_DRAIN,
    ENGINE_READ,
    ENGINE_CAPTURE,
    ENGINE_WRITE,
    ENGINE_SELECT
  } engine_state_t;

  // address decode
  logic [9:0]  word_address;
  logic        hit_id;
  logic        hit_config;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_fl_level;
  logic        hit_log_level;
  logic        hit_sb_level;
  logic        hit_copy_state;
  logic        hit_decisions;
  logic        hit_redirects;
  logic        hit_copies;
  logic        hit_errors;
  logic        hit_stalls;
  logic        hit_gt_index;
  logic        hit_gt_data_lo;
  logic        hit_gt_data_hi;
  logic        hit_gt_cmd;
  logic        hit_bm_addr;
  logic        hit_bm_data [4];
  logic        hit_bm_cmd;
  logic        hit_fill_first;
  logic        hit_fill_count;
  logic        hit_fill_cmd;
  logic        hit_copy_err;
  logic        hit_copy_err_cmd;
  logic        mapped;

  assign word_address = reg_addr[11:2];
  assign hit_id = word_address == REG_ID[11:2];
  assign hit_config = word_address == REG_CONFIG[11:2];
  assign hit_ctrl = word_address == REG_CTRL[11:2];
  assign hit_status = word_address == REG_STATUS[11:2];
  assign hit_fl_level = word_address == REG_FL_LEVEL[11:2];
  assign hit_log_level = word_address == REG_LOG_LEVEL[11:2];
  assign hit_sb_level = word_address == REG_SB_LEVEL[11:2];
  assign hit_copy_state = word_address == REG_COPY_STATE[11:2];
  assign hit_decisions = word_address == REG_CNT_DECISIONS[11:2];
  assign hit_redirects = word_address == REG_CNT_REDIRECTS[11:2];
  assign hit_copies = word_address == REG_CNT_COPIES[11:2];
  assign hit_errors = word_address == REG_CNT_ERRORS[11:2];
  assign hit_stalls = word_address == REG_CNT_STALLS[11:2];
  assign hit_gt_index = word_address == REG_GT_INDEX[11:2];
  assign hit_gt_data_lo = word_address == REG_GT_DATA_LO[11:2];
  assign hit_gt_data_hi = word_address == REG_GT_DATA_HI[11:2];
  assign hit_gt_cmd = word_address == REG_GT_CMD[11:2];
  assign hit_bm_addr = word_address == REG_BM_ADDR[11:2];
  assign hit_bm_data[0] = word_address == REG_BM_DATA0[11:2];
  assign hit_bm_data[1] = word_address == REG_BM_DATA1[11:2];
  assign hit_bm_data[2] = word_address == REG_BM_DATA2[11:2];
  assign hit_bm_data[3] = word_address == REG_BM_DATA3[11:2];
  assign hit_bm_cmd = word_address == REG_BM_CMD[11:2];
  assign hit_fill_first = word_address == REG_FILL_FIRST[11:2];
  assign hit_fill_count = word_address == REG_FILL_COUNT[11:2];
  assign hit_fill_cmd = word_address == REG_FILL_CMD[11:2];
  assign hit_copy_err = word_address == REG_COPY_ERR[11:2];
  assign hit_copy_err_cmd = word_address == REG_COPY_ERR_CMD[11:2];

  assign mapped = hit_id | hit_config | hit_ctrl | hit_status
                | hit_fl_level | hit_log_level | hit_sb_level | hit_copy_state
                | hit_decisions | hit_redirects | hit_copies | hit_errors | hit_stalls
                | hit_gt_index | hit_gt_data_lo | hit_gt_data_hi | hit_gt_cmd
                | hit_bm_addr | hit_bm_data[0] | hit_bm_data[1] | hit_bm_data[2] | hit_bm_data[3]
                | hit_bm_cmd | hit_fill_first | hit_fill_count | hit_fill_cmd
                | hit_copy_err | hit_copy_err_cmd;

  logic write_strobe;
  assign write_strobe = reg_req & reg_write;

  // register state
  logic                         ctrl_enable;
  logic                         ctrl_hold;
  logic [VOLUME_BITS-1:0]       gt_index_value;
  logic [10:0]                  bm_address;
  logic [BITMAP_INDEX_BITS-1:0] fill_first;
  logic [BITMAP_INDEX_BITS:0]   fill_count;
  logic [63:0]                  gt_data;
  logic [WORD_BITS-1:0]         bm_data;
  logic [31:0]                  decision_count;
  logic [31:0]                  redirect_count;
  logic [31:0]                  copy_count;
  logic [31:0]                  error_count;
  logic [31:0]                  stall_count;

  logic                         ctrl_enable_next;
  logic                         ctrl_hold_next;

  // engine state
  engine_state_t                state;
  engine_state_t                state_next;
  logic [1:0]                   settle;
  logic                         op_fill;
  logic                         op_bm_read;
  logic                         fill_value;
  logic [2:0]                   target_bank;
  logic [7:0]                   target_row;
  logic [OFFSET_BITS-1:0]       target_low;
  logic [OFFSET_BITS-1:0]       target_high;
  logic [7:0]                   next_row;
  logic [9:0]                   steps_left;
  logic                         plan_first;
  logic [OFFSET_BITS-1:0]       first_offset;
  logic [OFFSET_BITS-1:0]       last_offset;
  logic [ROW_BITS-1:0]          row_data;

  logic                         engine_idle;
  logic                         fill_start;
  logic                         bm_start;
  logic                         plan;
  logic [OFFSET_BITS-1:0]       plan_low;
  logic [OFFSET_BITS-1:0]       plan_high;
  logic                         plan_full;
  logic [19:0]                  span_end;
  logic                         fill_busy;
  logic                         bm_busy;

  // generation-table access state
  logic                         gt_busy;
  logic                         gt_start;

  // event pulses
  logic                         decision_event;
  logic                         redirect_event;
  logic                         copy_event;
  logic                         error_event;
  logic                         stall_event;

  // clock gates
  logic access_clk;
  logic engine_clk;
  logic data_clk;
  logic count_clk;
  logic row_clk;
  logic row_load;

  cow_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (reg_req | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  cow_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_strobe | gt_ack | (state == ENGINE_SELECT) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  cow_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (decision_event | redirect_event | copy_event | error_event | stall_event | write_strobe | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  cow_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (reg_req | !engine_idle),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  cow_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // control register
  assign ctrl_enable_next = (write_strobe & hit_ctrl) ? reg_wdata[0] : ctrl_enable;
  assign ctrl_hold_next = (write_strobe & hit_ctrl) ? reg_wdata[1] : ctrl_hold;

  // write configuration registers
  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_hold <= 1'b0;
      gt_index_value <= '0;
      bm_address <= '0;
      fill_first <= '0;
      fill_count <= '0;
    end else begin
      ctrl_enable <= ctrl_enable_next;
      ctrl_hold <= ctrl_hold_next;
      if (write_strobe && hit_gt_index) begin
        gt_index_value <= reg_wdata[VOLUME_BITS-1:0];
      end
      if (write_strobe && hit_bm_addr) begin
        bm_address <= reg_wdata[10:0];
      end
      if (write_strobe && hit_fill_first) begin
        fill_first <= reg_wdata[BITMAP_INDEX_BITS-1:0];
      end
      if (write_strobe && hit_fill_count) begin
        fill_count <= reg_wdata[BITMAP_INDEX_BITS:0];
      end
    end
  end

  // write data registers and take read results
  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      gt_data <= '0;
      bm_data <= '0;
    end else begin
      if (gt_busy && gt_ack && !gt_write) begin
        gt_data <= gt_rdata;
      end else begin
        if (write_strobe && hit_gt_data_lo) begin
          gt_data[31:0] <= reg_wdata;
        end
        if (write_strobe && hit_gt_data_hi) begin
          gt_data[63:32] <= reg_wdata;
        end
      end
      if (state == ENGINE_SELECT) begin
        bm_data <= row_data[target_bank*WORD_BITS +: WORD_BITS];
      end else begin
        for (int i = 0; i < 4; i++) begin
          if (write_strobe && hit_bm_data[i]) begin
            bm_data[i*32 +: 32] <= reg_wdata;
          end
        end
      end
    end
  end

  // register event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_event <= 1'b0;
      redirect_event <= 1'b0;
      copy_event <= 1'b0;
      error_event <= 1'b0;
      stall_event <= 1'b0;
    end else begin
      decision_event <= count_decision;
      redirect_event <= count_redirect;
      copy_event <= done_valid & !done_error;
      error_event <= count_error;
      stall_event <= count_stall;
    end
  end

  // count events, a write clears
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      decision_count <= '0;
      redirect_count <= '0;
      copy_count <= '0;
      error_count <= '0;
      stall_count <= '0;
    end else begin
      if (write_strobe && hit_decisions) begin
        decision_count <= '0;
      end else if (decision_event) begin
        decision_count <= decision_count + 32'd1;
      end
      if (write_strobe && hit_redirects) begin
        redirect_count <= '0;
      end else if (redirect_event) begin
        redirect_count <= redirect_count + 32'd1;
      end
      if (write_strobe && hit_copies) begin
        copy_count <= '0;
      end else if (copy_event) begin
        copy_count <= copy_count + 32'd1;
      end
      if (write_strobe && hit_errors) begin
        error_count <= '0;
      end else if (error_event) begin
        error_count <= error_count + 32'd1;
      end
      if (write_strobe && hit_stalls) begin
        stall_count <= '0;
      end else if (stall_event) begin
        stall_count <= stall_count + 32'd1;
      end
    end
  end

  // generation-table access
  assign gt_start = write_strobe & hit_gt_cmd & (reg_wdata[1:0] != 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gt_req <= 1'b0;
      gt_busy <= 1'b0;
      gt_write <= 1'b0;
    end else begin
      gt_req <= gt_start;
      if (gt_start) begin
        gt_busy <= 1'b1;
        gt_write <= reg_wdata[1];
      end else if (gt_ack) begin
        gt_busy <= 1'b0;
      end
    end
  end

  assign gt_index = gt_index_value;
  assign gt_wdata = gt_data;

  // copy error commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_err_restart <= 1'b0;
      copy_err_release <= 1'b0;
    end else begin
      copy_err_restart <= write_strobe & hit_copy_err_cmd & copy_err_valid & reg_wdata[0] & !reg_wdata[1];
      copy_err_release <= write_strobe & hit_copy_err_cmd & copy_err_valid & reg_wdata[1];
    end
  end

  // read data
  logic [31:0] read_value;
  logic [2:0]  busy_contexts;

  always_comb begin
    busy_contexts = '0;
    for (int i = 0; i < COPY_CONTEXTS; i++) begin
      busy_contexts = busy_contexts + 3'(copy_busy[i]);
    end
  end

  assign fill_busy = !engine_idle & op_fill;
  assign bm_busy = !engine_idle & !op_fill;

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = BLOCK_ID;
    end
    if (hit_config) begin
      read_value[7:0] = 8'(SCOREBOARD_DEPTH);
      read_value[11:8] = 4'(COPY_CONTEXTS);
      read_value[15:12] = 4'(WAIT_PLACES);
      read_value[25:16] = 10'(FREE_LIST_WORDS);
    end
    if (hit_ctrl) begin
      read_value[0] = ctrl_enable;
      read_value[1] = ctrl_hold;
    end
    if (hit_status) begin
      read_value[0] = cmd_open;
      read_value[1] = drained;
      read_value[2] = fill_busy;
      read_value[3] = bm_busy;
      read_value[4] = copy_err_valid;
      read_value[5] = fl_level == '0;
      read_value[6] = sb_full;
    end
    if (hit_fl_level) begin
      read_value[9:0] = fl_level;
    end
    if (hit_log_level) begin
      read_value[8:0] = log_level;
    end
    if (hit_sb_level) begin
      read_value[6:0] = sb_level;
    end
    if (hit_copy_state) begin
      read_value[2:0] = busy_contexts;
      read_value[15:8] = jobs_waiting;
    end
    if (hit_decisions) begin
      read_value = decision_count;
    end
    if (hit_redirects) begin
      read_value = redirect_count;
    end
    if (hit_copies) begin
      read_value = copy_count;
    end
    if (hit_errors) begin
      read_value = error_count;
    end
    if (hit_stalls) begin
      read_value = stall_count;
    end
    if (hit_gt_index) begin
      read_value[VOLUME_BITS-1:0] = gt_index_value;
    end
    if (hit_gt_data_lo) begin
      read_value = gt_data[31:0];
    end
    if (hit_gt_data_hi) begin
      read_value = gt_data[63:32];
    end
    if (hit_bm_addr) begin
      read_value[10:0] = bm_address;
    end
    for (int i = 0; i < 4; i++) begin
      if (hit_bm_data[i]) begin
        read_value = bm_data[i*32 +: 32];
      end
    end
    if (hit_fill_first) begin
      read_value[BITMAP_INDEX_BITS-1:0] = fill_first;
    end
    if (hit_fill_count) begin
      read_value[BITMAP_INDEX_BITS:0] = fill_count;
    end
    if (hit_copy_err && copy_err_valid) begin
      read_value[0] = 1'b1;
      read_value[2:1] = copy_err_context;
      read_value[8:3] = copy_err_entry;
      read_value[10:9] = copy_err_resp;
      read_value[11] = copy_err_channel;
    end
  end

  // Answer a generation-table command only after the table has answered,
  // so a piece that reads the table after the APB write sees the new entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= (reg_req & !gt_start) | (gt_busy & gt_ack);
    end
  end

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
      reg_slverr <= 1'b0;
    end else if (reg_req) begin
      reg_rdata <= reg_write ? 32'd0 : read_value;
      reg_slverr <= !mapped;
    end
  end

  // maintenance commands
  assign engine_idle = state == ENGINE_IDLE;
  assign fill_start = write_strobe & hit_fill_cmd & reg_wdata[0] & engine_idle;
  assign bm_start = write_strobe & hit_bm_cmd & (reg_wdata[1:0] != 2'b00) & engine_idle;
  assign span_end = 20'(fill_first[OFFSET_BITS-1:0]) + 20'(fill_count) - 20'd1;

  // plan the next row of a fill
  assign plan_low = plan_first ? first_offset : '0;
  assign plan_high = (steps_left == 10'd1) ? last_offset : LAST_OFFSET;
  assign plan_full = (plan_low == '0) & (plan_high == LAST_OFFSET);

  always_comb begin
    state_next = state;
    plan = 1'b0;
    case (state)
      ENGINE_IDLE: begin
        if (fill_start || bm_start) begin
          state_next = ENGINE_DRAIN;
        end
      end
      ENGINE_DRAIN: begin
        if (settle == 2'd3 && drained) begin
          if (!op_fill) begin
            state_next = op_bm_read ? ENGINE_READ : ENGINE_WRITE;
          end else if (steps_left == '0) begin
            state_next = ENGINE_IDLE;
          end else begin
            plan = 1'b1;
            state_next = plan_full ? ENGINE_WRITE : ENGINE_READ;
          end
        end
      end
      ENGINE_READ: begin
        state_next = ENGINE_CAPTURE;
      end
      ENGINE_CAPTURE: begin
        state_next = op_fill ? ENGINE_WRITE : ENGINE_SELECT;
      end
      ENGINE_WRITE: begin
        if (op_fill && steps_left != '0) begin
          plan = 1'b1;
          state_next = plan_full ? ENGINE_WRITE : ENGINE_READ;
        end else begin
          state_next = ENGINE_IDLE;
        end
      end
      default: begin
        // select and unused codes
        state_next = ENGINE_IDLE;
      end
    endcase
  end

  // Trust drained only from the fourth cycle of the hold, so that a command
  // taken while cmd_ready was still falling has reached the drained flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (state == ENGINE_DRAIN && settle != 2'd3) begin
      settle <= settle + 2'd1;
    end else if (engine_idle) begin
      settle <= '0;
    end
  end

  // engine and hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ENGINE_IDLE;
      op_fill <= 1'b0;
      op_bm_read <= 1'b0;
      fill_value <= 1'b0;
      steps_left <= '0;
      maint_hold <= 1'b0;
      cmd_open <= 1'b0;
    end else begin
      state <= state_next;
      maint_hold <= state_next != ENGINE_IDLE;
      cmd_open <= ctrl_enable_next & !ctrl_hold_next & (state_next == ENGINE_IDLE);
      if (fill_start) begin
        op_fill <= 1'b1;
        op_bm_read <= 1'b0;
        fill_value <= reg_wdata[1];
        steps_left <= (fill_count == '0) ? 10'd0 : span_end[19:10] + 10'd1;
      end else if (bm_start) begin
        op_fill <= 1'b0;
        op_bm_read <= !reg_wdata[1];
      end else if (plan) begin
        steps_left <= steps_left - 10'd1;
      end
    end
  end

  // latch the command and each row's range
  always_ff @(posedge engine_clk) begin
    if (fill_start) begin
      first_offset <= fill_first[OFFSET_BITS-1:0];
      last_offset <= span_end[OFFSET_BITS-1:0];
      next_row <= fill_first[BITMAP_INDEX_BITS-1:OFFSET_BITS];
      plan_first <= 1'b1;
    end else if (plan) begin
      next_row <= next_row + 8'd1;
      plan_first <= 1'b0;
    end
    if (bm_start) begin
      target_bank <= bm_address[2:0];
      target_row <= bm_address[10:3];
    end else if (plan) begin
      target_row <= next_row;
      target_low <= plan_low;
      target_high <= plan_high;
    end
  end

  // row buffer
  assign row_load = (state == ENGINE_CAPTURE) | (bm_start & reg_wdata[1]);

  always_ff @(posedge row_clk) begin
    if (state == ENGINE_CAPTURE) begin
      row_data <= bm_maint_rdata;
    end else begin
      row_data <= {BANKS{bm_data}};
    end
  end

  // Build the row mask from 32-bit thermometer codes of the offset halves.
  // The offset of a bit in the row is its bit number times eight plus its
  // bank, as in the bitmap index.
  logic [31:0] low_above;
  logic [31:0] low_equal;
  logic [31:0] low_from;
  logic [31:0] high_below;
  logic [31:0] high_equal;
  logic [31:0] high_to;
  logic [ROW_BITS-1:0] range_mask;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      low_above[i] = 5'(i) > target_low[9:5];
      low_equal[i] = 5'(i) == target_low[9:5];
      low_from[i] = 5'(i) >= target_low[4:0];
      high_below[i] = 5'(i) < target_high[9:5];
      high_equal[i] = 5'(i) == target_high[9:5];
      high_to[i] = 5'(i) <= target_high[4:0];
    end
  end

  always_comb begin
    for (int offset = 0; offset < ROW_BITS; offset++) begin
      range_mask[offset] = op_fill
                         & (low_above[offset / 32] | (low_equal[offset / 32] & low_from[offset % 32]))
                         & (high_below[offset / 32] | (high_equal[offset / 32] & high_to[offset % 32]));
    end
  end

  // merge the range into the row
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int position = 0; position < WORD_BITS; position++) begin
        if (fill_value) begin
          bm_maint_wdata[bank*WORD_BITS + position] = row_data[bank*WORD_BITS + position] | range_mask[position*BANKS + bank];
        end else begin
          bm_maint_wdata[bank*WORD_BITS + position] = row_data[bank*WORD_BITS + position] & !range_mask[position*BANKS + bank];
        end
      end
    end
  end

  // maintenance port
  assign bm_maint_en = (state == ENGINE_READ) | (state == ENGINE_WRITE);
  assign bm_maint_row = target_row;

  always_comb begin
    bm_maint_we = '0;
    if (state == ENGINE_WRITE) begin
      if (op_fill) begin
        bm_maint_we = '1;
      end else begin
        bm_maint_we[target_bank] = 1'b1;
      end
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) bm_maint_en |-> maint_hold && drained);
  assert property (@(posedge clk) disable iff (!rst_n) maint_hold |-> !cmd_open);
  assert property (@(posedge clk) disable iff (!rst_n) reg_req |-> !gt_busy);
  assert property (@(posedge clk) disable iff (!rst_n) gt_ack |-> gt_busy);

endmodule
