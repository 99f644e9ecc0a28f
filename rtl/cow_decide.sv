// Piece decision

module cow_decide
  import cow_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // read slot, edge 3
  input  logic read_slot_possible,
  input  logic read_slot_valid,
  input  logic read_slot_write,
  input  logic read_slot_reserved,
  input  logic read_slot_holds_place,
  input  logic [BUNDLE_BITS-1:0] read_slot_bundle,

  // pieces at edges 3 and 4
  output logic s3_valid,
  output logic s3_write,
  output logic s3_reserved,
  output logic s3_holds_place,
  output logic [BUNDLE_BITS-1:0] s3_bundle,
  output logic s4_valid,
  output logic s4_potential,
  output logic s4_reserved,
  output logic s4_holds_place,
  output logic [BUNDLE_BITS-1:0] s4_bundle,
  input  logic owned,

  // resources
  input  logic take_allowed,
  input  logic [ENTRY_BITS-1:0] insert_entry,
  input  logic fl_pop_available,
  input  logic [PHYS_CHUNK_BITS-1:0] fl_pop_data,
  output logic fl_pop,

  // decision at edge 5
  output logic writeback_load,
  output logic insert_valid,
  output logic [VOLUME_BITS-1:0] insert_volume,
  output logic [CHUNK_BITS-1:0] insert_chunk,
  output logic [PHYS_CHUNK_BITS-1:0] insert_new_chunk,
  output logic [GENERATION_BITS-1:0] insert_generation,
  output logic [SECTOR_BITS-1:0] insert_first_sector,
  output logic [SECTOR_BITS-1:0] insert_last_sector,
  output logic insert_copy,
  output logic wait_valid,
  output logic [BUNDLE_BITS-1:0] wait_bundle,

  // output piece
  output logic s5_valid,
  output logic [PIECE_BITS-1:0] s5_piece,
  output logic [ENTRY_BITS-1:0] s5_entry,

  // counters
  output logic count_decision,
  output logic count_redirect,
  output logic count_error
);

  localparam int CHUNK_LSB = CMD_LBA_LSB + SECTOR_BITS;

  logic s4_write;
  logic s4_error;
  logic redirect;
  logic leave;
  logic [SECTOR_BITS-1:0] offset;
  logic [CMD_LENGTH_MSB-CMD_LENGTH_LSB:0] length;
  logic [PIECE_BITS-1:0] out_piece;
  logic gated_clk_s3;
  logic gated_clk_s4;
  logic gated_clk_s5;
  logic s3_gate_enable;
  logic s4_gate_enable;
  logic s5_gate_enable;

  // register the read slot at edge 3
  assign s3_gate_enable = read_slot_possible | ~rst_n;

  cow_clock_gate u_gate_s3 (
    .clk(clk),
    .enable(s3_gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk_s3)
  );

  always_ff @(posedge gated_clk_s3) begin
    if (!rst_n) begin
      s3_bundle <= '0;
    end else if (read_slot_valid) begin
      s3_bundle <= read_slot_bundle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_write <= 1'b0;
      s3_reserved <= 1'b0;
      s3_holds_place <= 1'b0;
    end else begin
      s3_valid <= read_slot_valid;
      s3_write <= read_slot_valid & read_slot_write;
      s3_reserved <= read_slot_valid & read_slot_reserved;
      s3_holds_place <= read_slot_valid & read_slot_holds_place;
    end
  end

  // carry the piece to edge 4
  assign s4_gate_enable = s3_valid | ~rst_n;

  cow_clock_gate u_gate_s4 (
    .clk(clk),
    .enable(s4_gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk_s4)
  );

  always_ff @(posedge gated_clk_s4) begin
    if (!rst_n) begin
      s4_bundle <= '0;
    end else if (s3_valid) begin
      s4_bundle <= s3_bundle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_write <= 1'b0;
      s4_reserved <= 1'b0;
      s4_holds_place <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_write <= s3_write;
      s4_reserved <= s3_reserved;
      s4_holds_place <= s3_holds_place;
    end
  end

  // decide
  // A redirect released from the wait queue holds its own entry and word. A
  // write admitted while resources were plentiful is sure to find them.
  assign s4_error = s4_bundle[PIECE_ERROR];
  assign s4_potential = s4_valid & s4_write & ~s4_error & ~owned;
  assign redirect = s4_potential & (s4_reserved | ~s4_holds_place | take_allowed);
  assign leave = s4_valid & ~(s4_potential & ~redirect);

  assign fl_pop = redirect;
  assign writeback_load = redirect;
  assign wait_valid = s4_potential & ~redirect;
  assign wait_bundle = s4_bundle;

  // build the entry
  assign offset = s4_bundle[SECTOR_BITS-1:0];
  assign length = s4_bundle[CMD_LENGTH_MSB:CMD_LENGTH_LSB];

  assign insert_valid = redirect;
  assign insert_volume = s4_bundle[CMD_VOLUME_MSB:CMD_VOLUME_LSB];
  assign insert_chunk = s4_bundle[CHUNK_LSB +: CHUNK_BITS];
  assign insert_new_chunk = fl_pop_data;
  assign insert_generation = s4_bundle[BUNDLE_GENERATION_MSB:BUNDLE_GENERATION_LSB];
  assign insert_first_sector = offset;
  assign insert_last_sector = offset + length[SECTOR_BITS-1:0] - 1'b1;
  assign insert_copy = ~((offset == '0) & (length == 16'(CHUNK_SECTORS)));

  // build the output piece
  always_comb begin
    out_piece = s4_bundle[PIECE_BITS-1:0];
    if (redirect) begin
      out_piece[CMD_LBA_MSB:CMD_LBA_LSB] = {(CMD_LBA_MSB + 1 - SECTOR_BITS - PHYS_CHUNK_BITS)'(0), fl_pop_data, offset};
      out_piece[PIECE_REDIRECT] = 1'b1;
    end
  end

  // register the output piece at edge 5
  assign s5_gate_enable = s4_valid | ~rst_n;

  cow_clock_gate u_gate_s5 (
    .clk(clk),
    .enable(s5_gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk_s5)
  );

  always_ff @(posedge gated_clk_s5) begin
    if (!rst_n) begin
      s5_piece <= '0;
      s5_entry <= '0;
    end else if (leave) begin
      s5_piece <= out_piece;
      s5_entry <= insert_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      count_decision <= 1'b0;
      count_redirect <= 1'b0;
      count_error <= 1'b0;
    end else begin
      s5_valid <= leave;
      count_decision <= leave;
      count_redirect <= redirect;
      count_error <= leave & s4_error;
    end
  end

  // check the resources of a redirect
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fl_pop & ~fl_pop_available))
        else $error("free list popped while empty");
    end
  end

endmodule
