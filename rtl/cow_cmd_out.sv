// East command output buffer

module cow_cmd_out
  import cow_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // piece from edge 5
  input  logic s5_valid,
  input  logic [PIECE_BITS-1:0] s5_piece,
  input  logic [ENTRY_BITS-1:0] s5_entry,

  // east port
  output logic be_valid,
  input  logic be_ready,
  output logic [127:0] be_data,

  // redirected piece taken
  output logic taken_valid,
  output logic [ENTRY_BITS-1:0] taken_entry,

  output logic [2:0] out_count,
  output logic empty
);

  localparam int WORD = PIECE_BITS + ENTRY_BITS;
  localparam int QUEUE = EAST_PLACES - 2;

  // queue in front of the output buffer
  logic [WORD-1:0] queue_word [QUEUE];
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [2:0] queue_count;
  logic queue_push;
  logic queue_pop;

  // two-entry output buffer
  logic [1:0] buffer_count;
  logic [1:0] buffer_count_next;
  logic buffer_open;
  logic [WORD-1:0] head_word;
  logic [WORD-1:0] spare_word;
  logic [WORD-1:0] feed_word;
  logic feed_valid;
  logic accept;
  logic take;
  logic head_load;
  logic spare_load;
  logic gated_clk_queue;
  logic queue_gate_enable;
  logic gated_clk_buffer;
  logic buffer_gate_enable;

  // feed the buffer from the queue, or straight from edge 5
  assign feed_valid = (queue_count != 3'd0) | s5_valid;
  assign feed_word = (queue_count != 3'd0) ? queue_word[queue_read] : {s5_entry, s5_piece};
  assign accept = buffer_open & feed_valid;
  assign queue_pop = accept & (queue_count != 3'd0);
  assign queue_push = s5_valid & ~(accept & (queue_count == 3'd0));

  assign queue_gate_enable = s5_valid | ~rst_n;

  cow_clock_gate u_gate_queue (
    .clk(clk),
    .enable(queue_gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk_queue)
  );

  always_ff @(posedge gated_clk_queue) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE; i++) begin
        queue_word[i] <= '0;
      end
    end else if (queue_push) begin
      queue_word[queue_write] <= {s5_entry, s5_piece};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // load the output buffer from the incoming ready
  assign take = (buffer_count != 2'd0) & be_ready;

  always_comb begin
    head_load = 1'b0;
    spare_load = 1'b0;
    case (buffer_count)
      2'd0: begin
        head_load = accept;
      end
      2'd1: begin
        head_load = take & accept;
        spare_load = ~take & accept;
      end
      default: begin
        head_load = take;
      end
    endcase
    buffer_count_next = buffer_count + 2'(accept) - 2'(take);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_open <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      buffer_open <= buffer_count_next != 2'd2;
    end
  end

  // gate the buffer words while nothing is there or coming
  assign buffer_gate_enable = (buffer_count != 2'd0) | feed_valid | ~rst_n;

  cow_clock_gate u_gate_buffer (
    .clk(clk),
    .enable(buffer_gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk_buffer)
  );

  always_ff @(posedge gated_clk_buffer) begin
    if (!rst_n) begin
      head_word <= '0;
      spare_word <= '0;
    end else begin
      if (head_load) begin
        head_word <= (buffer_count == 2'd2) ? spare_word : feed_word;
      end
      if (spare_load) begin
        spare_word <= feed_word;
      end
    end
  end

  assign be_valid = buffer_count != 2'd0;
  assign be_data = {(128 - PIECE_BITS)'(0), head_word[PIECE_BITS-1:0]};

  // report a redirected piece that left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
      taken_entry <= '0;
    end else begin
      taken_valid <= take & head_word[PIECE_REDIRECT];
      taken_entry <= head_word[PIECE_BITS +: ENTRY_BITS];
    end
  end

  assign out_count = 3'(buffer_count) + queue_count;
  assign empty = (buffer_count == 2'd0) & (queue_count == 3'd0);

  // check the credit rule upstream
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(queue_push & ~queue_pop & (queue_count == 3'(QUEUE))))
        else $error("east output queue overflow");
    end
  end

endmodule
