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
  input  logic                xclear,
  input  logic                peer_clear,
  input  logic                peer_hold,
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

  // Crossing FIFO ends and entry storage
  input  logic                tagq_valid,
  input  logic [TAG_W-1:0]    tagq_data,
  output logic                tagq_pop,
  output logic [TAG_W-1:0]    entry_rd_tag,
  input  entry_t              entry_rd_data,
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
  input  logic                relq_valid,
  input  logic [TAG_W-1:0]    relq_data,
  output logic                relq_pop,
  output logic [PROBE_N-1:0]  probe_free_toggle,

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

  logic                fence;
  logic                flush;
  logic                other_busy;

  logic [3:0]          burst;
  logic [1:0]          agent;
  logic                grant;
  logic                want;
  logic                held;
  logic                issue;

  logic                retry_push;
  logic [TAG_W-1:0]    retry_tag;
  logic                writeback_answered;
  logic                cancel_valid;
  logic [TAG_W-1:0]    cancel_tag;
  logic                issued_writeback;
  logic [SLOT_W-1:0]   issued_slot;
  logic                drop_valid;
  logic [TAG_W-1:0]    drop_tag;

  logic                line_done;
  logic [TAG_W-1:0]    line_tag;
  logic                line_error;
  logic [31:0]         expect_data;
  logic [31:0]         stamp;
  logic [31:0]         stamp_clear;
  logic                release_valid;
  logic [TAG_W-1:0]    release_tag;
  logic                slot_done;
  logic [SLOT_W-1:0]   slot_done_slot;

  logic                alloc_valid;
  logic [SEQ_W-1:0]    alloc_seq;
  logic [ADDR_W-1:0]   alloc_addr;
  logic                alloc_own;
  logic [31:0]         alloc_stamp;
  logic                alloc_wait;
  logic                alloc_stage;
  logic                staged_valid;
  snoop_word_t         staged_word;
  logic                staged_pop;
  logic                pin_snoop;
  logic [39:0]         pin_line;
  logic [3:0]          queue_tail;
  logic [15:0]         queue_wait;
  logic [16*40-1:0]    queue_line;
  logic                job_valid;
  logic [SLOT_W-1:0]   job_slot;
  logic [SEQ_W-1:0]    job_seq;
  logic                hitm_busy;

  logic [31:0]         line_ready;
  logic [31:0]         writeback_pending;
  logic [31:0]         slot_release;
  logic                data_busy;

  logic                packet_valid;
  logic                packet_write;
  logic [6:0]          packet_register;
  logic [1:0]          packet_lane;
  logic [15:0]         packet_data;
  logic [7:0]          packet_id;
  logic                inbound_add;
  logic [2:0]          ecc_single_add;
  logic [2:0]          ecc_double_add;
  logic                protocol_add;
  logic                retry_add;

  assign other_busy = data_busy | hitm_busy;

  // --------------------------------------------------------------------------
  // Probe slot releases
  // --------------------------------------------------------------------------

  // A probe slot that carried a line is returned by flipping its own toggle,
  // not by a marker, because markers wait behind snoops that may themselves
  // wait for a probe slot. The toggles are cleared only for a core reset and
  // stay still while fenced, because a release of the old core session would
  // free a slot of the new one. A fabric reset leaves them as they are, so
  // the core side sees every release made before it.
  always_ff @(posedge clk) begin
    if (peer_clear) begin
      probe_free_toggle <= '0;
    end else if (!fence) begin
      probe_free_toggle <= probe_free_toggle ^ slot_release[31:WB_SLOTS];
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

  fab_request u_fab_request (
    .clk                (clk),
    .rst                (rst),
    .fence              (fence),
    .tagq_valid         (tagq_valid),
    .tagq_data          (tagq_data),
    .tagq_pop           (tagq_pop),
    .entry_rd_tag       (entry_rd_tag),
    .entry_rd_data      (entry_rd_data),
    .retry_push         (retry_push),
    .retry_tag          (retry_tag),
    .writeback_answered (writeback_answered),
    .cancel_valid       (cancel_valid),
    .cancel_tag         (cancel_tag),
    .pin_snoop          (pin_snoop),
    .pin_line           (pin_line),
    .alloc_valid        (alloc_valid),
    .queue_tail         (queue_tail),
    .queue_wait         (queue_wait),
    .queue_line         (queue_line),
    .line_ready         (line_ready),
    .writeback_pending  (writeback_pending),
    .grant              (grant),
    .agent              (agent),
    .want               (want),
    .held               (held),
    .issue              (issue),
    .fab_req_valid      (fab_req_valid),
    .fab_req_cmd        (fab_req_cmd),
    .fab_req_addr       (fab_req_addr),
    .fab_req_tag        (fab_req_tag),
    .fab_req_agent      (fab_req_agent),
    .fab_req_attr       (fab_req_attr),
    .issued_writeback   (issued_writeback),
    .issued_slot        (issued_slot),
    .drop_valid         (drop_valid),
    .drop_tag           (drop_tag)
  );

  fab_response u_fab_response (
    .clk                (clk),
    .rst                (rst),
    .xclear             (xclear),
    .peer_hold          (peer_hold),
    .other_busy         (other_busy),
    .fence              (fence),
    .flush              (flush),
    .drain              (drain),
    .fab_rsp_in_valid   (fab_rsp_in_valid),
    .fab_rsp_in_code    (fab_rsp_in_code),
    .fab_rsp_in_tag     (fab_rsp_in_tag),
    .fab_rsp_in_excl    (fab_rsp_in_excl),
    .issue_valid        (fab_req_valid),
    .issue_tag          (fab_req_tag),
    .issue_writeback    (issued_writeback),
    .issue_slot         (issued_slot),
    .line_done          (line_done),
    .line_tag           (line_tag),
    .line_error         (line_error),
    .expect_data        (expect_data),
    .stamp_clear        (stamp_clear),
    .stamp              (stamp),
    .fillq_push         (fillq_push),
    .fillq_data         (fillq_data),
    .fillq_full         (fillq_full),
    .retry_push         (retry_push),
    .retry_tag          (retry_tag),
    .writeback_answered (writeback_answered),
    .release_valid      (release_valid),
    .release_tag        (release_tag),
    .slot_done          (slot_done),
    .slot_done_slot     (slot_done_slot),
    .protocol_add       (protocol_add),
    .retry_add          (retry_add)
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
    .relq_valid      (relq_valid),
    .relq_data       (relq_data),
    .relq_pop        (relq_pop),
    .release_valid   (release_valid),
    .release_tag     (release_tag),
    .drop_valid      (drop_valid),
    .drop_tag        (drop_tag),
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
    .clk            (clk),
    .rst            (rst),
    .fence          (fence),
    .alloc_valid    (alloc_valid),
    .alloc_seq      (alloc_seq),
    .alloc_addr     (alloc_addr),
    .alloc_own      (alloc_own),
    .alloc_stamp    (alloc_stamp),
    .alloc_wait     (alloc_wait),
    .alloc_stage    (alloc_stage),
    .staged_valid   (staged_valid),
    .staged_word    (staged_word),
    .staged_pop     (staged_pop),
    .resq_valid     (resq_valid),
    .resq_data      (resq_data),
    .resq_pop       (resq_pop),
    .queue_tail     (queue_tail),
    .queue_wait     (queue_wait),
    .queue_line     (queue_line),
    .cancel_valid   (cancel_valid),
    .cancel_tag     (cancel_tag),
    .job_valid      (job_valid),
    .job_slot       (job_slot),
    .job_seq        (job_seq),
    .hitm_busy      (hitm_busy),
    .fab_snr_valid  (fab_snr_valid),
    .fab_snr_hit    (fab_snr_hit),
    .fab_snr_hitm   (fab_snr_hitm),
    .fab_snp_credit (fab_snp_credit)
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
    .expect_data    (expect_data),
    .rb_wen         (rb_wen),
    .rb_waddr       (rb_waddr),
    .rb_wdata       (rb_wdata),
    .line_done      (line_done),
    .line_tag       (line_tag),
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
    .snoop_seq         (job_seq),
    .slot_done         (slot_done),
    .slot_done_slot    (slot_done_slot),
    .line_ready        (line_ready),
    .writeback_pending (writeback_pending),
    .slot_release      (slot_release),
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
