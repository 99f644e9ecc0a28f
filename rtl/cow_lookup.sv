// Generation-table lookup

module cow_lookup
  import cow_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // piece at edge 1
  input  logic next_available,
  input  logic s1_load,
  input  logic [VOLUME_BITS-1:0] next_volume,
  input  logic s1_valid,
  input  logic [PIECE_BITS-1:0] s1_piece,
  input  logic s1_advance,
  output logic gt_steal,

  // piece at edge 2
  input  logic s2_leave,
  output logic s2_valid,
  output logic s2_write,
  output logic [BUNDLE_BITS-1:0] s2_bundle,

  // table access from the registers
  input  logic gt_req,
  input  logic gt_write,
  input  logic [VOLUME_BITS-1:0] gt_index,
  input  logic [63:0] gt_wdata,
  output logic gt_ack,
  output logic [63:0] gt_rdata
);

  localparam int CHUNK_NUMBER_BITS = CMD_LBA_MSB + 1 - SECTOR_BITS;
  localparam int SIZE_BITS = GT_SIZE_MSB - GT_SIZE_LSB + 1;

  logic gt_pending;
  logic table_ce;
  logic table_we;
  logic [VOLUME_BITS-1:0] table_addr;
  logic [63:0] table_rdata;
  logic s1_fresh;
  logic [GT_SIZE_MSB:0] saved_entry;
  logic [GT_SIZE_MSB:0] entry;
  logic gated_clk_saved;
  logic gated_clk_s2;
  logic saved_gate_enable;
  logic s2_gate_enable;

  // fields of the piece and its entry
  logic [CHUNK_NUMBER_BITS-1:0] chunk;
  logic [3:0] opcode;
  logic [2:0] s1_cause;
  logic entry_valid;
  logic entry_writable;
  logic [GENERATION_BITS-1:0] entry_generation;
  logic [BITMAP_INDEX_BITS-1:0] entry_base;
  logic [SIZE_BITS-1:0] entry_size;
  logic past_size;
  logic [2:0] cause;
  logic [BITMAP_INDEX_BITS-1:0] index;
  logic [PIECE_BITS-1:0] piece;
  logic [BUNDLE_BITS-1:0] bundle;
  logic write;

  // take the table port for one cycle on a register access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gt_pending <= 1'b0;
      gt_ack <= 1'b0;
    end else begin
      gt_pending <= (gt_pending | gt_req) & ~gt_steal;
      gt_ack <= gt_steal;
    end
  end

  assign gt_steal = gt_pending;
  assign gt_rdata = table_rdata;

  // read the entry of the next piece
  // The read goes ahead even when the piece at edge 1 holds, because the
  // entry of a held piece is kept in saved_entry.
  assign table_ce = gt_steal | next_available;
  assign table_we = gt_steal & gt_write;
  assign table_addr = gt_steal ? gt_index : next_volume;

  cow_sram_256x64 u_table (
    .clk(clk),
    .test_enable(test_enable),
    .clock_enable(table_ce),
    .ce(table_ce),
    .we(table_we),
    .addr(table_addr),
    .wdata(gt_wdata),
    .rdata(table_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_fresh <= 1'b0;
    end else begin
      s1_fresh <= s1_load;
    end
  end

  // keep the entry of a piece that holds at edge 1
  assign saved_gate_enable = s1_fresh | ~rst_n;

  cow_clock_gate u_gate_saved (
    .clk(clk),
    .enable(saved_gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk_saved)
  );

  always_ff @(posedge gated_clk_saved) begin
    if (!rst_n) begin
      saved_entry <= '0;
    end else if (s1_fresh) begin
      saved_entry <= table_rdata[GT_SIZE_MSB:0];
    end
  end

  assign entry = s1_fresh ? table_rdata[GT_SIZE_MSB:0] : saved_entry;

  // check bounds and permission, and compute the bitmap index
  always_comb begin
    chunk = s1_piece[CMD_LBA_MSB:SECTOR_BITS];
    opcode = s1_piece[CMD_OPCODE_MSB:CMD_OPCODE_LSB];
    s1_cause = s1_piece[PIECE_CAUSE_MSB:PIECE_CAUSE_LSB];
    entry_valid = entry[GT_VALID];
    entry_writable = entry[GT_WRITABLE];
    entry_generation = entry[GT_GENERATION_MSB:GT_GENERATION_LSB];
    entry_base = entry[GT_BASE_MSB:GT_BASE_LSB];
    entry_size = entry[GT_SIZE_MSB:GT_SIZE_LSB];
    past_size = (|chunk[CHUNK_NUMBER_BITS-1:SIZE_BITS]) | (chunk[SIZE_BITS-1:0] >= entry_size);
    if (s1_cause != CAUSE_NONE) begin
      cause = s1_cause;
    end else if (~entry_valid) begin
      cause = CAUSE_INVALID_VOLUME;
    end else if (past_size) begin
      cause = CAUSE_PAST_SIZE;
    end else if ((opcode == OPCODE_WRITE) & ~entry_writable) begin
      cause = CAUSE_NOT_WRITABLE;
    end else begin
      cause = CAUSE_NONE;
    end
    index = entry_base + chunk[BITMAP_INDEX_BITS-1:0];
    write = (opcode == OPCODE_WRITE) & (cause == CAUSE_NONE);
    piece = s1_piece;
    piece[PIECE_ERROR] = cause != CAUSE_NONE;
    piece[PIECE_CAUSE_MSB:PIECE_CAUSE_LSB] = cause;
    bundle = {index, entry_generation, piece};
  end

  // register the piece at edge 2
  assign s2_gate_enable = s1_valid | ~rst_n;

  cow_clock_gate u_gate_s2 (
    .clk(clk),
    .enable(s2_gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk_s2)
  );

  always_ff @(posedge gated_clk_s2) begin
    if (!rst_n) begin
      s2_bundle <= '0;
      s2_write <= 1'b0;
    end else if (s1_advance) begin
      s2_bundle <= bundle;
      s2_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_advance | (s2_valid & ~s2_leave);
    end
  end

endmodule
