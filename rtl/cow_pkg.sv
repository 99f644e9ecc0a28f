// Barwing-COW common definitions

package cow_pkg;

  // sizes
  localparam int CHUNK_SECTORS = 512;
  localparam int SECTOR_BITS = 9;
  localparam int BITMAP_INDEX_BITS = 18;
  localparam int CHUNK_BITS = 18;
  localparam int PHYS_CHUNK_BITS = 29;
  localparam int VOLUME_BITS = 8;
  localparam int GENERATION_BITS = 8;
  localparam int ENTRY_BITS = 6;
  localparam int BANKS = 8;
  localparam int BANK_ROWS = 256;
  localparam int WORD_BITS = 128;
  localparam int COPY_CONTEXTS = 4;
  localparam int WAIT_PLACES = 4;
  localparam int FREE_LIST_WORDS = 512;
  localparam int LOG_WORDS = 128;
  localparam int EAST_PLACES = 6;

  // command fields
  localparam int CMD_LBA_LSB = 0;
  localparam int CMD_LBA_MSB = 47;
  localparam int CMD_LENGTH_LSB = 48;
  localparam int CMD_LENGTH_MSB = 63;
  localparam int CMD_TAG_LSB = 64;
  localparam int CMD_TAG_MSB = 79;
  localparam int CMD_VOLUME_LSB = 80;
  localparam int CMD_VOLUME_MSB = 87;
  localparam int CMD_OPCODE_LSB = 88;
  localparam int CMD_OPCODE_MSB = 91;

  // piece fields beyond the command's
  localparam int PIECE_REDIRECT = 92;
  localparam int PIECE_ERROR = 93;
  localparam int PIECE_CAUSE_LSB = 94;
  localparam int PIECE_CAUSE_MSB = 96;
  localparam int PIECE_FIRST = 97;
  localparam int PIECE_LAST = 98;
  localparam int PIECE_BITS = 99;

  // piece with its lookup results, carried from edge 2 to edge 5
  localparam int BUNDLE_GENERATION_LSB = 99;
  localparam int BUNDLE_GENERATION_MSB = 106;
  localparam int BUNDLE_INDEX_LSB = 107;
  localparam int BUNDLE_INDEX_MSB = 124;
  localparam int BUNDLE_BITS = 125;

  // opcodes
  localparam logic [3:0] OPCODE_READ = 4'd0;
  localparam logic [3:0] OPCODE_WRITE = 4'd1;

  // error causes
  localparam logic [2:0] CAUSE_NONE = 3'd0;
  localparam logic [2:0] CAUSE_OPCODE = 3'd1;
  localparam logic [2:0] CAUSE_ZERO_LENGTH = 3'd2;
  localparam logic [2:0] CAUSE_INVALID_VOLUME = 3'd3;
  localparam logic [2:0] CAUSE_PAST_SIZE = 3'd4;
  localparam logic [2:0] CAUSE_NOT_WRITABLE = 3'd5;

  // generation-table entry fields
  localparam int GT_VALID = 0;
  localparam int GT_WRITABLE = 1;
  localparam int GT_GENERATION_LSB = 8;
  localparam int GT_GENERATION_MSB = 15;
  localparam int GT_BASE_LSB = 16;
  localparam int GT_BASE_MSB = 33;
  localparam int GT_SIZE_LSB = 34;
  localparam int GT_SIZE_MSB = 52;

  // remap record fields
  localparam int REC_GENERATION_LSB = 0;
  localparam int REC_GENERATION_MSB = 7;
  localparam int REC_CHUNK_LSB = 8;
  localparam int REC_CHUNK_MSB = 25;
  localparam int REC_NEW_CHUNK_LSB = 26;
  localparam int REC_NEW_CHUNK_MSB = 54;
  localparam int REC_VOLUME_LSB = 55;
  localparam int REC_VOLUME_MSB = 62;
  localparam int REC_ERROR = 63;

  // AXI burst shape
  localparam logic [7:0] AXI_LEN = 8'd63;
  localparam logic [2:0] AXI_SIZE = 3'd5;
  localparam logic [1:0] AXI_BURST_INCR = 2'd1;
  localparam int BLOCK_BEATS = 64;
  localparam int CHUNK_BLOCKS = 128;
  localparam int AXI_ID_BITS = 4;
  localparam int AXI_ADDR_BITS = 48;
  localparam int AXI_DATA_BITS = 256;
  localparam int AXI_STRB_BITS = 32;
  localparam int BLOCK_OFFSET_BITS = 11;
  localparam int STAGING_BUFFERS = 4;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_FL_LEVEL = 12'h010;
  localparam logic [11:0] REG_LOG_LEVEL = 12'h014;
  localparam logic [11:0] REG_SB_LEVEL = 12'h018;
  localparam logic [11:0] REG_COPY_STATE = 12'h01C;
  localparam logic [11:0] REG_CNT_DECISIONS = 12'h020;
  localparam logic [11:0] REG_CNT_REDIRECTS = 12'h024;
  localparam logic [11:0] REG_CNT_COPIES = 12'h028;
  localparam logic [11:0] REG_CNT_ERRORS = 12'h02C;
  localparam logic [11:0] REG_CNT_STALLS = 12'h030;
  localparam logic [11:0] REG_GT_INDEX = 12'h040;
  localparam logic [11:0] REG_GT_DATA_LO = 12'h044;
  localparam logic [11:0] REG_GT_DATA_HI = 12'h048;
  localparam logic [11:0] REG_GT_CMD = 12'h04C;
  localparam logic [11:0] REG_BM_ADDR = 12'h050;
  localparam logic [11:0] REG_BM_DATA0 = 12'h054;
  localparam logic [11:0] REG_BM_DATA1 = 12'h058;
  localparam logic [11:0] REG_BM_DATA2 = 12'h05C;
  localparam logic [11:0] REG_BM_DATA3 = 12'h060;
  localparam logic [11:0] REG_BM_CMD = 12'h064;
  localparam logic [11:0] REG_FILL_FIRST = 12'h070;
  localparam logic [11:0] REG_FILL_COUNT = 12'h074;
  localparam logic [11:0] REG_FILL_CMD = 12'h078;
  localparam logic [11:0] REG_COPY_ERR = 12'h080;
  localparam logic [11:0] REG_COPY_ERR_CMD = 12'h084;

  localparam logic [31:0] BLOCK_ID = 32'h4257_4331;

endpackage
