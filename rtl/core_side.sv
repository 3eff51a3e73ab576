// ----------------------------------------------------------------------------
// core_side.sv
// Core-domain half of the interface unit
// ----------------------------------------------------------------------------

module core_side
  import kamacite_pkg::*;
#(
  parameter  int REQ_QUEUE_DEPTH = 32,
  localparam int LINE_W          = ADDR_W - 6,
  localparam int N               = REQ_QUEUE_DEPTH
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 xclear,
  input  logic                 own_clear,
  input  logic                 peer_hold,
  output logic                 drain,

  // Core request
  input  logic                 core_req_valid,
  output logic                 core_req_ready,
  input  logic [1:0]           core_req_cmd,
  input  logic [ADDR_W-1:0]    core_req_addr,
  input  logic [7:0]           core_req_attr,
  input  logic [1:0]           core_req_core,
  input  logic [4:0]           core_req_id,

  // Core probe and probe response
  output logic                 core_prb_valid,
  input  logic                 core_prb_ready,
  output logic                 core_prb_cmd,
  output logic [ADDR_W-1:0]    core_prb_addr,
  output logic [2:0]           core_prb_id,
  input  logic                 core_prs_valid,
  output logic                 core_prs_ready,
  input  logic [1:0]           core_prs_result,
  input  logic [2:0]           core_prs_id,

  // Core read and write data
  output logic                 core_rd_valid,
  output logic                 core_rd_beat,
  output logic [1:0]           core_rd_core,
  output logic [4:0]           core_rd_id,
  output logic [1:0]           core_rd_state,
  output logic                 core_rd_error,
  output logic [DATA_W-1:0]    core_rd_data,
  input  logic                 core_wd_valid,
  output logic                 core_wd_ready,
  input  logic                 core_wd_kind,
  input  logic                 core_wd_beat,
  input  logic [DATA_W-1:0]    core_wd_data,

  // Crossing ends
  output logic                 tagq_push,
  output logic [TAG_W-1:0]     tagq_data,
  input  logic                 tagq_full,
  input  logic [TAG_W-1:0]     entry_rd_tag,
  output entry_t               entry_rd_data,
  input  logic                 fillq_valid,
  input  fill_word_t           fillq_data,
  output logic                 fillq_pop,
  input  logic                 snpq_valid,
  input  snoop_word_t          snpq_data,
  output logic                 snpq_pop,
  output logic                 resq_push,
  output result_word_t         resq_data,
  input  logic                 resq_full,
  output logic                 lineq_push,
  output line_word_t           lineq_data,
  input  logic                 lineq_full,
  output logic                 relq_push,
  output logic [TAG_W-1:0]     relq_data,
  input  logic                 relq_full,
  input  logic [PROBE_N-1:0]   probe_free_sync,

  // Line buffers
  output logic                 rb_ren,
  output logic [ROW_W-1:0]     rb_raddr,
  input  logic [DATA_W-1:0]    rb_rdata,
  output logic                 wb_wen,
  output logic [ROW_W-1:0]     wb_waddr,
  output logic [DATA_W-1:0]    wb_wdata
);

  // --------------------------------------------------------------------------
  // Fabric-down handling
  // --------------------------------------------------------------------------

  // While the fabric side is down, and afterwards until every read has
  // completed and every probe has ended, the side flushes its state.
  logic flush;
  logic port_busy;
  logic queue_busy;
  logic probe_busy;

  assign flush = xclear || peer_hold || drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= 1'b0;
    end else begin
      drain <= flush && (port_busy || queue_busy || probe_busy);
    end
  end

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  logic                     req_wb;
  logic [LINE_W-1:0]        req_line;
  logic [SLOT_W-1:0]        req_slot;
  logic                     req_slot_live;
  logic [SLOT_W-1:0]        slot_next;
  logic                     slot_ok;
  logic                     tag_ok;

  logic [1:0]               skid_wb;
  logic [1:0][LINE_W-1:0]   skid_line;
  logic [1:0][SLOT_W-1:0]   skid_slot;
  logic                     req_hit;
  logic [1:0]               skid_hit;
  logic [SEQ_W-1:0]         req_hit_seq;
  logic [SEQ_W-1:0]         skid_hit_seq;

  logic                     head_valid;
  logic [1:0]               head_cmd;
  logic [ADDR_W-1:0]        head_addr;
  logic [7:0]               head_attr;
  logic [1:0]               head_core;
  logic [4:0]               head_id;
  logic [SLOT_W-1:0]        head_slot;
  logic                     head_cancel;
  logic [SEQ_W-1:0]         head_cancel_seq;
  logic                     alloc;

  logic                     probe_show;
  logic                     probe_taken;
  logic                     prs_valid;
  logic [1:0]               prs_result;
  logic [2:0]               prs_id;

  logic                     rd_load;
  logic                     rd_beat;
  logic [1:0]               rd_state;
  logic                     rd_error;

  logic                     wd_block;
  logic                     wd_valid;
  logic                     wd_kind;
  logic                     wd_beat;
  logic [DATA_W-1:0]        wd_data;

  logic [N-1:0][LINE_W-1:0] entry_line;
  logic [N-1:0][SLOT_W-1:0] entry_slot;
  logic [N-1:0]             entry_read;
  logic [N-1:0]             entry_wb;
  logic [N-1:0]             entry_forwardable;
  logic [N-1:0]             hit_read;
  logic [N-1:0]             hit_wb;

  logic [SEQ_W-1:0]         snoop_seq;
  logic                     snoop_own;
  logic [ADDR_W-1:0]        snoop_addr;
  logic [31:0]              snoop_tags;
  logic [31:0]              snoop_slots;
  logic                     can_take;
  logic                     take;
  logic [2:0]               take_probe;
  logic [PROBE_N-1:0]       probe_free_seen;
  logic [PROBE_N-1:0]       probe_free;
  logic                     marker_take;
  logic                     late_enable;
  logic                     late_hit;
  logic                     outcome_valid;
  logic                     out_read_hit;
  logic                     out_forward;
  logic                     out_wb_hit;
  logic [SLOT_W-1:0]        out_wb_slot;
  logic                     out_cancel;
  logic [TAG_W-1:0]         out_cancel_tag;

  logic                     wb_line_done;
  logic [SLOT_W-1:0]        wb_line_slot;

  logic [TAG_W-1:0]         dl_tag;
  logic                     dl_start;
  logic                     dl_done;
  logic [1:0]               dl_core;
  logic [4:0]               dl_id;
  logic                     dl_cap_shared;
  logic                     dl_cap_invalid;
  logic                     dl_forward;
  logic [2:0]               dl_forward_probe;
  logic                     error_valid;
  logic [TAG_W-1:0]         error_tag;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  core_port u_core_port (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),

    .core_req_valid  (core_req_valid),
    .core_req_ready  (core_req_ready),
    .core_req_cmd    (core_req_cmd),
    .core_req_addr   (core_req_addr),
    .core_req_attr   (core_req_attr),
    .core_req_core   (core_req_core),
    .core_req_id     (core_req_id),
    .core_prb_valid  (core_prb_valid),
    .core_prb_ready  (core_prb_ready),
    .core_prb_cmd    (core_prb_cmd),
    .core_prb_addr   (core_prb_addr),
    .core_prb_id     (core_prb_id),
    .core_prs_valid  (core_prs_valid),
    .core_prs_ready  (core_prs_ready),
    .core_prs_result (core_prs_result),
    .core_prs_id     (core_prs_id),
    .core_rd_valid   (core_rd_valid),
    .core_rd_beat    (core_rd_beat),
    .core_rd_core    (core_rd_core),
    .core_rd_id      (core_rd_id),
    .core_rd_state   (core_rd_state),
    .core_rd_error   (core_rd_error),
    .core_rd_data    (core_rd_data),
    .core_wd_valid   (core_wd_valid),
    .core_wd_ready   (core_wd_ready),
    .core_wd_kind    (core_wd_kind),
    .core_wd_beat    (core_wd_beat),
    .core_wd_data    (core_wd_data),

    .req_wb          (req_wb),
    .req_line        (req_line),
    .req_slot        (req_slot),
    .req_slot_live   (req_slot_live),
    .slot_next       (slot_next),
    .slot_ok         (slot_ok),
    .tag_ok          (tag_ok),

    .skid_wb         (skid_wb),
    .skid_line       (skid_line),
    .skid_slot       (skid_slot),
    .req_hit         (req_hit),
    .req_hit_seq     (req_hit_seq),
    .skid_hit        (skid_hit),
    .skid_hit_seq    (skid_hit_seq),

    .head_valid      (head_valid),
    .head_cmd        (head_cmd),
    .head_addr       (head_addr),
    .head_attr       (head_attr),
    .head_core       (head_core),
    .head_id         (head_id),
    .head_slot       (head_slot),
    .head_cancel     (head_cancel),
    .head_cancel_seq (head_cancel_seq),
    .alloc           (alloc),

    .probe_load      (take),
    .probe_load_own  (snoop_own),
    .probe_load_addr (snoop_addr),
    .probe_load_id   (take_probe),
    .probe_show      (probe_show),
    .probe_taken     (probe_taken),

    .prs_valid       (prs_valid),
    .prs_result      (prs_result),
    .prs_id          (prs_id),

    .rd_load         (rd_load),
    .rd_beat         (rd_beat),
    .rd_core         (dl_core),
    .rd_id           (dl_id),
    .rd_state        (rd_state),
    .rd_error        (rd_error),
    .rd_data         (rb_rdata),

    .wd_block        (wd_block),
    .wd_valid        (wd_valid),
    .wd_kind         (wd_kind),
    .wd_beat         (wd_beat),
    .wd_data         (wd_data),

    .busy            (port_busy)
  );

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------

  req_queue #(.REQ_QUEUE_DEPTH(REQ_QUEUE_DEPTH)) u_req_queue (
    .clk                 (clk),
    .rst                 (rst),
    .flush               (flush),

    .head_valid          (head_valid),
    .head_cmd            (head_cmd),
    .head_addr           (head_addr),
    .head_attr           (head_attr),
    .head_core           (head_core),
    .head_id             (head_id),
    .head_slot           (head_slot),
    .head_cancel         (head_cancel),
    .head_cancel_seq     (head_cancel_seq),
    .alloc               (alloc),
    .tag_ok              (tag_ok),
    .tagq_push           (tagq_push),
    .tagq_data           (tagq_data),
    .tagq_full           (tagq_full),

    .ready               (core_req_ready),
    .req_wb              (req_wb),
    .req_slot            (req_slot),
    .req_slot_live       (req_slot_live),
    .slot_next           (slot_next),
    .slot_ok             (slot_ok),
    .wb_line_done        (wb_line_done),
    .wb_line_slot        (wb_line_slot),

    .entry_line          (entry_line),
    .entry_slot          (entry_slot),
    .entry_read          (entry_read),
    .entry_wb            (entry_wb),
    .entry_forwardable   (entry_forwardable),
    .take                (take),
    .probe_own           (core_prb_cmd),
    .probe_id            (core_prb_id),
    .hit_read            (hit_read),
    .hit_wb              (hit_wb),
    .hit_forward         (out_forward),
    .marker_take         (marker_take),
    .marker_tags         (snoop_tags),
    .marker_slots        (snoop_slots[WB_SLOTS-1:0]),

    .dl_tag              (dl_tag),
    .dl_start            (dl_start),
    .dl_done             (dl_done),
    .dl_core             (dl_core),
    .dl_id               (dl_id),
    .dl_cap_shared       (dl_cap_shared),
    .dl_cap_invalid      (dl_cap_invalid),
    .dl_forward          (dl_forward),
    .dl_forward_probe    (dl_forward_probe),
    .error_valid         (error_valid),
    .error_tag           (error_tag),

    .entry_rd_tag        (entry_rd_tag),
    .entry_rd_data       (entry_rd_data),

    .busy                (queue_busy)
  );

  // --------------------------------------------------------------------------
  // Snoop compare
  // --------------------------------------------------------------------------

  snoop_compare #(.REQ_QUEUE_DEPTH(REQ_QUEUE_DEPTH)) u_snoop_compare (
    .clk               (clk),
    .rst               (rst),
    .xclear            (xclear),
    .flush             (flush),

    .snpq_valid        (snpq_valid),
    .snpq_data         (snpq_data),
    .snpq_pop          (snpq_pop),
    .snoop_seq         (snoop_seq),
    .snoop_own         (snoop_own),
    .snoop_addr        (snoop_addr),
    .snoop_tags        (snoop_tags),
    .snoop_slots       (snoop_slots),
    .can_take          (can_take),
    .take              (take),
    .marker_take       (marker_take),

    .entry_line        (entry_line),
    .entry_slot        (entry_slot),
    .entry_read        (entry_read),
    .entry_wb          (entry_wb),
    .entry_forwardable (entry_forwardable),
    .hit_read          (hit_read),
    .hit_wb            (hit_wb),

    .req_wb            (req_wb),
    .req_line          (req_line),
    .req_slot          (req_slot),
    .skid_wb           (skid_wb),
    .skid_line         (skid_line),
    .skid_slot         (skid_slot),
    .req_hit           (req_hit),
    .req_hit_seq       (req_hit_seq),
    .skid_hit          (skid_hit),
    .skid_hit_seq      (skid_hit_seq),

    .late_enable       (late_enable),
    .probe_line        (core_prb_addr[ADDR_W-1:6]),
    .late_hit          (late_hit),

    .outcome_valid     (outcome_valid),
    .out_read_hit      (out_read_hit),
    .out_forward       (out_forward),
    .out_wb_hit        (out_wb_hit),
    .out_wb_slot       (out_wb_slot),
    .out_cancel        (out_cancel),
    .out_cancel_tag    (out_cancel_tag)
  );

  // --------------------------------------------------------------------------
  // Probe slot releases
  // --------------------------------------------------------------------------

  // Each toggle change frees one probe slot. Changes seen while this domain
  // is in reset come from the fabric side clearing its toggles and are not
  // releases.
  always_ff @(posedge clk) begin
    if (own_clear) begin
      probe_free_seen <= '0;
    end else begin
      probe_free_seen <= probe_free_sync;
    end
  end

  assign probe_free = rst ? '0 : (probe_free_sync ^ probe_free_seen);

  // --------------------------------------------------------------------------
  // Probes, results, fills and write data
  // --------------------------------------------------------------------------

  probe_ctrl u_probe_ctrl (
    .clk                 (clk),
    .rst                 (rst),
    .flush               (flush),

    .take                (take),
    .take_own            (snoop_own),
    .take_seq            (snoop_seq),
    .outcome_valid       (outcome_valid),
    .out_read_hit        (out_read_hit),
    .out_forward         (out_forward),
    .out_wb_hit          (out_wb_hit),
    .out_wb_slot         (out_wb_slot),
    .out_cancel          (out_cancel),
    .out_cancel_tag      (out_cancel_tag),
    .late_hit            (late_hit),
    .req_slot            (req_slot),
    .can_take            (can_take),
    .take_probe          (take_probe),
    .late_enable         (late_enable),
    .probe_free          (probe_free),

    .probe_valid         (core_prb_valid),
    .probe_taken         (probe_taken),
    .probe_id            (core_prb_id),
    .probe_show          (probe_show),

    .prs_valid           (prs_valid),
    .prs_result          (prs_result),
    .prs_id              (prs_id),

    .resq_push           (resq_push),
    .resq_data           (resq_data),
    .resq_full           (resq_full),

    .wd_valid            (wd_valid),
    .wd_kind             (wd_kind),
    .wd_beat             (wd_beat),
    .wd_data             (wd_data),
    .req_wb              (req_wb),
    .wd_block            (wd_block),
    .wb_line_done        (wb_line_done),
    .wb_line_slot        (wb_line_slot),
    .wb_wen              (wb_wen),
    .wb_waddr            (wb_waddr),
    .wb_wdata            (wb_wdata),
    .lineq_push          (lineq_push),
    .lineq_data          (lineq_data),
    .lineq_full          (lineq_full),

    .fillq_valid         (fillq_valid),
    .fillq_data          (fillq_data),
    .fillq_pop           (fillq_pop),
    .rb_ren              (rb_ren),
    .rb_raddr            (rb_raddr),
    .rb_rdata            (rb_rdata),
    .dl_tag              (dl_tag),
    .dl_start            (dl_start),
    .dl_done             (dl_done),
    .dl_cap_shared       (dl_cap_shared),
    .dl_cap_invalid      (dl_cap_invalid),
    .dl_forward          (dl_forward),
    .dl_forward_probe    (dl_forward_probe),
    .error_valid         (error_valid),
    .error_tag           (error_tag),
    .relq_push           (relq_push),
    .relq_data           (relq_data),
    .relq_full           (relq_full),

    .rd_load             (rd_load),
    .rd_beat             (rd_beat),
    .rd_state            (rd_state),
    .rd_error            (rd_error),

    .busy                (probe_busy)
  );

endmodule
