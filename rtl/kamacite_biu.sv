// ----------------------------------------------------------------------------
// kamacite_biu.sv
// Coherent system-bus interface unit, top level
// ----------------------------------------------------------------------------

module kamacite_biu
  import kamacite_pkg::*;
#(
  parameter int REQ_QUEUE_DEPTH = 24
) (
  // Clocks, resets and test
  input  logic                 core_clk,
  input  logic                 fab_clk,
  input  logic                 scan_clk,
  input  logic                 core_rst_n,
  input  logic                 fab_rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out,

  // Fabric arbitration
  input  logic [1:0]           fab_arb_id,
  input  logic [3:0]           fab_arb_req_in,
  input  logic                 fab_arb_pri_in,
  output logic                 fab_arb_req_out,

  // Fabric request out
  output logic                 fab_req_valid,
  output logic [2:0]           fab_req_cmd,
  output logic [ADDR_W-1:0]    fab_req_addr,
  output logic [TAG_W-1:0]     fab_req_tag,
  output logic [1:0]           fab_req_agent,
  output logic [7:0]           fab_req_attr,

  // Fabric inbound request
  input  logic                 fab_snp_valid,
  input  logic [2:0]           fab_snp_cmd,
  input  logic [ADDR_W-1:0]    fab_snp_addr,
  input  logic [7:0]           fab_snp_id,
  input  logic [15:0]          fab_snp_data,
  output logic                 fab_snp_credit,

  // Fabric snoop result
  output logic                 fab_snr_valid,
  output logic                 fab_snr_hit,
  output logic                 fab_snr_hitm,

  // Fabric response in
  input  logic                 fab_rsp_in_valid,
  input  logic [2:0]           fab_rsp_in_code,
  input  logic [TAG_W-1:0]     fab_rsp_in_tag,
  input  logic                 fab_rsp_in_excl,

  // Fabric response out
  output logic                 fab_rsp_out_valid,
  output logic [7:0]           fab_rsp_out_id,
  output logic [2:0]           fab_rsp_out_code,
  output logic [63:0]          fab_rsp_out_data,

  // Fabric data in
  input  logic                 fab_din_valid,
  input  logic [TAG_W-1:0]     fab_din_tag,
  input  logic                 fab_din_beat,
  input  logic [DATA_W-1:0]    fab_din_data,
  input  logic [CHECK_W-1:0]   fab_din_check,

  // Fabric data out
  output logic                 fab_dout_valid,
  output logic                 fab_dout_snoop,
  output logic [TAG_W-1:0]     fab_dout_tag,
  output logic                 fab_dout_beat,
  output logic [DATA_W-1:0]    fab_dout_data,
  output logic [CHECK_W-1:0]   fab_dout_check,

  // Core request
  input  logic                 core_req_valid,
  output logic                 core_req_ready,
  output logic                 core_req_wb_ready,
  input  logic [1:0]           core_req_cmd,
  input  logic [ADDR_W-1:0]    core_req_addr,
  input  logic [7:0]           core_req_attr,
  input  logic [1:0]           core_req_core,
  input  logic [4:0]           core_req_id,

  // Core probe
  output logic                 core_prb_valid,
  input  logic                 core_prb_ready,
  output logic                 core_prb_cmd,
  output logic [ADDR_W-1:0]    core_prb_addr,
  output logic [PROBE_W-1:0]   core_prb_id,

  // Core probe response
  input  logic                 core_prs_valid,
  output logic                 core_prs_ready,
  input  logic [1:0]           core_prs_result,
  input  logic [PROBE_W-1:0]   core_prs_id,

  // Core read data
  output logic                 core_rd_valid,
  output logic                 core_rd_beat,
  output logic [1:0]           core_rd_core,
  output logic [4:0]           core_rd_id,
  output logic [1:0]           core_rd_state,
  output logic                 core_rd_error,
  output logic [DATA_W-1:0]    core_rd_data,

  // Core write data
  input  logic                 core_wd_valid,
  output logic                 core_wd_ready,
  input  logic                 core_wd_kind,
  input  logic                 core_wd_beat,
  input  logic [DATA_W-1:0]    core_wd_data
);

  // --------------------------------------------------------------------------
  // Clock control
  // --------------------------------------------------------------------------

  logic core_gclk;
  logic fab_gclk;
  logic occ_core_ctl_so;
  logic occ_fab_ctl_so;

  occ u_occ_core (
    .pll_clk   (core_clk),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ctl_si    (scan_in[0]),
    .ctl_so    (occ_core_ctl_so),
    .clk_out   (core_gclk)
  );

  occ u_occ_fab (
    .pll_clk   (fab_clk),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ctl_si    (scan_in[15]),
    .ctl_so    (occ_fab_ctl_so),
    .clk_out   (fab_gclk)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_sync;
  logic fab_rst_sync;
  logic core_active;
  logic core_request;
  logic core_acknowledge;
  logic core_clear;
  logic core_own_clear;
  logic core_peer_clear;
  logic core_hold;
  logic core_peer_hold;
  logic core_drain;
  logic fab_active;
  logic fab_request;
  logic fab_acknowledge;
  logic fab_clear;
  logic fab_own_clear;
  logic fab_peer_clear;
  logic fab_hold;
  logic fab_peer_hold;
  logic fab_drain;
  logic core_fill_wait;

  reset_sync u_core_reset_sync (
    .clk      (core_gclk),
    .rst_n_in (core_rst_n),
    .rst_out  (core_rst_sync)
  );

  reset_sync u_fab_reset_sync (
    .clk      (fab_gclk),
    .rst_n_in (fab_rst_n),
    .rst_out  (fab_rst_sync)
  );

  crossing_reset u_core_crossing_reset (
    .clk                 (core_gclk),
    .rst_sync            (core_rst_sync),
    .drain               (core_drain),
    .peer_request_in     (fab_request),
    .peer_acknowledge_in (fab_acknowledge),
    .peer_hold_in        (fab_hold),
    .peer_wait           (core_fill_wait),
    .active              (core_active),
    .request             (core_request),
    .acknowledge         (core_acknowledge),
    .clear               (core_clear),
    .own_clear           (core_own_clear),
    .peer_clear          (core_peer_clear),
    .hold                (core_hold),
    .peer_hold           (core_peer_hold)
  );

  crossing_reset u_fab_crossing_reset (
    .clk                 (fab_gclk),
    .rst_sync            (fab_rst_sync),
    .drain               (fab_drain),
    .peer_request_in     (core_request),
    .peer_acknowledge_in (core_acknowledge),
    .peer_hold_in        (core_hold),
    .peer_wait           (1'b0),
    .active              (fab_active),
    .request             (fab_request),
    .acknowledge         (fab_acknowledge),
    .clear               (fab_clear),
    .own_clear           (fab_own_clear),
    .peer_clear          (fab_peer_clear),
    .hold                (fab_hold),
    .peer_hold           (fab_peer_hold)
  );

  // --------------------------------------------------------------------------
  // Crossing FIFOs
  // --------------------------------------------------------------------------

  logic                reqq_push;
  request_word_t       reqq_wdata;
  logic                reqq_full;
  logic [3:0]          reqq_used;
  logic                reqq_valid;
  request_word_t       reqq_rdata;
  logic                reqq_pop;

  logic                fillq_push;
  fill_word_t          fillq_wdata;
  logic                fillq_full;
  logic                fillq_valid;
  fill_word_t          fillq_rdata;
  logic                fillq_pop;

  logic                snpq_push;
  snoop_word_t         snpq_wdata;
  logic                snpq_full;
  logic                snpq_valid;
  snoop_word_t         snpq_rdata;
  logic                snpq_pop;

  logic                resq_push;
  result_word_t        resq_wdata;
  logic                resq_full;
  logic                resq_valid;
  result_word_t        resq_rdata;
  logic                resq_pop;

  logic                lineq_push;
  line_word_t          lineq_wdata;
  logic                lineq_full;
  logic                lineq_valid;
  line_word_t          lineq_rdata;
  logic                lineq_pop;

  // Fill levels that only the request FIFO's writer needs
  // verilator lint_off UNUSEDSIGNAL
  logic [5:0]          fillq_used;
  logic [5:0]          snpq_used;
  logic [4:0]          resq_used;
  logic [5:0]          lineq_used;
  // verilator lint_on UNUSEDSIGNAL

  async_fifo #(.WIDTH($bits(request_word_t)), .DEPTH(8)) u_request_fifo (
    .wr_clk   (core_gclk),
    .wr_clear (core_clear),
    .wr_push  (reqq_push),
    .wr_data  (reqq_wdata),
    .wr_full  (reqq_full),
    .wr_used  (reqq_used),
    .rd_clk   (fab_gclk),
    .rd_clear (fab_clear),
    .rd_pop   (reqq_pop),
    .rd_valid (reqq_valid),
    .rd_data  (reqq_rdata)
  );

  async_fifo #(.WIDTH($bits(fill_word_t)), .DEPTH(32)) u_fill_fifo (
    .wr_clk   (fab_gclk),
    .wr_clear (fab_clear),
    .wr_push  (fillq_push),
    .wr_data  (fillq_wdata),
    .wr_full  (fillq_full),
    .wr_used  (fillq_used),
    .rd_clk   (core_gclk),
    .rd_clear (core_clear && !core_fill_wait),
    .rd_pop   (fillq_pop),
    .rd_valid (fillq_valid),
    .rd_data  (fillq_rdata)
  );

  async_fifo #(.WIDTH($bits(snoop_word_t)), .DEPTH(32)) u_snoop_fifo (
    .wr_clk   (fab_gclk),
    .wr_clear (fab_clear),
    .wr_push  (snpq_push),
    .wr_data  (snpq_wdata),
    .wr_full  (snpq_full),
    .wr_used  (snpq_used),
    .rd_clk   (core_gclk),
    .rd_clear (core_clear),
    .rd_pop   (snpq_pop),
    .rd_valid (snpq_valid),
    .rd_data  (snpq_rdata)
  );

  async_fifo #(.WIDTH($bits(result_word_t)), .DEPTH(16)) u_result_fifo (
    .wr_clk   (core_gclk),
    .wr_clear (core_clear),
    .wr_push  (resq_push),
    .wr_data  (resq_wdata),
    .wr_full  (resq_full),
    .wr_used  (resq_used),
    .rd_clk   (fab_gclk),
    .rd_clear (fab_clear),
    .rd_pop   (resq_pop),
    .rd_valid (resq_valid),
    .rd_data  (resq_rdata)
  );

  async_fifo #(.WIDTH($bits(line_word_t)), .DEPTH(32)) u_line_fifo (
    .wr_clk   (core_gclk),
    .wr_clear (core_clear),
    .wr_push  (lineq_push),
    .wr_data  (lineq_wdata),
    .wr_full  (lineq_full),
    .wr_used  (lineq_used),
    .rd_clk   (fab_gclk),
    .rd_clear (fab_clear),
    .rd_pop   (lineq_pop),
    .rd_valid (lineq_valid),
    .rd_data  (lineq_rdata)
  );

  // Probe slot releases, one toggle per slot. Both ends are cleared only in
  // a core reset, so that every release made before a fabric reset still
  // reaches the core side.
  logic [PROBE_N-1:0] probe_free_toggle;
  logic [PROBE_N-1:0] probe_free_sync;

  sync_2ff #(.WIDTH(PROBE_N)) u_probe_free_sync (
    .clk   (core_gclk),
    .clear (core_own_clear),
    .d     (probe_free_toggle),
    .q     (probe_free_sync)
  );

  logic [WB_SLOTS-1:0] write_free_toggle;
  logic [WB_SLOTS-1:0] write_free_sync;

  sync_2ff #(.WIDTH(WB_SLOTS)) u_write_free_sync (
    .clk   (core_gclk),
    .clear (core_own_clear),
    .d     (write_free_toggle),
    .q     (write_free_sync)
  );

  // Credits wait for the lines that the core side pinned over a fabric reset
  logic core_credit_hold;
  logic fab_credit_hold;

  sync_2ff u_credit_hold_sync (
    .clk   (fab_gclk),
    .clear (1'b0),
    .d     (core_credit_hold),
    .q     (fab_credit_hold)
  );

  // --------------------------------------------------------------------------
  // Line buffers
  // --------------------------------------------------------------------------

  logic                rb_wen;
  logic [ROW_W-1:0]    rb_waddr;
  logic [DATA_W-1:0]   rb_wdata;
  logic                rb_ren;
  logic [ROW_W-1:0]    rb_raddr;
  logic [DATA_W-1:0]   rb_rdata;

  logic                wb_wen;
  logic [ROW_W-1:0]    wb_waddr;
  logic [DATA_W-1:0]   wb_wdata;
  logic                wb_ren;
  logic [ROW_W-1:0]    wb_raddr;
  logic [DATA_W-1:0]   wb_rdata;

  // Read buffer: written by the fabric, read by the cores
  line_buffer u_read_buffer (
    .wclk  (fab_gclk),
    .wen   (rb_wen),
    .waddr (rb_waddr),
    .wdata (rb_wdata),
    .rclk  (core_gclk),
    .ren   (rb_ren),
    .raddr (rb_raddr),
    .rdata (rb_rdata)
  );

  // Write buffer: written by the cores, read by the fabric
  line_buffer u_write_buffer (
    .wclk  (core_gclk),
    .wen   (wb_wen),
    .waddr (wb_waddr),
    .wdata (wb_wdata),
    .rclk  (fab_gclk),
    .ren   (wb_ren),
    .raddr (wb_raddr),
    .rdata (wb_rdata)
  );

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  core_side u_core_side (
    .clk             (core_gclk),
    .rst             (core_active),
    .xclear          (core_clear),
    .peer_clear      (core_peer_clear),
    .fill_wait       (core_fill_wait),
    .own_clear       (core_own_clear),
    .peer_hold       (core_peer_hold),
    .drain           (core_drain),
    .credit_hold     (core_credit_hold),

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

    .reqq_push       (reqq_push),
    .reqq_data       (reqq_wdata),
    .reqq_full       (reqq_full),
    .reqq_used       (reqq_used),
    .fillq_valid     (fillq_valid),
    .fillq_data      (fillq_rdata),
    .fillq_pop       (fillq_pop),
    .snpq_valid      (snpq_valid),
    .snpq_data       (snpq_rdata),
    .snpq_pop        (snpq_pop),
    .resq_push       (resq_push),
    .resq_data       (resq_wdata),
    .resq_full       (resq_full),
    .lineq_push      (lineq_push),
    .lineq_data      (lineq_wdata),
    .lineq_full      (lineq_full),
    .probe_free_sync (probe_free_sync),
    .write_free_sync (write_free_sync),

    .rb_ren          (rb_ren),
    .rb_raddr        (rb_raddr),
    .rb_rdata        (rb_rdata),
    .wb_wen          (wb_wen),
    .wb_waddr        (wb_waddr),
    .wb_wdata        (wb_wdata)
  );

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------

  fab_side #(.REQ_QUEUE_DEPTH(REQ_QUEUE_DEPTH)) u_fab_side (
    .clk               (fab_gclk),
    .rst               (fab_active),
    .rst_sync          (fab_rst_sync),
    .xclear            (fab_clear),
    .peer_clear        (fab_peer_clear),
    .peer_hold         (fab_peer_hold),
    .credit_hold       (fab_credit_hold),
    .drain             (fab_drain),

    .fab_arb_id        (fab_arb_id),
    .fab_arb_req_in    (fab_arb_req_in),
    .fab_arb_pri_in    (fab_arb_pri_in),
    .fab_arb_req_out   (fab_arb_req_out),
    .fab_req_valid     (fab_req_valid),
    .fab_req_cmd       (fab_req_cmd),
    .fab_req_addr      (fab_req_addr),
    .fab_req_tag       (fab_req_tag),
    .fab_req_agent     (fab_req_agent),
    .fab_req_attr      (fab_req_attr),
    .fab_snp_valid     (fab_snp_valid),
    .fab_snp_cmd       (fab_snp_cmd),
    .fab_snp_addr      (fab_snp_addr),
    .fab_snp_id        (fab_snp_id),
    .fab_snp_data      (fab_snp_data),
    .fab_snp_credit    (fab_snp_credit),
    .fab_snr_valid     (fab_snr_valid),
    .fab_snr_hit       (fab_snr_hit),
    .fab_snr_hitm      (fab_snr_hitm),
    .fab_rsp_in_valid  (fab_rsp_in_valid),
    .fab_rsp_in_code   (fab_rsp_in_code),
    .fab_rsp_in_tag    (fab_rsp_in_tag),
    .fab_rsp_in_excl   (fab_rsp_in_excl),
    .fab_rsp_out_valid (fab_rsp_out_valid),
    .fab_rsp_out_id    (fab_rsp_out_id),
    .fab_rsp_out_code  (fab_rsp_out_code),
    .fab_rsp_out_data  (fab_rsp_out_data),
    .fab_din_valid     (fab_din_valid),
    .fab_din_tag       (fab_din_tag),
    .fab_din_beat      (fab_din_beat),
    .fab_din_data      (fab_din_data),
    .fab_din_check     (fab_din_check),
    .fab_dout_valid    (fab_dout_valid),
    .fab_dout_snoop    (fab_dout_snoop),
    .fab_dout_tag      (fab_dout_tag),
    .fab_dout_beat     (fab_dout_beat),
    .fab_dout_data     (fab_dout_data),
    .fab_dout_check    (fab_dout_check),

    .reqq_valid        (reqq_valid),
    .reqq_data         (reqq_rdata),
    .reqq_pop          (reqq_pop),
    .fillq_push        (fillq_push),
    .fillq_data        (fillq_wdata),
    .fillq_full        (fillq_full),
    .snpq_push         (snpq_push),
    .snpq_data         (snpq_wdata),
    .snpq_full         (snpq_full),
    .resq_valid        (resq_valid),
    .resq_data         (resq_rdata),
    .resq_pop          (resq_pop),
    .lineq_valid       (lineq_valid),
    .lineq_data        (lineq_rdata),
    .lineq_pop         (lineq_pop),
    .probe_free_toggle (probe_free_toggle),
    .write_free_toggle (write_free_toggle),

    .rb_wen            (rb_wen),
    .rb_waddr          (rb_waddr),
    .rb_wdata          (rb_wdata),
    .wb_ren            (wb_ren),
    .wb_raddr          (wb_raddr),
    .wb_rdata          (wb_rdata)
  );

endmodule
