// Chunk splitter

module cow_splitter
  import cow_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // command from the input buffer
  input  logic head_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] head_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic head_pop,

  // piece registered at edge 1
  input  logic gt_steal,
  input  logic s1_advance,
  output logic s1_load,
  output logic next_available,
  output logic [VOLUME_BITS-1:0] next_volume,
  output logic s1_valid,
  output logic [PIECE_BITS-1:0] s1_piece,
  output logic idle
);

  localparam int CHUNK_NUMBER_BITS = CMD_LBA_MSB + 1 - SECTOR_BITS;

  // command in progress
  logic busy;
  logic [CHUNK_NUMBER_BITS-1:0] busy_chunk;
  logic [15:0] busy_remaining;
  logic [15:0] busy_tag;
  logic [VOLUME_BITS-1:0] busy_volume;
  logic [3:0] busy_opcode;

  // fields of the new command
  logic [CMD_LBA_MSB:0] head_lba;
  logic [15:0] head_length;
  logic [15:0] head_tag;
  logic [VOLUME_BITS-1:0] head_volume;
  logic [3:0] head_opcode;
  logic [9:0] head_room;
  logic [2:0] head_cause;
  logic head_fits;

  // next piece
  logic available;
  logic [CMD_LBA_MSB:0] piece_lba;
  logic [15:0] piece_length;
  logic [2:0] piece_cause;
  logic piece_first;
  logic piece_last;
  logic [PIECE_BITS-1:0] piece;
  logic busy_fits;
  logic gated_clk_piece;
  logic piece_gate_enable;

  assign head_lba = head_data[CMD_LBA_MSB:CMD_LBA_LSB];
  assign head_length = head_data[CMD_LENGTH_MSB:CMD_LENGTH_LSB];
  assign head_tag = head_data[CMD_TAG_MSB:CMD_TAG_LSB];
  assign head_volume = head_data[CMD_VOLUME_MSB:CMD_VOLUME_LSB];
  assign head_opcode = head_data[CMD_OPCODE_MSB:CMD_OPCODE_LSB];

  // cut the first piece at the end of its chunk
  always_comb begin
    head_room = 10'(CHUNK_SECTORS) - 10'(head_lba[SECTOR_BITS-1:0]);
    head_fits = head_length <= 16'(head_room);
    if ((head_opcode != OPCODE_READ) & (head_opcode != OPCODE_WRITE)) begin
      head_cause = CAUSE_OPCODE;
    end else if (head_length == 16'd0) begin
      head_cause = CAUSE_ZERO_LENGTH;
    end else begin
      head_cause = CAUSE_NONE;
    end
  end

  // later pieces start a chunk
  assign busy_fits = busy_remaining <= 16'(CHUNK_SECTORS);

  always_comb begin
    if (busy) begin
      piece_lba = {busy_chunk, SECTOR_BITS'(0)};
      piece_length = busy_fits ? busy_remaining : 16'(CHUNK_SECTORS);
      piece_cause = CAUSE_NONE;
      piece_first = 1'b0;
      piece_last = busy_fits;
    end else begin
      piece_lba = head_lba;
      piece_length = (head_fits | (head_cause != CAUSE_NONE)) ? head_length : 16'(head_room);
      piece_cause = head_cause;
      piece_first = 1'b1;
      piece_last = head_fits | (head_cause != CAUSE_NONE);
    end
  end

  always_comb begin
    piece = '0;
    piece[CMD_LBA_MSB:CMD_LBA_LSB] = piece_lba;
    piece[CMD_LENGTH_MSB:CMD_LENGTH_LSB] = piece_length;
    piece[CMD_TAG_MSB:CMD_TAG_LSB] = busy ? busy_tag : head_tag;
    piece[CMD_VOLUME_MSB:CMD_VOLUME_LSB] = next_volume;
    piece[CMD_OPCODE_MSB:CMD_OPCODE_LSB] = busy ? busy_opcode : head_opcode;
    piece[PIECE_ERROR] = piece_cause != CAUSE_NONE;
    piece[PIECE_CAUSE_MSB:PIECE_CAUSE_LSB] = piece_cause;
    piece[PIECE_FIRST] = piece_first;
    piece[PIECE_LAST] = piece_last;
  end

  assign next_volume = busy ? busy_volume : head_volume;
  assign available = busy | head_valid;
  assign next_available = available;
  assign s1_load = available & (~s1_valid | s1_advance) & ~gt_steal;
  assign head_pop = s1_load & ~busy;

  // gate the splitter when no command is there
  assign piece_gate_enable = available | ~rst_n;

  cow_clock_gate u_gate_piece (
    .clk(clk),
    .enable(piece_gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk_piece)
  );

  // keep the command in progress
  // What is left after a piece only matters when the piece does not end
  // the command, so the piece is then a whole chunk or the head's room.
  always_ff @(posedge gated_clk_piece) begin
    if (!rst_n) begin
      busy <= 1'b0;
      busy_chunk <= '0;
      busy_remaining <= '0;
      busy_tag <= '0;
      busy_volume <= '0;
      busy_opcode <= '0;
    end else if (s1_load) begin
      if (busy) begin
        busy <= ~piece_last;
        busy_chunk <= busy_chunk + 1'b1;
        busy_remaining <= busy_remaining - 16'(CHUNK_SECTORS);
      end else begin
        busy <= ~piece_last;
        busy_chunk <= head_lba[CMD_LBA_MSB:SECTOR_BITS] + 1'b1;
        busy_remaining <= head_length - 16'(head_room);
        busy_tag <= head_tag;
        busy_volume <= head_volume;
        busy_opcode <= head_opcode;
      end
    end
  end

  // register the piece at edge 1
  always_ff @(posedge gated_clk_piece) begin
    if (!rst_n) begin
      s1_piece <= '0;
    end else if (s1_load) begin
      s1_piece <= piece;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s1_load | (s1_valid & ~s1_advance);
    end
  end

  assign idle = ~busy & ~s1_valid;

endmodule
