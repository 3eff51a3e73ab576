// ----------------------------------------------------------------------------
// kamacite_pkg.sv
// Shared widths, codes and crossing words
// ----------------------------------------------------------------------------

package kamacite_pkg;

  // Widths
  localparam int ADDR_W     = 46;
  localparam int LINE_W     = ADDR_W - 6;
  localparam int TAG_W      = 5;
  localparam int SEQ_W      = 5;
  localparam int SLOT_W     = 5;
  localparam int DATA_W     = 256;
  localparam int CHECK_W    = 32;
  localparam int ROW_W      = 6;

  // Resources
  localparam int READ_SLOTS = 32;
  localparam int WB_SLOTS   = 20;
  localparam int PROBE_N    = 12;
  localparam int PROBE_W    = 4;
  localparam int FAB_TAGS   = 32;
  localparam int STAMP_W    = READ_SLOTS + WB_SLOTS;

  // Core request commands
  localparam logic [1:0] CORE_RD_SHARED = 2'd0;
  localparam logic [1:0] CORE_RD_OWN    = 2'd1;
  localparam logic [1:0] CORE_WRITEBACK = 2'd2;

  // Fabric request commands
  localparam logic [2:0] FAB_READ_LINE  = 3'd0;
  localparam logic [2:0] FAB_READ_OWN   = 3'd1;
  localparam logic [2:0] FAB_INVALIDATE = 3'd2;
  localparam logic [2:0] FAB_WRITE_LINE = 3'd3;
  localparam logic [2:0] FAB_UC_READ    = 3'd4;
  localparam logic [2:0] FAB_UC_WRITE   = 3'd5;

  // Fabric response codes
  localparam logic [2:0] RSP_DATA        = 3'd0;
  localparam logic [2:0] RSP_DONE        = 3'd1;
  localparam logic [2:0] RSP_RETRY       = 3'd2;
  localparam logic [2:0] RSP_DEFER       = 3'd3;
  localparam logic [2:0] RSP_DEFER_REPLY = 3'd4;
  localparam logic [2:0] RSP_ERROR       = 3'd5;

  // Probe results
  localparam logic [1:0] PRS_MISS     = 2'd0;
  localparam logic [1:0] PRS_CLEAN    = 2'd1;
  localparam logic [1:0] PRS_MODIFIED = 2'd2;

  // Delivered line states
  localparam logic [1:0] STATE_INVALID   = 2'd0;
  localparam logic [1:0] STATE_SHARED    = 2'd1;
  localparam logic [1:0] STATE_EXCLUSIVE = 2'd2;

  // Request FIFO word; slot is the read-buffer slot of a read or the
  // write-buffer slot of a writeback
  typedef struct packed {
    logic [1:0]        cmd;
    logic [ADDR_W-1:0] addr;
    logic [7:0]        attr;
    logic [SLOT_W-1:0] slot;
  } request_word_t;

  // Fill FIFO word
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic              excl;
    logic              error;
    logic              ordered;
  } fill_word_t;

  // Snoop FIFO word. A marker carries the newly ordered read-buffer slots in
  // stamp[READ_SLOTS-1:0] and the released write slots above them, in the
  // places of their stamp bits.
  typedef struct packed {
    logic               marker;
    logic [SEQ_W-1:0]   seq;
    logic               own;
    logic [ADDR_W-1:0]  addr;
    logic [STAMP_W-1:0] stamp;
  } snoop_word_t;

  // Result FIFO word; slot is a write slot with cancel, a read-buffer slot
  // with forward, else the probe slot's own write-buffer slot
  typedef struct packed {
    logic [SEQ_W-1:0]  seq;
    logic              hit;
    logic              hitm;
    logic [SLOT_W-1:0] slot;
    logic              cancel;
    logic              forward;
  } result_word_t;

  // Line-ready FIFO word; read_slot names the read-buffer slot of a forward,
  // else the write-buffer slot that holds the line
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic              poison;
    logic              forward;
    logic [SLOT_W-1:0] read_slot;
  } line_word_t;

endpackage
