// ----------------------------------------------------------------------------
// kamacite_pkg.sv
// Shared widths, codes and crossing words
// ----------------------------------------------------------------------------

package kamacite_pkg;

  // Widths
  localparam int ADDR_W    = 46;
  localparam int TAG_W     = 5;
  localparam int SEQ_W     = 5;
  localparam int SLOT_W    = 5;
  localparam int DATA_W    = 256;
  localparam int CHECK_W   = 32;
  localparam int ROW_W     = 6;
  localparam int PROBE_N   = 8;
  localparam int WB_SLOTS  = 24;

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

  // Entry storage, read by the fabric side
  typedef struct packed {
    logic [ADDR_W-1:0] addr;
    logic [1:0]        cmd;
    logic [7:0]        attr;
    logic [SLOT_W-1:0] wb_slot;
    logic              cancel;
    logic [SEQ_W-1:0]  cancel_seq;
  } entry_t;

  // Fill FIFO word
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic             excl;
    logic             error;
  } fill_word_t;

  // Snoop FIFO word; a marker carries released tags in stamp and slots in slot_mask
  typedef struct packed {
    logic              marker;
    logic [SEQ_W-1:0]  seq;
    logic              own;
    logic [ADDR_W-1:0] addr;
    logic [31:0]       stamp;
    logic [31:0]       slot_mask;
  } snoop_word_t;

  // Result FIFO word
  typedef struct packed {
    logic [SEQ_W-1:0]  seq;
    logic              hit;
    logic              hitm;
    logic [SLOT_W-1:0] data_slot;
    logic              cancel;
    logic [TAG_W-1:0]  cancel_tag;
  } result_word_t;

  // Line-ready FIFO word
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic              poison;
  } line_word_t;

endpackage
