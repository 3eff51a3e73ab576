// ----------------------------------------------------------------------------
// core_port.sv
// Core pin registers, request skid buffer and ready
// ----------------------------------------------------------------------------

module core_port
  import kamacite_pkg::*;
#(
  localparam int LINE_W = ADDR_W - 6
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     flush,

  // Core request
  input  logic                     core_req_valid,
  output logic                     core_req_ready,
  input  logic [1:0]               core_req_cmd,
  input  logic [ADDR_W-1:0]        core_req_addr,
  input  logic [7:0]               core_req_attr,
  input  logic [1:0]               core_req_core,
  input  logic [4:0]               core_req_id,

  // Core probe and probe response
  output logic                     core_prb_valid,
  input  logic                     core_prb_ready,
  output logic                     core_prb_cmd,
  output logic [ADDR_W-1:0]        core_prb_addr,
  output logic [2:0]               core_prb_id,
  input  logic                     core_prs_valid,
  output logic                     core_prs_ready,
  input  logic [1:0]               core_prs_result,
  input  logic [2:0]               core_prs_id,

  // Core read and write data
  output logic                     core_rd_valid,
  output logic                     core_rd_beat,
  output logic [1:0]               core_rd_core,
  output logic [4:0]               core_rd_id,
  output logic [1:0]               core_rd_state,
  output logic                     core_rd_error,
  output logic [DATA_W-1:0]        core_rd_data,
  input  logic                     core_wd_valid,
  output logic                     core_wd_ready,
  input  logic                     core_wd_kind,
  input  logic                     core_wd_beat,
  input  logic [DATA_W-1:0]        core_wd_data,

  // Request pin register
  output logic                     req_wb,
  output logic [LINE_W-1:0]        req_line,
  output logic [SLOT_W-1:0]        req_slot,
  output logic                     req_slot_live,
  input  logic [SLOT_W-1:0]        slot_next,
  input  logic                     slot_ok,
  input  logic                     tag_ok,

  // Skid entries and cancels from the compare
  output logic [1:0]               skid_wb,
  output logic [1:0][LINE_W-1:0]   skid_line,
  output logic [1:0][SLOT_W-1:0]   skid_slot,
  input  logic                     req_hit,
  input  logic [SEQ_W-1:0]         req_hit_seq,
  input  logic [1:0]               skid_hit,
  input  logic [SEQ_W-1:0]         skid_hit_seq,

  // Oldest request not yet in the queue
  output logic                     head_valid,
  output logic [1:0]               head_cmd,
  output logic [ADDR_W-1:0]        head_addr,
  output logic [7:0]               head_attr,
  output logic [1:0]               head_core,
  output logic [4:0]               head_id,
  output logic [SLOT_W-1:0]        head_slot,
  output logic                     head_cancel,
  output logic [SEQ_W-1:0]         head_cancel_seq,
  input  logic                     alloc,

  // Probe register
  input  logic                     probe_load,
  input  logic                     probe_load_own,
  input  logic [ADDR_W-1:0]        probe_load_addr,
  input  logic [2:0]               probe_load_id,
  input  logic                     probe_show,
  output logic                     probe_taken,

  // Probe response register
  output logic                     prs_valid,
  output logic [1:0]               prs_result,
  output logic [2:0]               prs_id,

  // Read data register loads
  input  logic                     rd_load,
  input  logic                     rd_beat,
  input  logic [1:0]               rd_core,
  input  logic [4:0]               rd_id,
  input  logic [1:0]               rd_state,
  input  logic                     rd_error,
  input  logic [DATA_W-1:0]        rd_data,

  // Write data register
  input  logic                     wd_block,
  output logic                     wd_valid,
  output logic                     wd_kind,
  output logic                     wd_beat,
  output logic [DATA_W-1:0]        wd_data,

  output logic                     busy
);

  // --------------------------------------------------------------------------
  // Request pin register
  // --------------------------------------------------------------------------

  logic              req_valid;
  logic [1:0]        req_cmd;
  logic [ADDR_W-1:0] req_addr;
  logic [7:0]        req_attr;
  logic [1:0]        req_core;
  logic [4:0]        req_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid     <= 1'b0;
      req_slot_live <= 1'b0;
    end else begin
      req_valid     <= core_req_valid && core_req_ready;
      req_slot_live <= core_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    req_cmd  <= core_req_cmd;
    req_addr <= core_req_addr;
    req_attr <= core_req_attr;
    req_core <= core_req_core;
    req_id   <= core_req_id;
  end

  // The reserved slot moves into the pin register at every edge at which a
  // request may be captured, before its command is known
  always_ff @(posedge clk) begin
    if (core_req_ready) begin
      req_slot <= slot_next;
    end
  end

  assign req_wb   = req_valid && (req_cmd == CORE_WRITEBACK);
  assign req_line = req_addr[ADDR_W-1:6];

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic [1:0]              skid_valid;
  logic [1:0][1:0]         skid_cmd;
  logic [1:0][ADDR_W-1:0]  skid_addr;
  logic [1:0][7:0]         skid_attr;
  logic [1:0][1:0]         skid_core;
  logic [1:0][4:0]         skid_id;
  logic [1:0]              skid_cancel;
  logic [1:0][SEQ_W-1:0]   skid_cancel_seq;

  logic [1:0]              cancel_now;
  logic [1:0][SEQ_W-1:0]   cancel_seq_now;
  logic                    shift;
  logic                    load_0_from_1;
  logic                    load_0_from_req;
  logic                    load_1_from_req;
  logic [1:0]              skid_valid_next;

  // Cancels found this clock travel with the request
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      cancel_now[k]     = skid_cancel[k] || skid_hit[k];
      cancel_seq_now[k] = skid_hit[k] ? skid_hit_seq : skid_cancel_seq[k];
    end
  end

  // Head of the stream
  always_comb begin
    if (skid_valid[0]) begin
      head_valid      = 1'b1;
      head_cmd        = skid_cmd[0];
      head_addr       = skid_addr[0];
      head_attr       = skid_attr[0];
      head_core       = skid_core[0];
      head_id         = skid_id[0];
      head_slot       = skid_slot[0];
      head_cancel     = cancel_now[0];
      head_cancel_seq = cancel_seq_now[0];
    end else begin
      head_valid      = req_valid;
      head_cmd        = req_cmd;
      head_addr       = req_addr;
      head_attr       = req_attr;
      head_core       = req_core;
      head_id         = req_id;
      head_slot       = req_slot;
      head_cancel     = req_hit;
      head_cancel_seq = req_hit_seq;
    end
  end

  // Entry moves
  assign shift           = alloc && skid_valid[0];
  assign load_0_from_1   = shift && skid_valid[1];
  assign load_0_from_req = skid_valid[0] ? (shift && !skid_valid[1]) : !alloc;
  assign load_1_from_req = skid_valid[1] ? shift : (skid_valid[0] && !alloc);

  always_comb begin
    skid_valid_next = skid_valid;
    if (load_0_from_1) begin
      skid_valid_next[0] = 1'b1;
    end else if (load_0_from_req) begin
      skid_valid_next[0] = req_valid;
    end else if (alloc && skid_valid[0]) begin
      skid_valid_next[0] = 1'b0;
    end
    if (load_1_from_req) begin
      skid_valid_next[1] = req_valid;
    end else if (shift) begin
      skid_valid_next[1] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= '0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_0_from_1) begin
      skid_cmd[0]        <= skid_cmd[1];
      skid_addr[0]       <= skid_addr[1];
      skid_attr[0]       <= skid_attr[1];
      skid_core[0]       <= skid_core[1];
      skid_id[0]         <= skid_id[1];
      skid_slot[0]       <= skid_slot[1];
      skid_cancel[0]     <= cancel_now[1];
      skid_cancel_seq[0] <= cancel_seq_now[1];
    end else if (load_0_from_req) begin
      skid_cmd[0]        <= req_cmd;
      skid_addr[0]       <= req_addr;
      skid_attr[0]       <= req_attr;
      skid_core[0]       <= req_core;
      skid_id[0]         <= req_id;
      skid_slot[0]       <= req_slot;
      skid_cancel[0]     <= req_hit;
      skid_cancel_seq[0] <= req_hit_seq;
    end else begin
      skid_cancel[0]     <= cancel_now[0];
      skid_cancel_seq[0] <= cancel_seq_now[0];
    end

    if (load_1_from_req) begin
      skid_cmd[1]        <= req_cmd;
      skid_addr[1]       <= req_addr;
      skid_attr[1]       <= req_attr;
      skid_core[1]       <= req_core;
      skid_id[1]         <= req_id;
      skid_slot[1]       <= req_slot;
      skid_cancel[1]     <= req_hit;
      skid_cancel_seq[1] <= req_hit_seq;
    end else begin
      skid_cancel[1]     <= cancel_now[1];
      skid_cancel_seq[1] <= cancel_seq_now[1];
    end
  end

  // A cancelled writeback has left the unit and is not compared again
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      skid_wb[k]   = skid_valid[k] && (skid_cmd[k] == CORE_WRITEBACK) && !skid_cancel[k];
      skid_line[k] = skid_addr[k][ADDR_W-1:6];
    end
  end

  assign busy = req_valid || skid_valid[0];

  // --------------------------------------------------------------------------
  // Request ready
  // --------------------------------------------------------------------------

  // Ready covers the worst case in which nothing is allocated: the skid must
  // hold what it holds after this edge, the request that may be captured at
  // this edge and the one that ready admits at the next edge.
  logic skid_room;

  always_comb begin
    case ({skid_valid_next[1], skid_valid_next[0], core_req_ready})
      3'b000:  skid_room = 1'b1;
      3'b001:  skid_room = 1'b1;
      3'b010:  skid_room = 1'b1;
      default: skid_room = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_req_ready <= 1'b0;
    end else begin
      core_req_ready <= !flush && slot_ok && tag_ok && skid_room;
    end
  end

  // --------------------------------------------------------------------------
  // Probe register
  // --------------------------------------------------------------------------

  logic probe_shown;
  logic probe_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_prb_valid <= 1'b0;
      probe_shown    <= 1'b0;
      probe_ready_q  <= 1'b0;
    end else begin
      core_prb_valid <= probe_show;
      probe_shown    <= core_prb_valid;
      probe_ready_q  <= core_prb_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_load) begin
      core_prb_cmd  <= probe_load_own;
      core_prb_addr <= probe_load_addr;
      core_prb_id   <= probe_load_id;
    end
  end

  // Acceptance at the previous edge
  assign probe_taken = probe_shown && probe_ready_q;

  // --------------------------------------------------------------------------
  // Probe response register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      core_prs_ready <= 1'b0;
      prs_valid      <= 1'b0;
    end else begin
      core_prs_ready <= 1'b1;
      prs_valid      <= core_prs_valid && core_prs_ready;
    end
  end

  always_ff @(posedge clk) begin
    prs_result <= core_prs_result;
    prs_id     <= core_prs_id;
  end

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      core_rd_valid <= 1'b0;
    end else begin
      core_rd_valid <= rd_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_load) begin
      core_rd_beat  <= rd_beat;
      core_rd_core  <= rd_core;
      core_rd_id    <= rd_id;
      core_rd_state <= rd_state;
      core_rd_error <= rd_error;
      core_rd_data  <= rd_data;
    end
  end

  // --------------------------------------------------------------------------
  // Write data register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      core_wd_ready <= 1'b0;
      wd_valid      <= 1'b0;
    end else begin
      core_wd_ready <= !wd_block;
      wd_valid      <= core_wd_valid && core_wd_ready;
    end
  end

  always_ff @(posedge clk) begin
    wd_kind <= core_wd_kind;
    wd_beat <= core_wd_beat;
    wd_data <= core_wd_data;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(skid_valid[1] && skid_valid[0] && req_valid && !alloc))
        else $error("core_port: request skid buffer overflow");
      assert (!(skid_valid[1] && !skid_valid[0]))
        else $error("core_port: skid entry 1 valid without entry 0");
    end
  end

endmodule
