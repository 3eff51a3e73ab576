// ----------------------------------------------------------------------------
// core_side.sv
// Core-domain half of the interface unit
// ----------------------------------------------------------------------------

module core_side
  import kamacite_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 xclear,
  input  logic                 peer_clear,
  output logic                 fill_wait,
  input  logic                 own_clear,
  input  logic                 peer_hold,
  output logic                 drain,
  output logic                 credit_hold,

  // Core request
  input  logic                 core_req_valid,
  output logic                 core_req_ready,
  output logic                 core_req_wb_ready,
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
  output logic [PROBE_W-1:0]   core_prb_id,
  input  logic                 core_prs_valid,
  output logic                 core_prs_ready,
  input  logic [1:0]           core_prs_result,
  input  logic [PROBE_W-1:0]   core_prs_id,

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
  output logic                 reqq_push,
  output request_word_t        reqq_data,
  input  logic                 reqq_full,
  input  logic [3:0]           reqq_used,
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
  input  logic [PROBE_N-1:0]   probe_free_sync,
  input  logic [WB_SLOTS-1:0]  write_free_sync,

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
  logic table_busy;
  logic probe_busy;

  assign flush = xclear || peer_hold || drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= 1'b0;
    end else begin
      drain <= flush && (port_busy || table_busy || probe_busy);
    end
  end

  // Fills already in the fill FIFO when the fabric side goes down are
  // delivered before the FIFO is cleared, since the line of a read for
  // ownership may be the only current copy. The last word was pushed no
  // later than the edge at which the fabric side raised its request, so one
  // core clock after the request has been seen, and one more for a
  // synchroniser that resolves late, the FIFO shows every word. The
  // acknowledge and the clear of the FIFO's read end wait until it is empty,
  // and reads are completed with an error only after that.
  logic [1:0] fill_age;
  logic       fill_drained;

  always_ff @(posedge clk) begin
    if (rst || !flush) begin
      fill_age     <= '0;
      fill_drained <= 1'b0;
    end else if (peer_clear) begin
      if (fill_age != 2'd2) begin
        fill_age <= fill_age + 2'd1;
      end else if (!fillq_valid) begin
        fill_drained <= 1'b1;
      end
    end
  end

  assign fill_wait = peer_clear && !rst && !fill_drained;

  // A toggle flipped before the fabric side went down can reach this side a
  // clock after the hold that reports the reset, so the flush decides which
  // lines the fabric side never read only three clocks after it starts.
  logic [1:0] flush_age;
  logic       settled;
  logic       pinned_any;

  assign settled = flush && (flush_age == 2'd3);

  always_ff @(posedge clk) begin
    if (rst || !flush) begin
      flush_age <= '0;
    end else if (flush_age != 2'd3) begin
      flush_age <= flush_age + 2'd1;
    end
  end

  // After the flush, lines kept over a fabric reset may still wait for a
  // write slot to name them, in their probe slot's rows or on the copy
  // list. They are seen by no compare, so the readies and the inbound
  // credits stay closed until every one has a write slot.
  logic keep_wait;
  logic keep_hold;
  logic pin_waiting;
  logic copy_kept_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      keep_wait <= 1'b0;
    end else begin
      keep_wait <= (settled || keep_wait) && (pin_waiting || copy_kept_pending);
    end
  end

  // No inbound credit is returned while a line is pinned in a probe slot,
  // since its slot is held until the line has been written back, nor until
  // every kept request word is in the request FIFO, so that no snoop cancels
  // a kept writeback that the fabric side has not yet seen
  always_ff @(posedge clk) begin
    credit_hold <= rst || flush || pinned_any || keep_wait || keep_hold;
  end

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  logic                              req_valid;
  logic [1:0]                        req_cmd;
  logic [ADDR_W-1:0]                 req_addr;
  logic [7:0]                        req_attr;
  logic [1:0]                        req_core;
  logic [4:0]                        req_id;
  logic                              req_read_live;
  logic                              req_write_live;
  logic [SLOT_W-1:0]                 req_read_slot;
  logic [SLOT_W-1:0]                 req_write_slot;
  logic                              req_wb;
  logic [LINE_W-1:0]                 req_line;
  logic                              req_cancel;
  logic [SLOT_W-1:0]                 read_next;
  logic [SLOT_W-1:0]                 write_next;
  logic                              read_ok;
  logic                              write_ok;

  logic [READ_SLOTS-1:0][LINE_W-1:0] read_line;
  logic [READ_SLOTS-1:0]             read_compare;
  logic [READ_SLOTS-1:0]             read_ordered;
  logic [READ_SLOTS-1:0]             read_forwardable;
  logic [WB_SLOTS-1:0][LINE_W-1:0]   write_line;
  logic [WB_SLOTS-1:0]               write_compare;
  logic [READ_SLOTS-1:0]             hit_read;
  logic [WB_SLOTS-1:0]               hit_wb;

  logic [SEQ_W-1:0]                  snoop_seq;
  logic                              snoop_own;
  logic [ADDR_W-1:0]                 snoop_addr;
  logic                              can_take;
  logic                              take;
  logic [PROBE_W-1:0]                take_probe;
  logic                              marker_take;
  logic [READ_SLOTS-1:0]             marker_ordered;
  logic [WB_SLOTS-1:0]               marker_released;
  logic                              late_enable;
  logic                              late_hit;
  logic                              outcome_valid;
  logic                              out_read_hit;
  logic                              out_forward;
  logic [SLOT_W-1:0]                 out_read_slot;
  logic                              out_wb_hit;
  logic [SLOT_W-1:0]                 out_wb_slot;
  logic [PROBE_N-1:0]                probe_free_seen;
  logic [PROBE_N-1:0]                probe_free;

  logic                              probe_show;
  logic                              probe_taken;
  logic                              prs_valid;
  logic [1:0]                        prs_result;
  logic [PROBE_W-1:0]                prs_id;
  logic                              announce_valid;
  logic [SLOT_W-1:0]                 announce_slot;

  logic [SLOT_W-1:0]                 dl_slot;
  logic                              dl_start;
  logic                              dl_done;
  logic                              dl_ordered;
  logic                              dl_error;
  logic [1:0]                        dl_core;
  logic [4:0]                        dl_id;
  logic                              dl_cap_shared;
  logic                              dl_cap_invalid;
  logic                              error_valid;
  logic [SLOT_W-1:0]                 error_slot;

  logic                              copy_ready;
  logic [SLOT_W-1:0]                 copy_read_slot;
  logic [SLOT_W-1:0]                 copy_write_slot;
  logic                              copy_error;
  logic                              copy_start;
  logic                              copy_done;
  logic [SLOT_W-1:0]                 copy_done_slot;
  logic [SLOT_W-1:0]                 copy_done_wslot;

  logic                              rd_load;
  logic                              rd_beat;
  logic [1:0]                        rd_state;
  logic                              rd_error;

  logic                              wd_block;
  logic                              wd_valid;
  logic                              wd_kind;
  logic                              wd_beat;
  logic [DATA_W-1:0]                 wd_data;
  logic                              wb_line_done;
  logic [SLOT_W-1:0]                 wb_line_slot;
  logic [5:0]                        wb_owed;
  logic [WB_SLOTS-1:0]               write_kept;

  logic                              keep_ok;
  logic [SLOT_W-1:0]                 keep_next;
  logic                              keep_take;
  logic [LINE_W-1:0]                 keep_line;
  logic                              keep_ready_want;
  logic [SLOT_W-1:0]                 keep_ready_slot;
  logic                              keep_ready_grant;
  logic [WB_SLOTS-1:0]               write_release;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  core_port u_core_port (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),

    .core_req_valid  (core_req_valid),
    .core_req_ready  (core_req_ready),
    .core_req_wb_ready (core_req_wb_ready),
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

    .req_valid       (req_valid),
    .req_cmd         (req_cmd),
    .req_addr        (req_addr),
    .req_attr        (req_attr),
    .req_core        (req_core),
    .req_id          (req_id),
    .req_read_live   (req_read_live),
    .req_write_live  (req_write_live),
    .req_read_slot   (req_read_slot),
    .req_write_slot  (req_write_slot),
    .req_wb          (req_wb),
    .req_line        (req_line),
    .read_next       (read_next),
    .write_next      (write_next),
    .read_ok         (read_ok),
    .write_ok        (write_ok),
    .reqq_used       (reqq_used),
    .keep_hold       (keep_hold || keep_wait),
    .wb_owed         (wb_owed),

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
  // Slot records
  // --------------------------------------------------------------------------

  // The probe pin register is loaded at every take, so its command serves as
  // the compare's registered ownership
  slot_table u_slot_table (
    .clk              (clk),
    .rst              (rst),
    .flush            (flush),
    .settled          (settled),
    .keep_wait        (keep_wait),

    .read_ready       (core_req_ready),
    .write_ready      (core_req_wb_ready),
    .read_next        (read_next),
    .write_next       (write_next),
    .read_ok          (read_ok),
    .write_ok         (write_ok),

    .req_valid        (req_valid),
    .req_cmd          (req_cmd),
    .req_addr         (req_addr),
    .req_attr         (req_attr),
    .req_core         (req_core),
    .req_id           (req_id),
    .req_read_live    (req_read_live),
    .req_write_live   (req_write_live),
    .req_read_slot    (req_read_slot),
    .req_write_slot   (req_write_slot),
    .req_cancel       (req_cancel),

    .reqq_push        (reqq_push),
    .reqq_data        (reqq_data),
    .reqq_full        (reqq_full),

    .read_line        (read_line),
    .read_compare     (read_compare),
    .read_ordered     (read_ordered),
    .read_forwardable (read_forwardable),
    .write_line       (write_line),
    .write_compare    (write_compare),

    .hit_own          (core_prb_cmd),
    .hit_read         (hit_read),
    .hit_wb           (hit_wb),
    .hit_forward      (out_forward),

    .marker_take      (marker_take),
    .marker_ordered   (marker_ordered),
    .marker_released  (marker_released),

    .announce_valid   (announce_valid),
    .announce_slot    (announce_slot),

    .dl_slot          (dl_slot),
    .dl_start         (dl_start),
    .dl_done          (dl_done),
    .dl_ordered       (dl_ordered),
    .dl_error         (dl_error),
    .dl_core          (dl_core),
    .dl_id            (dl_id),
    .dl_cap_shared    (dl_cap_shared),
    .dl_cap_invalid   (dl_cap_invalid),
    .error_valid      (error_valid),
    .error_slot       (error_slot),

    .copy_ready       (copy_ready),
    .copy_read_slot   (copy_read_slot),
    .copy_write_slot  (copy_write_slot),
    .copy_error       (copy_error),
    .copy_start       (copy_start),
    .copy_done        (copy_done),
    .copy_done_slot   (copy_done_slot),
    .copy_done_wslot  (copy_done_wslot),

    .wb_line_done     (wb_line_done),
    .wb_line_slot     (wb_line_slot),

    .keep_ok          (keep_ok),
    .keep_next        (keep_next),
    .keep_take        (keep_take),
    .keep_line        (keep_line),
    .keep_hold        (keep_hold),
    .keep_ready_want  (keep_ready_want),
    .keep_ready_slot  (keep_ready_slot),
    .keep_ready_grant (keep_ready_grant),
    .write_release    (write_release),
    .write_kept       (write_kept),
    .copy_kept_pending (copy_kept_pending),
    .write_free_sync  (write_free_sync),

    .busy             (table_busy)
  );

  // --------------------------------------------------------------------------
  // Snoop compare
  // --------------------------------------------------------------------------

  snoop_compare u_snoop_compare (
    .clk              (clk),
    .rst              (rst),
    .xclear           (xclear),
    .flush            (flush),

    .snpq_valid       (snpq_valid),
    .snpq_data        (snpq_data),
    .snpq_pop         (snpq_pop),
    .snoop_seq        (snoop_seq),
    .snoop_own        (snoop_own),
    .snoop_addr       (snoop_addr),
    .can_take         (can_take),
    .take             (take),

    .marker_take      (marker_take),
    .marker_ordered   (marker_ordered),
    .marker_released  (marker_released),

    .read_line        (read_line),
    .read_compare     (read_compare),
    .read_ordered     (read_ordered),
    .read_forwardable (read_forwardable),
    .write_line       (write_line),
    .write_compare    (write_compare),
    .hit_read         (hit_read),
    .hit_wb           (hit_wb),

    .req_wb           (req_wb),
    .req_line         (req_line),
    .req_write_slot   (req_write_slot),
    .req_cancel       (req_cancel),

    .late_enable      (late_enable),
    .probe_line       (core_prb_addr[ADDR_W-1:6]),
    .late_hit         (late_hit),

    .outcome_valid    (outcome_valid),
    .out_read_hit     (out_read_hit),
    .out_forward      (out_forward),
    .out_read_slot    (out_read_slot),
    .out_wb_hit       (out_wb_hit),
    .out_wb_slot      (out_wb_slot)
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
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .settled         (settled),
    .keep_wait       (keep_wait),
    .fill_drained    (fill_drained),

    .take            (take),
    .take_own        (snoop_own),
    .take_seq        (snoop_seq),
    .take_line       (snoop_addr[ADDR_W-1:6]),
    .outcome_valid   (outcome_valid),
    .out_read_hit    (out_read_hit),
    .out_forward     (out_forward),
    .out_read_slot   (out_read_slot),
    .out_wb_hit      (out_wb_hit),
    .out_wb_slot     (out_wb_slot),
    .late_hit        (late_hit),
    .req_write_slot  (req_write_slot),
    .can_take        (can_take),
    .take_probe      (take_probe),
    .late_enable     (late_enable),
    .probe_free      (probe_free),

    .probe_valid     (core_prb_valid),
    .probe_taken     (probe_taken),
    .probe_id        (core_prb_id),
    .probe_show      (probe_show),

    .prs_valid       (prs_valid),
    .prs_result      (prs_result),
    .prs_id          (prs_id),

    .resq_push       (resq_push),
    .resq_data       (resq_data),
    .resq_full       (resq_full),
    .announce_valid  (announce_valid),
    .announce_slot   (announce_slot),

    .wd_valid        (wd_valid),
    .wd_kind         (wd_kind),
    .wd_beat         (wd_beat),
    .wd_data         (wd_data),
    .req_wb          (req_wb),
    .wd_block        (wd_block),
    .wb_line_done    (wb_line_done),
    .wb_line_slot    (wb_line_slot),
    .wb_owed         (wb_owed),
    .wb_wen          (wb_wen),
    .wb_waddr        (wb_waddr),
    .wb_wdata        (wb_wdata),
    .lineq_push      (lineq_push),
    .lineq_data      (lineq_data),
    .lineq_full      (lineq_full),

    .keep_ok          (keep_ok),
    .keep_next        (keep_next),
    .keep_take        (keep_take),
    .keep_line        (keep_line),
    .keep_ready_want  (keep_ready_want),
    .keep_ready_slot  (keep_ready_slot),
    .keep_ready_grant (keep_ready_grant),
    .write_release    (write_release),
    .write_kept       (write_kept),
    .pinned_any       (pinned_any),
    .pin_waiting      (pin_waiting),

    .fillq_valid     (fillq_valid),
    .fillq_data      (fillq_data),
    .fillq_pop       (fillq_pop),
    .rb_ren          (rb_ren),
    .rb_raddr        (rb_raddr),
    .rb_rdata        (rb_rdata),
    .dl_slot         (dl_slot),
    .dl_start        (dl_start),
    .dl_done         (dl_done),
    .dl_ordered      (dl_ordered),
    .dl_error        (dl_error),
    .dl_cap_shared   (dl_cap_shared),
    .dl_cap_invalid  (dl_cap_invalid),
    .error_valid     (error_valid),
    .error_slot      (error_slot),

    .copy_ready      (copy_ready),
    .copy_read_slot  (copy_read_slot),
    .copy_write_slot (copy_write_slot),
    .copy_error      (copy_error),
    .copy_start      (copy_start),
    .copy_done       (copy_done),
    .copy_done_slot  (copy_done_slot),
    .copy_done_wslot (copy_done_wslot),

    .rd_load         (rd_load),
    .rd_beat         (rd_beat),
    .rd_state        (rd_state),
    .rd_error        (rd_error),

    .busy            (probe_busy)
  );

endmodule
