// Ownership bitmap banks

module cow_bitmap
  import cow_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // read slot, edge 3
  input  logic read_slot_valid,
  input  logic read_slot_write,
  input  logic [2:0] read_slot_bank,
  input  logic [7:0] read_slot_row,
  input  logic [6:0] read_slot_bit,

  // piece in edge 3 and edge 4
  output logic s3_read,
  output logic [2:0] s3_bank,
  output logic owned,

  // write-back of a redirect, loaded at edge 5
  input  logic writeback_load,

  // maintenance access from the registers
  input  logic bm_maint_en,
  input  logic [BANKS-1:0] bm_maint_we,
  input  logic [7:0] bm_maint_row,
  input  logic [BANKS*WORD_BITS-1:0] bm_maint_wdata,
  output logic [BANKS*WORD_BITS-1:0] bm_maint_rdata,

  output logic buffers_empty
);

  // edge 3 registers
  logic [7:0] s3_row;
  logic [6:0] s3_bit_copy [BANKS];
  logic [BANKS-1:0] s3_bank_select;

  // edge 4 registers
  logic s4_read;
  logic [2:0] s4_bank;
  logic [7:0] s4_row;
  logic [6:0] s4_bit;
  logic [WORD_BITS-1:0] s4_word;

  // write-back buffers
  logic [BANKS-1:0] buffer_pending;
  logic [BANKS-1:0] buffer_held;
  logic [7:0] buffer_row [BANKS];
  logic [WORD_BITS-1:0] buffer_word [BANKS];

  // bank pins
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [7:0] bank_addr [BANKS];
  logic [WORD_BITS-1:0] bank_wdata [BANKS];
  logic [WORD_BITS-1:0] bank_rdata [BANKS];

  logic [BANKS-1:0] read_now;
  logic [BANKS-1:0] drain_now;
  logic [BANKS-1:0] load_now;
  logic [BANKS-1:0] bank_bit;
  logic [BANKS-1:0] bypass_bit;
  logic [WORD_BITS-1:0] read_word;
  logic [WORD_BITS-1:0] merge_word;
  logic [WORD_BITS-1:0] load_word;
  logic [2:0] bank_index;
  logic gated_clk_s4;
  logic s4_gate_enable;

  // decode the read slot and the buffer drains
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_now[b] = read_slot_valid & read_slot_write & (read_slot_bank == 3'(b));
      drain_now[b] = buffer_pending[b] & ~read_now[b] & ~bm_maint_en;
      load_now[b] = writeback_load & s4_read & (s4_bank == 3'(b));
    end
  end

  // drive the bank pins
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (bm_maint_en) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = bm_maint_we[b];
        bank_addr[b] = bm_maint_row;
        bank_wdata[b] = bm_maint_wdata[b*WORD_BITS +: WORD_BITS];
      end else if (read_now[b]) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b0;
        bank_addr[b] = read_slot_row;
        bank_wdata[b] = buffer_word[b];
      end else begin
        bank_ce[b] = drain_now[b];
        bank_we[b] = 1'b1;
        bank_addr[b] = buffer_row[b];
        bank_wdata[b] = buffer_word[b];
      end
    end
  end

  // bitmap banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    cow_sram_256x128 u_bank (
      .clk(clk),
      .test_enable(test_enable),
      .clock_enable(bank_ce[b]),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata(bank_wdata[b]),
      .rdata(bank_rdata[b])
    );

    assign bm_maint_rdata[b*WORD_BITS +: WORD_BITS] = bank_rdata[b];
  end

  // register the read slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_read <= 1'b0;
      s3_bank <= '0;
      s3_row <= '0;
      s3_bank_select <= '0;
      for (int b = 0; b < BANKS; b++) begin
        s3_bit_copy[b] <= '0;
      end
    end else begin
      s3_read <= read_slot_valid & read_slot_write;
      if (read_slot_valid & read_slot_write) begin
        s3_bank <= read_slot_bank;
        s3_row <= read_slot_row;
        s3_bank_select <= read_now;
        for (int b = 0; b < BANKS; b++) begin
          s3_bit_copy[b] <= read_slot_bit;
        end
      end
    end
  end

  // select the bit in each bank beside its pins
  // The buffer word of a bank is newer than the array while it waits to
  // drain, and bits are only ever set between fills, so an OR with the
  // buffer of the same row gives the current bit.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bypass_bit[b] = buffer_held[b] & (buffer_row[b] == s3_row) & buffer_word[b][s3_bit_copy[b]];
      bank_bit[b] = s3_bank_select[b] & (bank_rdata[b][s3_bit_copy[b]] | bypass_bit[b]);
    end
  end

  // select the word of the bank that was read
  always_comb begin
    read_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (s3_bank_select[b]) begin
        read_word = read_word | bank_rdata[b];
      end
    end
  end

  // gate the word register on a read
  assign s4_gate_enable = s3_read | ~rst_n;

  cow_clock_gate u_gate_s4 (
    .clk(clk),
    .enable(s4_gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk_s4)
  );

  always_ff @(posedge gated_clk_s4) begin
    if (!rst_n) begin
      s4_word <= '0;
      s4_row <= '0;
      s4_bit <= '0;
    end else if (s3_read) begin
      s4_word <= read_word;
      s4_row <= s3_row;
      s4_bit <= s3_bit_copy[0];
    end
  end

  // register the ownership bit at edge 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_read <= 1'b0;
      s4_bank <= '0;
      owned <= 1'b0;
    end else begin
      s4_read <= s3_read;
      s4_bank <= s3_bank;
      owned <= |bank_bit;
    end
  end

  // merge the redirect's word with the buffer of the same row
  assign bank_index = s4_bank;

  always_comb begin
    merge_word = s4_word;
    if (buffer_held[bank_index] & (buffer_row[bank_index] == s4_row)) begin
      merge_word = s4_word | buffer_word[bank_index];
    end
    load_word = merge_word;
    load_word[s4_bit] = 1'b1;
  end

  // load and drain the write-back buffers
  for (genvar b = 0; b < BANKS; b++) begin : g_buffer
    logic gated_clk_buffer;
    logic buffer_gate_enable;

    assign buffer_gate_enable = (s4_read & (s4_bank == 3'(b))) | ~rst_n;

    cow_clock_gate u_gate_buffer (
      .clk(clk),
      .enable(buffer_gate_enable),
      .test_enable(test_enable),
      .gated_clk(gated_clk_buffer)
    );

    logic [7:0] row_q;
    logic [WORD_BITS-1:0] word_q;

    always_ff @(posedge gated_clk_buffer) begin
      if (!rst_n) begin
        row_q <= '0;
        word_q <= '0;
      end else if (load_now[b]) begin
        row_q <= s4_row;
        word_q <= load_word;
      end
    end

    assign buffer_row[b] = row_q;
    assign buffer_word[b] = word_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_pending[b] <= 1'b0;
        buffer_held[b] <= 1'b0;
      end else begin
        if (load_now[b]) begin
          buffer_pending[b] <= 1'b1;
        end else if (drain_now[b]) begin
          buffer_pending[b] <= 1'b0;
        end
        if (load_now[b]) begin
          buffer_held[b] <= 1'b1;
        end else if (bm_maint_en & bm_maint_we[b]) begin
          buffer_held[b] <= 1'b0;
        end
      end
    end
  end

  assign buffers_empty = ~|buffer_pending;

  // check the bank access rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!(load_now[b] & buffer_pending[b] & ~drain_now[b]))
          else $error("bitmap bank %0d write-back buffer overwritten before it drained", b);
        assert (!(read_now[b] & s3_read & (s3_bank == 3'(b))))
          else $error("bitmap bank %0d read in two cycles in a row", b);
        assert (!(read_now[b] & drain_now[b]))
          else $error("bitmap bank %0d read and written in one cycle", b);
      end
      assert (!(bm_maint_en & (read_slot_valid & read_slot_write | writeback_load | ~buffers_empty)))
        else $error("bitmap maintenance access while the pipeline uses the banks");
    end
  end

endmodule
