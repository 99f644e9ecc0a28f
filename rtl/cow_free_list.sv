// Free chunk list

module cow_free_list
  import cow_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  input  logic                       fl_valid,
  output logic                       fl_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                fl_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic                       pop_available,
  output logic [PHYS_CHUNK_BITS-1:0] pop_data,
  input  logic                       pop_possible,
  input  logic                       pop,
  output logic [9:0]                 level
);

  localparam int HEAD_WORDS = 3;
  localparam int ROW_BITS = 8;
  localparam int POINTER_BITS = 10;

  logic                       accept;
  logic [9:0]                 level_next;
  logic [9:0]                 level_up;
  logic [9:0]                 level_down;

  logic                       in_valid;
  logic [PHYS_CHUNK_BITS-1:0] in_word;

  logic [POINTER_BITS-1:0]    write_pointer;
  logic [POINTER_BITS-1:0]    read_pointer;
  logic                       stored;

  logic                       hold_valid;
  logic                       hold_bank;
  logic [ROW_BITS-1:0]        hold_row;
  logic [PHYS_CHUNK_BITS-1:0] hold_word;

  logic                       read_pending;
  logic                       read_bank;

  logic                       head_valid [HEAD_WORDS];
  logic [PHYS_CHUNK_BITS-1:0] head_word [HEAD_WORDS];
  logic                       shifted_valid [HEAD_WORDS];
  logic [PHYS_CHUNK_BITS-1:0] shifted_word [HEAD_WORDS];
  logic                       insert_here [HEAD_WORDS];

  logic                       read_issue;
  logic                       bypass;
  logic                       to_memory;
  logic                       to_hold;
  logic                       direct_write;

  logic                       incoming_valid;
  logic [PHYS_CHUNK_BITS-1:0] incoming_word;

  logic                       gated_clk_input;
  logic                       gated_clk_words;
  logic                       words_gate_enable;

  logic                       bank_ce [2];
  logic                       bank_we [2];
  logic [ROW_BITS-1:0]        bank_addr [2];
  logic [31:0]                bank_wdata [2];
  logic [31:0]                bank_rdata [2];
  logic                       bank_read [2];
  logic                       bank_hold_write [2];
  logic                       bank_direct_write [2];

  // refill handshake
  assign accept = fl_valid & fl_ready;

  // Count both ways ahead of the handshake, so that fl_valid and pop, which
  // arrive late, only select the next level.
  assign level_up = level + 10'd1;
  assign level_down = level - 10'd1;

  always_comb begin
    case ({accept, pop})
      2'b10: level_next = level_up;
      2'b01: level_next = level_down;
      default: level_next = level;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
      fl_ready <= 1'b1;
    end else begin
      level <= level_next;
      fl_ready <= !level_next[9];
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // gate the input word while the list is full
  cow_clock_gate u_gate_input (
    .clk(clk),
    .enable(fl_ready),
    .test_enable(test_enable),
    .gated_clk(gated_clk_input)
  );

  always_ff @(posedge gated_clk_input) begin
    if (fl_ready) begin
      in_word <= fl_data[PHYS_CHUNK_BITS-1:0];
    end
  end

  // Send the arriving word straight to the head while the banks hold nothing
  // older. A word whose bank is being read waits in the hold register, and
  // since consecutive reads alternate banks it always writes in the next cycle.
  assign stored = write_pointer != read_pointer;
  assign read_issue = stored & !head_valid[HEAD_WORDS - 1 - 32'(read_pending)];
  assign bypass = in_valid & !stored & !read_pending & !head_valid[HEAD_WORDS-1];
  assign to_memory = in_valid & !bypass;
  assign to_hold = to_memory & read_issue & (write_pointer[0] == read_pointer[0]);
  assign direct_write = to_memory & !to_hold;

  // gate the pointers, the hold register and the head words
  // They change only on a word arriving or read, a hold write or a pop, and a
  // pop needs a piece at edge 4.
  assign words_gate_enable = pop_possible | in_valid | hold_valid | read_pending | read_issue | ~rst_n;

  cow_clock_gate u_gate_words (
    .clk(clk),
    .enable(words_gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk_words)
  );

  // memory pointers
  always_ff @(posedge gated_clk_words) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (to_memory) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      read_pending <= read_issue;
      hold_valid <= to_hold;
    end
  end

  always_ff @(posedge gated_clk_words) begin
    if (read_issue) begin
      read_bank <= read_pointer[0];
    end
    if (to_hold) begin
      hold_bank <= write_pointer[0];
      hold_row <= write_pointer[ROW_BITS:1];
      hold_word <= in_word;
    end
  end

  // bank ports
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_read[b] = read_issue & (read_pointer[0] == 1'(b));
    assign bank_hold_write[b] = hold_valid & (hold_bank == 1'(b));
    assign bank_direct_write[b] = direct_write & (write_pointer[0] == 1'(b));

    assign bank_ce[b] = bank_read[b] | bank_hold_write[b] | bank_direct_write[b];
    assign bank_we[b] = bank_hold_write[b] | bank_direct_write[b];

    always_comb begin
      if (bank_read[b]) begin
        bank_addr[b] = read_pointer[ROW_BITS:1];
      end else if (bank_hold_write[b]) begin
        bank_addr[b] = hold_row;
      end else begin
        bank_addr[b] = write_pointer[ROW_BITS:1];
      end
    end

    always_comb begin
      bank_wdata[b] = '0;
      if (bank_hold_write[b]) begin
        bank_wdata[b][PHYS_CHUNK_BITS-1:0] = hold_word;
      end else begin
        bank_wdata[b][PHYS_CHUNK_BITS-1:0] = in_word;
      end
    end

    cow_sram_256x32 u_bank (
      .clk   (clk),
      .test_enable (test_enable),
      .clock_enable (bank_ce[b]),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // head words
  always_comb begin
    incoming_valid = read_pending | bypass;
    if (read_pending) begin
      incoming_word = bank_rdata[read_bank][PHYS_CHUNK_BITS-1:0];
    end else begin
      incoming_word = in_word;
    end
  end

  always_comb begin
    for (int i = 0; i < HEAD_WORDS; i++) begin
      if (!pop) begin
        shifted_valid[i] = head_valid[i];
        shifted_word[i] = head_word[i];
      end else if (i < HEAD_WORDS - 1) begin
        shifted_valid[i] = head_valid[i+1];
        shifted_word[i] = head_word[i+1];
      end else begin
        shifted_valid[i] = 1'b0;
        shifted_word[i] = head_word[i];
      end
    end
  end

  // append after the last valid word
  always_comb begin
    for (int i = 0; i < HEAD_WORDS; i++) begin
      if (i == 0) begin
        insert_here[i] = incoming_valid & !shifted_valid[i];
      end else begin
        insert_here[i] = incoming_valid & !shifted_valid[i] & shifted_valid[i-1];
      end
    end
  end

  always_ff @(posedge gated_clk_words) begin
    if (!rst_n) begin
      for (int i = 0; i < HEAD_WORDS; i++) begin
        head_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < HEAD_WORDS; i++) begin
        head_valid[i] <= shifted_valid[i] | insert_here[i];
      end
    end
  end

  always_ff @(posedge gated_clk_words) begin
    for (int i = 0; i < HEAD_WORDS; i++) begin
      if (insert_here[i]) begin
        head_word[i] <= incoming_word;
      end else begin
        head_word[i] <= shifted_word[i];
      end
    end
  end

  assign pop_available = head_valid[0];
  assign pop_data = head_word[0];

  // invariants
  logic [9:0] words_held;
  always_comb begin
    words_held = 10'(in_valid) + (write_pointer - read_pointer) + 10'(read_pending);
    for (int i = 0; i < HEAD_WORDS; i++) begin
      words_held = words_held + 10'(head_valid[i]);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) pop |-> pop_available);
  assert property (@(posedge clk) disable iff (!rst_n) level == words_held);
  assert property (@(posedge clk) disable iff (!rst_n) level <= 10'(FREE_LIST_WORDS));
  assert property (@(posedge clk) disable iff (!rst_n) !(bank_read[0] && bank_hold_write[0]));
  assert property (@(posedge clk) disable iff (!rst_n) !(bank_read[1] && bank_hold_write[1]));
  assert property (@(posedge clk) disable iff (!rst_n) !(bank_hold_write[0] && bank_direct_write[0]));
  assert property (@(posedge clk) disable iff (!rst_n) !(bank_hold_write[1] && bank_direct_write[1]));

endmodule
