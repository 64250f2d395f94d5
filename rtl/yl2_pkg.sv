// yasawa_l2 shared definitions

package yl2_pkg;

  // Geometry
  localparam int WAYS = 4;
  localparam int WAY_BITS = 2;
  localparam int SET_BITS = 8;
  localparam int TAG_BITS = 26;
  localparam int LINE_BITS = 36;
  localparam int ADDR_BITS = 38;
  localparam int CHUNK_BITS = 128;
  localparam int BE_BITS = 16;
  localparam int BEAT_BITS = 256;
  localparam int CORES = 8;
  localparam int CORE_BITS = 3;
  localparam int ID_BITS = 4;
  localparam int SLICE_BITS = 2;
  localparam int AXI_ADDR_BITS = 42;
  localparam int AXI_ID_BITS = 3;

  // Macros and code words
  localparam int DATA_MACROS = 8;
  localparam int DATA_ROW_BITS = 11;
  localparam int DATA_WORD_BITS = 32;
  localparam int DATA_CODE_BITS = 39;
  localparam int TAG_CODE_BITS = 34;
  localparam int SHARER_CODE_BITS = 16;
  localparam int SHARER_ROW_BITS = 64;
  localparam int MACROS = 13;
  localparam int MACRO_ID_BITS = 4;

  // Macro numbers in the injection and error registers
  localparam logic [3:0] MACRO_TAG_FIRST = 4'd8;
  localparam logic [3:0] MACRO_SHARER = 4'd12;

  // Miss unit and queue sizes
  localparam int TRACKERS = 8;
  localparam int TRACKER_BITS = 3;
  localparam int FILL_BUFFERS = 2;
  localparam int WB_BUFFERS = 2;
  localparam int WB_TABLE = 8;
  localparam int INV_DEPTH = 4;
  localparam int ACK_DEPTH = 8;

  // Data operation kinds (descriptor to the data side)
  localparam int DOP_KIND_BITS = 3;
  localparam logic [2:0] DOP_LINE_READ = 3'd0;
  localparam logic [2:0] DOP_STORE = 3'd1;
  localparam logic [2:0] DOP_SCRUB_CORR = 3'd2;
  localparam logic [2:0] DOP_SCRUB_READ = 3'd3;
  localparam logic [2:0] DOP_INJECT = 3'd4;

  // Allocation kinds
  // A writeback allocation comes from a flush step. It takes a writeback buffer
  // and a table entry for the victim, but no tracker, and sends no AR.
  localparam int AL_KIND_BITS = 2;
  localparam logic [1:0] AL_READ = 2'd0;
  localparam logic [1:0] AL_STORE = 2'd1;
  localparam logic [1:0] AL_WRITEBACK = 2'd2;

  // Fill kinds
  localparam logic FILL_READ = 1'b0;
  localparam logic FILL_STORE = 1'b1;

  // Tag pipeline operation kinds
  localparam int OP_KIND_BITS = 3;
  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_STORE = 3'd1;
  localparam logic [2:0] OP_FILL = 3'd2;
  localparam logic [2:0] OP_SCRUB_CORR = 3'd3;
  localparam logic [2:0] OP_SCRUB_READ = 3'd4;
  localparam logic [2:0] OP_TAG_SCRUB = 3'd5;
  localparam logic [2:0] OP_FLUSH = 3'd6;
  localparam logic [2:0] OP_INJECT = 3'd7;

  // Error log sources
  localparam logic [1:0] ERR_SOURCE_DATA = 2'd0;
  localparam logic [1:0] ERR_SOURCE_TAG = 2'd1;
  localparam logic [1:0] ERR_SOURCE_SHARER = 2'd2;

  // IRQ status bits
  localparam int IRQ_CORRECTED = 0;
  localparam int IRQ_UNCORRECTED = 1;
  localparam int IRQ_AXI_ERROR = 2;
  localparam int IRQ_BIST_DONE = 3;

endpackage
