// Amritsar-BVHB shared definitions
package bvhb_pkg;

  // Record and chunk sizes
  localparam int KEY_BITS = 31;
  localparam int INDEX_BITS = 10;
  localparam int MORTON_BITS = 21;
  localparam int CHUNK_PRIMITIVES = 1024;
  localparam int COUNT_BITS = 11;
  localparam int BOX_BITS = 96;
  localparam int STORED_BOX_BITS = 48;
  localparam int RUN_RECORDS = 8;
  localparam int BUFFER_WORDS = 128;
  localparam int BUFFER_ADDRESS_BITS = 7;
  localparam int READ_LATENCY = 3;
  localparam logic [KEY_BITS-1:0] PAD_KEY = 31'h7fff_ffff;

  // Status phase codes
  localparam logic [3:0] PHASE_IDLE = 4'd0;
  localparam logic [3:0] PHASE_INGEST = 4'd1;
  localparam logic [3:0] PHASE_MERGE_FIRST = 4'd2;
  localparam logic [3:0] PHASE_EMIT = 4'd9;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CHUNKS = 12'h00c;
  localparam logic [11:0] REG_LATENCY = 12'h010;
  localparam logic [11:0] REG_ERRORS = 12'h014;
  localparam logic [11:0] REG_ERROR_CLEAR = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4256_4842;

endpackage
