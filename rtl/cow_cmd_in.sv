// West command skid buffer

module cow_cmd_in (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [127:0] cmd_data,
  input  logic cmd_open,

  output logic head_valid,
  output logic [127:0] head_data,
  input  logic head_pop,
  output logic empty
);

  logic [1:0] count;
  logic [1:0] count_next;
  logic [127:0] spare_data;
  logic push;
  logic head_load;
  logic spare_load;
  logic gated_clk_head;
  logic gated_clk_spare;
  logic head_gate_enable;
  logic spare_gate_enable;

  assign push = cmd_valid & cmd_ready;

  // move words between the two places
  always_comb begin
    head_load = 1'b0;
    spare_load = 1'b0;
    count_next = count;
    case (count)
      2'd0: begin
        head_load = push;
        count_next = 2'(push);
      end
      2'd1: begin
        head_load = push & head_pop;
        spare_load = push & ~head_pop;
        count_next = 2'd1 + 2'(push) - 2'(head_pop);
      end
      default: begin
        head_load = head_pop;
        count_next = 2'd2 - 2'(head_pop);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      cmd_ready <= 1'b0;
    end else begin
      count <= count_next;
      cmd_ready <= cmd_open & (count_next != 2'd2);
    end
  end

  // gate the data places on a load
  // The enables take cmd_valid from the port, so an open but idle port stops both clocks.
  assign head_gate_enable = push | (count == 2'd2) | ~rst_n;
  assign spare_gate_enable = (push & (count == 2'd1)) | ~rst_n;

  cow_clock_gate u_gate_head (
    .clk(clk),
    .enable(head_gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk_head)
  );

  cow_clock_gate u_gate_spare (
    .clk(clk),
    .enable(spare_gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk_spare)
  );

  always_ff @(posedge gated_clk_head) begin
    if (!rst_n) begin
      head_data <= '0;
    end else if (head_load) begin
      head_data <= (count == 2'd2) ? spare_data : cmd_data;
    end
  end

  always_ff @(posedge gated_clk_spare) begin
    if (!rst_n) begin
      spare_data <= '0;
    end else if (spare_load) begin
      spare_data <= cmd_data;
    end
  end

  assign head_valid = count != 2'd0;
  assign empty = count == 2'd0;

  // check the skid buffer
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(head_pop & ~head_valid))
        else $error("command buffer popped while empty");
      assert (!(push & (count == 2'd2)))
        else $error("command buffer overflow");
    end
  end

endmodule
