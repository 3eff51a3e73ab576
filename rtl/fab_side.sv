// ----------------------------------------------------------------------------
// fab_side.sv
// Fabric clock domain of the bus interface unit
// ----------------------------------------------------------------------------

module fab_side
  import kamacite_pkg::*;
#(
  parameter int REQ_QUEUE_DEPTH = 32
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_sync,
  input  logic                xclear,
  input  logic                peer_clear,
  input  logic                peer_hold,
  input  logic                credit_hold,
  output logic                drain,

  // Fabric arbitration
  input  logic [1:0]          fab_arb_id,
  input  logic [3:0]          fab_arb_req_in,
  input  logic                fab_arb_pri_in,
  output logic                fab_arb_req_out,

  // Fabric request out
  output logic                fab_req_valid,
  output logic [2:0]          fab_req_cmd,
  output logic [ADDR_W-1:0]   fab_req_addr,
  output logic [TAG_W-1:0]    fab_req_tag,
  output logic [1:0]          fab_req_agent,
  output logic [7:0]          fab_req_attr,

  // Fabric inbound request
  input  logic                fab_snp_valid,
  input  logic [2:0]          fab_snp_cmd,
  input  logic [ADDR_W-1:0]   fab_snp_addr,
  input  logic [7:0]          fab_snp_id,
  input  logic [15:0]         fab_snp_data,
  output logic                fab_snp_credit,

  // Fabric snoop result
  output logic                fab_snr_valid,
  output logic                fab_snr_hit,
  output logic                fab_snr_hitm,

  // Fabric response in
  input  logic                fab_rsp_in_valid,
  input  logic [2:0]          fab_rsp_in_code,
  input  logic [TAG_W-1:0]    fab_rsp_in_tag,
  input  logic                fab_rsp_in_excl,

  // Fabric response out
  output logic                fab_rsp_out_valid,
  output logic [7:0]          fab_rsp_out_id,
  output logic [2:0]          fab_rsp_out_code,
  output logic [63:0]         fab_rsp_out_data,

  // Fabric data in
  input  logic                fab_din_valid,
  input  logic [TAG_W-1:0]    fab_din_tag,
  input  logic                fab_din_beat,
  input  logic [DATA_W-1:0]   fab_din_data,
  input  logic [CHECK_W-1:0]  fab_din_check,

  // Fabric data out
  output logic                fab_dout_valid,
  output logic                fab_dout_snoop,
  output logic [TAG_W-1:0]    fab_dout_tag,
  output logic                fab_dout_beat,
  output logic [DATA_W-1:0]   fab_dout_data,
  output logic [CHECK_W-1:0]  fab_dout_check,

  // Crossing FIFO ends
  input  logic                reqq_valid,
  input  request_word_t       reqq_data,
  output logic                reqq_pop,
  output logic                fillq_push,
  output fill_word_t          fillq_data,
  input  logic                fillq_full,
  output logic                snpq_push,
  output snoop_word_t         snpq_data,
  input  logic                snpq_full,
  input  logic                resq_valid,
  input  result_word_t        resq_data,
  output logic                resq_pop,
  input  logic                lineq_valid,
  input  line_word_t          lineq_data,
  output logic                lineq_pop,
  output logic [PROBE_N-1:0]  probe_free_toggle,
  output logic [WB_SLOTS-1:0] write_free_toggle,

  // Read buffer write port, write buffer read port
  output logic                rb_wen,
  output logic [ROW_W-1:0]    rb_waddr,
  output logic [DATA_W-1:0]   rb_wdata,
  output logic                wb_ren,
  output logic [ROW_W-1:0]    wb_raddr,
  input  logic [DATA_W-1:0]   wb_rdata
);

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  localparam int N = REQ_QUEUE_DEPTH;

  logic                     fence;
  logic                     flush;
  logic                     other_busy;

  logic [3:0]               burst;
  logic [1:0]               agent;
  logic                     grant;
  logic                     want;
  logic                     held;
  logic                     issue;

  logic [TAG_W-1:0]         entry_next;
  logic [TAG_W-1:0]         tag_next;
  logic                     pick_valid;
  logic                     take;
  logic [N-1:0][LINE_W-1:0] entry_line;
  logic [N-1:0]             wb_wait;
  logic [TAG_W-1:0]         read_entry;
  request_word_t            read_word;
  logic [TAG_W-1:0]         read_tag;

  logic                     issued_writeback;
  logic [SLOT_W-1:0]        issued_slot;
  logic [TAG_W-1:0]         issued_entry;
  request_word_t            issued_word;
  logic                     drop_valid;
  logic                     drop_retried;
  logic [TAG_W-1:0]         drop_entry;
  logic [TAG_W-1:0]         drop_tag;
  logic [WB_SLOTS-1:0]      cancel_bits;

  logic                     entry_done;
  logic [TAG_W-1:0]         entry_done_entry;
  logic                     tag_done;
  logic [TAG_W-1:0]         tag_done_tag;
  logic                     retry_push;
  logic [TAG_W-1:0]         retry_entry;
  logic                     answered;
  logic [TAG_W-1:0]         answered_entry;
  logic                     slot_done;
  logic [SLOT_W-1:0]        slot_done_slot;

  logic [31:0]              tag_taken;
  logic [31:0]              tag_excl;
  logic [31:0][SLOT_W-1:0]  tag_slot;
  logic                     beat_done;
  logic [TAG_W-1:0]         beat_done_tag;
  logic                     line_done;
  logic [SLOT_W-1:0]        line_slot;
  logic                     line_excl;
  logic                     line_error;
  logic [STAMP_W-1:0]       stamp;
  logic [STAMP_W-1:0]       stamp_clear;

  logic                     alloc_valid;
  logic [SEQ_W-1:0]         alloc_seq;
  logic [ADDR_W-1:0]        alloc_addr;
  logic                     alloc_own;
  logic [STAMP_W-1:0]       alloc_stamp;
  logic                     alloc_wait;
  logic                     alloc_stage;
  logic                     staged_valid;
  snoop_word_t              staged_word;
  logic                     staged_pop;
  logic                     pin_snoop;
  logic [LINE_W-1:0]        pin_line;
  logic [3:0]               queue_tail;
  logic [15:0]              queue_wait;
  logic [16*LINE_W-1:0]     queue_line;
  logic                     cancel_valid;
  logic [SLOT_W-1:0]        cancel_slot;
  logic                     job_valid;
  logic [SLOT_W-1:0]        job_slot;
  logic                     job_forward;
  logic [SEQ_W-1:0]         job_seq;
  logic [31:0]              forward_owed;
  logic                     snoop_start;
  logic [SEQ_W-1:0]         snoop_start_seq;
  logic                     credit_wait;
  logic [SEQ_W-1:0]         credit_wait_seq;
  logic                     hitm_busy;

  logic [31:0]              line_ready;
  logic [31:0]              writeback_pending;
  logic [5:0]                 writeback_queued;
  logic [31:0]              slot_release;
  logic [WB_SLOTS-1:0]      line_left;
  logic                     data_busy;

  logic                     packet_valid;
  logic                     packet_write;
  logic [6:0]               packet_register;
  logic [1:0]               packet_lane;
  logic [15:0]              packet_data;
  logic [7:0]               packet_id;
  logic                     inbound_add;
  logic [2:0]               ecc_single_add;
  logic [2:0]               ecc_double_add;
  logic                     protocol_add;
  logic                     retry_add;

  assign other_busy = data_busy | hitm_busy;

  // --------------------------------------------------------------------------
  // Probe slot releases
  // --------------------------------------------------------------------------

  // A probe slot that carried a line is returned by flipping its own toggle,
  // not by a marker, because markers wait behind snoops that may themselves
  // wait for a probe slot. The toggles are cleared only for a core reset and
  // stay still while fenced, because a release of the old core session would
  // free a slot of the new one. A fabric reset leaves them as they are, so
  // the core side sees every release made before it. They also stay still
  // from the clock in which the synchronised reset rises, since a line whose
  // second row is read then never reaches the pins and must be kept.
  always_ff @(posedge clk) begin
    if (peer_clear) begin
      probe_free_toggle <= '0;
    end else if (!fence && !rst && !rst_sync) begin
      probe_free_toggle <= probe_free_toggle ^ slot_release[31:WB_SLOTS];
    end
  end

  // Write slots are returned by markers. Their toggles, kept alike, flip
  // once the slot's line has left and only tell the core side after a
  // fabric reset which lines were never sent.
  always_ff @(posedge clk) begin
    if (peer_clear) begin
      write_free_toggle <= '0;
    end else if (!fence && !rst && !rst_sync) begin
      write_free_toggle <= write_free_toggle ^ line_left;
    end
  end

  // --------------------------------------------------------------------------
  // Request path
  // --------------------------------------------------------------------------

  fab_arbiter u_fab_arbiter (
    .clk             (clk),
    .rst             (rst),
    .fab_arb_id      (fab_arb_id),
    .fab_arb_req_in  (fab_arb_req_in),
    .fab_arb_pri_in  (fab_arb_pri_in),
    .fab_arb_req_out (fab_arb_req_out),
    .burst           (burst),
    .want            (want),
    .held            (held),
    .issue           (issue),
    .agent           (agent),
    .grant           (grant)
  );

  req_queue #(.REQ_QUEUE_DEPTH(REQ_QUEUE_DEPTH)) u_req_queue (
    .clk              (clk),
    .rst              (rst),
    .flush            (flush),
    .entry_next       (entry_next),
    .tag_next         (tag_next),
    .pick_valid       (pick_valid),
    .take             (take),
    .write            (fab_req_valid),
    .write_entry      (issued_entry),
    .write_tag        (fab_req_tag),
    .write_word       (issued_word),
    .entry_done       (entry_done),
    .entry_done_entry (entry_done_entry),
    .tag_done         (tag_done),
    .tag_done_tag     (tag_done_tag),
    .beat_done        (beat_done),
    .beat_done_tag    (beat_done_tag),
    .drop_done        (drop_valid & drop_retried),
    .drop_done_entry  (drop_entry),
    .drop_done_tag    (drop_tag),
    .answered         (answered),
    .answered_entry   (answered_entry),
    .entry_line       (entry_line),
    .wb_wait          (wb_wait),
    .read_entry       (read_entry),
    .read_word        (read_word),
    .read_tag         (read_tag)
  );

  fab_request #(.REQ_QUEUE_DEPTH(REQ_QUEUE_DEPTH)) u_fab_request (
    .clk               (clk),
    .rst               (rst),
    .fence             (fence),
    .reqq_valid        (reqq_valid),
    .reqq_data         (reqq_data),
    .reqq_pop          (reqq_pop),
    .entry_next        (entry_next),
    .tag_next          (tag_next),
    .pick_valid        (pick_valid),
    .take              (take),
    .entry_line        (entry_line),
    .wb_wait           (wb_wait),
    .read_entry        (read_entry),
    .read_word         (read_word),
    .read_tag          (read_tag),
    .retry_push        (retry_push),
    .retry_entry       (retry_entry),
    .answered          (answered),
    .answered_entry    (answered_entry),
    .cancel_valid      (cancel_valid),
    .cancel_slot       (cancel_slot),
    .cancel_bits       (cancel_bits),
    .pin_snoop         (pin_snoop),
    .pin_line          (pin_line),
    .alloc_valid       (alloc_valid),
    .queue_tail        (queue_tail),
    .queue_wait        (queue_wait),
    .queue_line        (queue_line),
    .line_ready        (line_ready),
    .writeback_pending (writeback_pending),
    .writeback_queued  (writeback_queued),
    .grant             (grant),
    .agent             (agent),
    .want              (want),
    .held              (held),
    .issue             (issue),
    .fab_req_valid     (fab_req_valid),
    .fab_req_cmd       (fab_req_cmd),
    .fab_req_addr      (fab_req_addr),
    .fab_req_tag       (fab_req_tag),
    .fab_req_agent     (fab_req_agent),
    .fab_req_attr      (fab_req_attr),
    .issued_writeback  (issued_writeback),
    .issued_slot       (issued_slot),
    .issued_entry      (issued_entry),
    .issued_word       (issued_word),
    .drop_valid        (drop_valid),
    .drop_retried      (drop_retried),
    .drop_entry        (drop_entry),
    .drop_tag          (drop_tag)
  );

  fab_response u_fab_response (
    .clk              (clk),
    .rst              (rst),
    .xclear           (xclear),
    .peer_hold        (peer_hold),
    .other_busy       (other_busy),
    .fence            (fence),
    .flush            (flush),
    .drain            (drain),
    .fab_rsp_in_valid (fab_rsp_in_valid),
    .fab_rsp_in_code  (fab_rsp_in_code),
    .fab_rsp_in_tag   (fab_rsp_in_tag),
    .fab_rsp_in_excl  (fab_rsp_in_excl),
    .issue_valid      (fab_req_valid),
    .issue_entry      (issued_entry),
    .issue_tag        (fab_req_tag),
    .issue_writeback  (issued_writeback),
    .issue_slot       (issued_slot),
    .tag_taken        (tag_taken),
    .tag_excl         (tag_excl),
    .tag_slot         (tag_slot),
    .beat_done        (beat_done),
    .beat_done_tag    (beat_done_tag),
    .line_done        (line_done),
    .line_slot        (line_slot),
    .line_excl        (line_excl),
    .line_error       (line_error),
    .stamp_clear      (stamp_clear),
    .stamp            (stamp),
    .fillq_push       (fillq_push),
    .fillq_data       (fillq_data),
    .fillq_full       (fillq_full),
    .entry_done       (entry_done),
    .entry_done_entry (entry_done_entry),
    .tag_done         (tag_done),
    .tag_done_tag     (tag_done_tag),
    .retry_push       (retry_push),
    .retry_entry      (retry_entry),
    .answered         (answered),
    .answered_entry   (answered_entry),
    .slot_done        (slot_done),
    .slot_done_slot   (slot_done_slot),
    .protocol_add     (protocol_add),
    .retry_add        (retry_add)
  );

  // --------------------------------------------------------------------------
  // Snoop path
  // --------------------------------------------------------------------------

  snoop_in u_snoop_in (
    .clk             (clk),
    .rst             (rst),
    .fence           (fence),
    .fab_snp_valid   (fab_snp_valid),
    .fab_snp_cmd     (fab_snp_cmd),
    .fab_snp_addr    (fab_snp_addr),
    .fab_snp_id      (fab_snp_id),
    .fab_snp_data    (fab_snp_data),
    .stamp           (stamp),
    .stamp_clear     (stamp_clear),
    .alloc_valid     (alloc_valid),
    .alloc_seq       (alloc_seq),
    .alloc_addr      (alloc_addr),
    .alloc_own       (alloc_own),
    .alloc_stamp     (alloc_stamp),
    .alloc_wait      (alloc_wait),
    .alloc_stage     (alloc_stage),
    .staged_valid    (staged_valid),
    .staged_word     (staged_word),
    .staged_pop      (staged_pop),
    .snpq_push       (snpq_push),
    .snpq_data       (snpq_data),
    .snpq_full       (snpq_full),
    .slot_release    (slot_release[WB_SLOTS-1:0]),
    .pin_snoop       (pin_snoop),
    .pin_line        (pin_line),
    .packet_valid    (packet_valid),
    .packet_write    (packet_write),
    .packet_register (packet_register),
    .packet_lane     (packet_lane),
    .packet_data     (packet_data),
    .packet_id       (packet_id),
    .inbound_add     (inbound_add)
  );

  snoop_result u_snoop_result (
    .clk             (clk),
    .rst             (rst),
    .fence           (fence),
    .peer_hold       (peer_hold),
    .credit_hold     (credit_hold),
    .alloc_valid     (alloc_valid),
    .alloc_seq       (alloc_seq),
    .alloc_addr      (alloc_addr),
    .alloc_own       (alloc_own),
    .alloc_stamp     (alloc_stamp),
    .alloc_wait      (alloc_wait),
    .alloc_stage     (alloc_stage),
    .staged_valid    (staged_valid),
    .staged_word     (staged_word),
    .staged_pop      (staged_pop),
    .resq_valid      (resq_valid),
    .resq_data       (resq_data),
    .resq_pop        (resq_pop),
    .queue_tail      (queue_tail),
    .queue_wait      (queue_wait),
    .queue_line      (queue_line),
    .cancel_valid    (cancel_valid),
    .cancel_slot     (cancel_slot),
    .job_valid       (job_valid),
    .job_slot        (job_slot),
    .job_forward     (job_forward),
    .job_seq         (job_seq),
    .forward_owed    (forward_owed),
    .snoop_start     (snoop_start),
    .snoop_start_seq (snoop_start_seq),
    .credit_wait     (credit_wait),
    .credit_wait_seq (credit_wait_seq),
    .hitm_busy       (hitm_busy),
    .fab_snr_valid   (fab_snr_valid),
    .fab_snr_hit     (fab_snr_hit),
    .fab_snr_hitm    (fab_snr_hitm),
    .fab_snp_credit  (fab_snp_credit)
  );

  cfg_decoder #(.REQ_QUEUE_DEPTH(REQ_QUEUE_DEPTH)) u_cfg_decoder (
    .clk               (clk),
    .rst               (rst),
    .agent             (agent),
    .packet_valid      (packet_valid),
    .packet_write      (packet_write),
    .packet_register   (packet_register),
    .packet_lane       (packet_lane),
    .packet_data       (packet_data),
    .packet_id         (packet_id),
    .ecc_single_add    (ecc_single_add),
    .ecc_double_add    (ecc_double_add),
    .protocol_add      (protocol_add),
    .retry_add         (retry_add),
    .inbound_add       (inbound_add),
    .burst             (burst),
    .fab_rsp_out_valid (fab_rsp_out_valid),
    .fab_rsp_out_id    (fab_rsp_out_id),
    .fab_rsp_out_code  (fab_rsp_out_code),
    .fab_rsp_out_data  (fab_rsp_out_data)
  );

  // --------------------------------------------------------------------------
  // Data paths
  // --------------------------------------------------------------------------

  fab_data_in u_fab_data_in (
    .clk            (clk),
    .rst            (rst),
    .fence          (fence),
    .flush          (flush),
    .fab_din_valid  (fab_din_valid),
    .fab_din_tag    (fab_din_tag),
    .fab_din_beat   (fab_din_beat),
    .fab_din_data   (fab_din_data),
    .fab_din_check  (fab_din_check),
    .tag_taken      (tag_taken),
    .tag_excl       (tag_excl),
    .tag_slot       (tag_slot),
    .beat_done      (beat_done),
    .beat_done_tag  (beat_done_tag),
    .rb_wen         (rb_wen),
    .rb_waddr       (rb_waddr),
    .rb_wdata       (rb_wdata),
    .line_done      (line_done),
    .line_slot      (line_slot),
    .line_excl      (line_excl),
    .line_error     (line_error),
    .ecc_single_add (ecc_single_add),
    .ecc_double_add (ecc_double_add)
  );

  fab_data_out u_fab_data_out (
    .clk               (clk),
    .rst               (rst),
    .fence             (fence),
    .flush             (flush),
    .lineq_valid       (lineq_valid),
    .lineq_data        (lineq_data),
    .lineq_pop         (lineq_pop),
    .writeback_job     (fab_req_valid & issued_writeback),
    .writeback_slot    (issued_slot),
    .writeback_tag     (fab_req_tag),
    .snoop_job         (job_valid),
    .snoop_slot        (job_slot),
    .snoop_forward     (job_forward),
    .snoop_seq         (job_seq),
    .forward_owed      (forward_owed),
    .snoop_start       (snoop_start),
    .snoop_start_seq   (snoop_start_seq),
    .credit_wait       (credit_wait),
    .credit_wait_seq   (credit_wait_seq),
    .slot_done         (slot_done),
    .slot_done_slot    (slot_done_slot),
    .cancel_bits       (cancel_bits),
    .line_ready        (line_ready),
    .writeback_pending (writeback_pending),
    .writeback_queued  (writeback_queued),
    .slot_release      (slot_release),
    .line_left         (line_left),
    .busy              (data_busy),
    .wb_ren            (wb_ren),
    .wb_raddr          (wb_raddr),
    .wb_rdata          (wb_rdata),
    .fab_dout_valid    (fab_dout_valid),
    .fab_dout_snoop    (fab_dout_snoop),
    .fab_dout_tag      (fab_dout_tag),
    .fab_dout_beat     (fab_dout_beat),
    .fab_dout_data     (fab_dout_data),
    .fab_dout_check    (fab_dout_check)
  );

endmodule
