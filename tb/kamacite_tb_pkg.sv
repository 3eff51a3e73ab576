// ----------------------------------------------------------------------------
// kamacite_tb_pkg.sv
// Testbench records, ECC, random numbers and scoreboard
// ----------------------------------------------------------------------------

`ifndef KAMACITE_TB_PKG_SV
`define KAMACITE_TB_PKG_SV

package kamacite_tb_pkg;

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  localparam int LINES_MAX      = 8448;
  localparam int CREDITS        = 16;
  localparam int PROBE_SLOTS    = 12;
  localparam int READ_SLOTS     = 32;
  localparam int WRITE_SLOTS    = 20;
  localparam int R4_BASE        = 300;
  localparam int FABRIC_TAGS    = 32;

  // Lines below RANDOM_LINES start from random values and the others from a
  // value formed from their number, so that the random choices of a run do
  // not depend on the footprint
  localparam int RANDOM_LINES   = 256;

  // Snoop bounds of the requirements, in clocks of the answering side
  localparam int PROBE_BOUND    = 7;
  localparam int RESULT_BOUND   = 7;

  // Core clocks from a probe's transfer edge to beat 1 of its modified line,
  // not counting edges with core_wd_ready low
  localparam int LINE_LIMIT     = 6;

  // Shortest reset, and the divider of the slow clocks of the reset runs
  localparam int RESET_CLOCKS   = 16;
  localparam int SLOW_DIVIDER   = 8;

  // A domain takes its reset at the third edge of its own clock after its
  // reset pin falls and its outputs are idle from the next. After fab_rst_n
  // falls the request readies are low from the eighth core clock edge.
  localparam int RESET_EDGE     = 3;
  localparam int READY_EDGES    = 8;

  // Accepted writebacks that may owe their data at once (interface 2.9), and
  // the fabric clock edges before a fabric reset by which beat 1 of a read
  // must have been presented for its fill to be delivered (interface 7.1)
  localparam int WB_OWED_MAX    = 18;
  localparam int EARLY_EDGES    = 8;

  localparam int CMD_RD_SHARED  = 0;
  localparam int CMD_RD_OWN     = 1;
  localparam int CMD_WRITEBACK  = 2;

  localparam int IN_READ_LINE   = 0;
  localparam int IN_READ_OWN    = 1;
  localparam int IN_INVALIDATE  = 2;
  localparam int IN_WRITE_LINE  = 3;
  localparam int IN_UC_READ     = 4;
  localparam int IN_UC_WRITE    = 5;

  localparam int RSP_DATA       = 0;
  localparam int RSP_DONE       = 1;
  localparam int RSP_RETRY      = 2;
  localparam int RSP_DEFER      = 3;
  localparam int RSP_REPLY      = 4;
  localparam int RSP_ERROR      = 5;

  localparam int CAP_NONE       = 0;
  localparam int CAP_SHARED     = 1;
  localparam int CAP_INVALID    = 2;

  localparam int SRC_NONE       = 0;
  localparam int SRC_PROBE      = 1;
  localparam int SRC_FILL       = 2;
  localparam int SRC_WRITEBACK  = 3;

  localparam int OWNER_NONE     = 0;
  localparam int OWNER_UNIT     = 1;
  localparam int OWNER_OTHER    = 2;

  localparam logic [45:0] LINE_BASE   = 46'h0000_5a3c_0000;
  localparam logic [45:0] CFG_WINDOW  = 46'h3fff_ffff_0000;

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // An own generator keeps every run repeatable on RTL and netlists alike.
  int unsigned rng_state = 32'h1234_5678;

  function automatic void seed_random(int unsigned seed);
    rng_state = seed ^ 32'h9e37_79b9;
    if (rng_state == 0) rng_state = 32'h1;
  endfunction

  function automatic int unsigned rnd();
    int unsigned x;
    x = rng_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng_state = x;
    return x;
  endfunction

  function automatic int rnd_range(int low, int high);
    if (high <= low) return low;
    return low + int'(rnd() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  function automatic logic [511:0] fresh_line();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = rnd();
    return value;
  endfunction

  function automatic logic [511:0] start_line(int line, int generation);
    logic [511:0] value;
    if (line < RANDOM_LINES) return fresh_line();
    for (int i = 0; i < 16; i++) value[32*i +: 32] = 32'(line) * 32'h9e37_79b1 ^ 32'(i + 1) * 32'h85eb_ca6b ^ 32'(generation) * 32'hc2b2_ae35;
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // SEC-DED (72,64)
  // --------------------------------------------------------------------------

  int data_position [64];

  function automatic void ecc_init();
    int i;
    i = 0;
    for (int p = 1; p < 72; p++) begin
      if ((p & (p - 1)) != 0) begin
        data_position[i] = p;
        i++;
      end
    end
  endfunction

  function automatic logic [7:0] ecc_lane(logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int j = 0; j < 7; j++) begin
      for (int i = 0; i < 64; i++) begin
        if (((data_position[i] >> j) & 1) != 0) check[j] ^= data[i];
      end
    end
    check[7] = ^data ^ ^check[6:0];
    return check;
  endfunction

  function automatic logic [31:0] ecc_beat(logic [255:0] data);
    logic [31:0] check;
    for (int k = 0; k < 4; k++) check[8*k +: 8] = ecc_lane(data[64*k +: 64]);
    return check;
  endfunction

  // Lane status: 0 clean, 1 single error, 2 double error
  function automatic int ecc_status(logic [63:0] data, logic [7:0] check);
    logic [7:0] diff;
    logic       overall;
    diff = ecc_lane(data) ^ check;
    overall = ^data ^ ^check;
    if (diff[6:0] == 0 && !overall) return 0;
    if (!overall) return 2;
    if (diff[6:0] != 0 && int'(diff[6:0]) > 71) return 2;
    return 1;
  endfunction

  // Worst lane status of a beat
  function automatic int beat_status(logic [255:0] data, logic [31:0] check);
    int status;
    status = 0;
    for (int k = 0; k < 4; k++) begin
      if (ecc_status(data[64*k +: 64], check[8*k +: 8]) > status) status = ecc_status(data[64*k +: 64], check[8*k +: 8]);
    end
    return status;
  endfunction

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  int  errors      = 0;
  int  printed     = 0;
  int  error_limit = 25;
  bit  stop_now    = 0;
  int  kind_count [string];

  function automatic void error(string text);
    errors++;
    printed++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, text);
    if (printed >= error_limit) stop_now = 1;
  endfunction

  // Repeats of one kind are counted and not printed after the third
  function automatic void error_kind(string kind, string text);
    if (!kind_count.exists(kind)) kind_count[kind] = 0;
    kind_count[kind]++;
    if (kind_count[kind] <= 3) error(text);
    else errors++;
  endfunction

  int  trace_line  = -1;

  function automatic void trace(int line, string text);
    if (trace_line >= 0 && (line == trace_line || trace_line == 999)) $display("trace %0.3f ns line %0d: %s", $realtime, line, text);
  endfunction

  function automatic void note(string text);
    $display("bench %0.3f ns: %s", $realtime, text);
  endfunction

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  string test_name = "workload";
  real   core_period = 1.111;
  real   fab_period  = 1.25;
  int    depth       = 24;
  string slow_clock  = "";
  int    lines       = 48;
  int    arb_id      = 2;

  // Cluster
  int    req_pct        = 90;
  int    wb_pct         = 50;
  int    own_pct        = 70;
  int    modify_pct     = 90;
  int    prb_low_pct    = 3;
  int    prb_long_low   = 0;
  int    prs_delay_min  = 1;
  int    prs_delay_max  = 1;
  bit    prb_keep       = 0;
  int    reread_pct     = -1;
  bit    stream         = 0;
  int    cache_lines    = 256;
  int    wd_delay_max   = 0;
  bit    cluster_random = 1;

  // Fabric
  int    snoop_pct      = 100;
  int    collide_pct    = 60;
  int    inflight_pct   = 50;
  int    cfg_pct        = 0;
  int    outside_pct    = 2;
  int    reserved_pct   = 1;
  int    retry_pct      = 0;
  int    defer_pct      = 3;
  int    error_pct      = 0;
  int    wb_retry_pct   = 0;
  int    wb_error_pct   = 0;
  int    lazy_pct       = 50;
  int    excl_pct       = 50;
  int    single_pct     = 0;
  int    double_pct     = 0;
  int    other_arb_pct  = 0;
  int    pri_pct        = 0;
  int    read_latency   = 24;
  int    interleave_pct = 0;
  bit    fabric_random  = 1;

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  typedef class inbound_rec;

  class req_rec;
    int           kind         = 0;
    int           line         = 0;
    logic [45:0]  addr         = '0;
    logic [7:0]   attr         = '0;
    int           core         = 0;
    int           id           = 0;
    longint       accept_step  = 0;
    real          accept_time  = 0.0;
    bit           lax          = 0;
    logic [511:0] data         = '0;
    bit           data_known   = 0;
    int           tag          = -1;
    int           issues       = 0;
    longint       issue_step   = 0;
    int           last_code    = -1;
    bit           deferred     = 0;
    bit           ordered      = 0;
    longint       order_step   = 0;
    bit           excl         = 0;
    bit           failed       = 0;
    bit           double_bit   = 0;
    int           cap          = CAP_NONE;
    bit           forwarded    = 0;
    bit           started      = 0;
    longint       beat0_step   = 0;
    bit           done         = 0;
    bit           dropped      = 0;
    bit           may_drop     = 0;
    bit           cancelled    = 0;
    int           cancel_seq   = 0;
    int           cancel_issues = 0;
    bit           wd_sent      = 0;
    bit           wd_hold      = 0;
    longint       retry_step   = 0;
    longint       plan_step    = 0;
    int           forced_code  = -1;
    bit           hold_beats   = 0;
    bit           hold_response = 0;
    bit           response_held = 0;
    bit           lazy         = 0;
    bit           same_edge    = 0;
    int           dout_beats   = 0;
    longint       dout_step    = -1;
    bit           kept         = 0;
    bit           fenced       = 0;
    bit           rd_error     = 0;
    bit           fill_sent    = 0;
    bit           reset_fill   = 0;
    bit           again        = 0;
    req_rec       again_rec    = null;
    longint       beat1_step   = -1;
    int           fall_edges   = -1;
    inbound_rec   cancel_rec   = null;
    bit           keep         = 0;
    bit           keep_may     = 0;
    bit           keep_void    = 0;
    bit           keep_judged  = 0;
  endclass

  class inbound_rec;
    int           seq          = 0;
    int           index        = 0;
    int           cmd          = 0;
    logic [45:0]  addr         = '0;
    int           line         = -1;
    logic [7:0]   id           = '0;
    logic [15:0]  data         = '0;
    longint       cap_step     = 0;
    real          cap_time     = 0.0;
    bit           snooped      = 0;
    bit           cfg          = 0;
    bit           probed       = 0;
    bit           unprobed_ok  = 0;
    longint       probe_step   = 0;
    real          probe_time   = 0.0;
    string        untimed      = "";
    bit           answer_off   = 0;
    bit           result_exempt = 0;
    int           line_clocks  = 0;
    bit           line_done    = 0;
    bit           line_late    = 0;
    real          dout_time    = 0.0;
    longint       dout_step    = 0;
    real          line_beat0_time = 0.0;
    longint       line_step    = 0;
    int           beats_at_reset = 0;
    bit           pinned       = 0;
    req_rec       kept_rec     = null;
    int           probe_result = 0;
    int           probe_id     = 0;
    logic [511:0] probe_data   = '0;
    bit           probe_data_known = 0;
    real          response_time = 0.0;
    bit           expected     = 0;
    bit           exp_hit      = 0;
    bit           exp_hitm     = 0;
    int           source       = SRC_NONE;
    req_rec       source_rec   = null;
    int           unit_state   = 0;
    int           read_state   = 0;
    req_rec       read_ref     = null;
    longint       transfer_step = 0;
    string        detail        = "";
    bit           result_seen  = 0;
    longint       result_step  = 0;
    real          result_time  = 0.0;
    bit           core_down    = 0;
    bit           res_hit      = 0;
    bit           res_hitm     = 0;
    int           data_beats   = 0;
    logic [511:0] snoop_data   = '0;
    bit           poisoned     = 0;
    bit           lax          = 0;
    bit           resolved     = 0;
    logic [511:0] resolved_value = '0;
  endclass

  // --------------------------------------------------------------------------
  // Scoreboard state
  // --------------------------------------------------------------------------

  logic [7:0]    outcome_table [64];
  logic [511:0]  truth [LINES_MAX];
  req_rec        line_read [int];
  req_rec        writebacks [$];
  req_rec        accepted [$];
  req_rec        kept_lines [$];

  // Probes open at a fabric reset, whose lines the unit keeps and writes back
  // after it, the end of that reset, and whether a request
  // accepted after it has been issued
  inbound_rec    reset_probes [$];
  real           fab_release_time = 0;
  bit            issued_after_release [int];
  inbound_rec    probe_wait [$];
  int            failed_fills [$];

  // Writebacks not answered DONE or ERROR at a fabric reset, which the unit
  // keeps and presents again after it. The list is taken at the fall and
  // grows by the writebacks accepted until fab_rst_n rises. With keep_loose,
  // as when a core reset meets the fabric reset, each may also be dropped.
  req_rec        reset_owed [$];
  bit            keep_window      = 0;
  bit            keep_loose       = 0;

  // Cluster view of each line, kept by the cluster model, with the lines
  // that it holds in the order of their fills in the sustained workload
  int            cluster_state [LINES_MAX * 4];
  int            held_lines [$];

  // Reset windows and directed hooks
  int            results_seen     = 0;
  bit            core_in_reset    = 0;
  int            core_resets      = 0;
  real           core_reset_time  = 0;
  bit            lax_window       = 0;
  bit            core_down_window = 0;
  int            prb_ready_force  = -1;

  // Edge at which the fabric side took its latest reset
  real           fab_reset_taken  = -1;

  // Figures
  real           max_probe_latency   = 0;
  real           max_result_latency  = 0;
  bit            measure             = 0;
  bit            bounds_apply        = 1;
  real           nominal_since       = 0;
  bit            reset_open          = 1;
  real           reset_start         = 0;
  real           reset_end           = 0;
  int            probes_timed        = 0;
  int            results_timed       = 0;
  int            untimed_count [string];
  int            window_lines_in     = 0;
  int            window_lines_out    = 0;
  int            window_beats_in     = 0;
  int            window_beats_out    = 0;
  int            window_requests_out = 0;
  int            window_requests_in  = 0;
  int            window_fab_clocks   = 0;
  int            window_snooped      = 0;
  int            window_snoop_lines  = 0;
  int            window_lines_probe  = 0;
  int            window_lines_fill   = 0;
  int            window_lines_wb     = 0;

  function automatic logic [45:0] line_addr(int line);
    return LINE_BASE + (46'(line) << 6);
  endfunction

  function automatic int line_of(logic [45:0] addr);
    logic [45:0] offset;
    offset = (addr & ~46'h3f) - LINE_BASE;
    if (addr < LINE_BASE || (offset >> 6) >= LINES_MAX) return -1;
    return int'(offset >> 6);
  endfunction

  // A modified probe line or a forwarded fill open at a fabric reset is kept
  // unless beat 1 of its snoop data was on fab_dout by the edge at which the
  // fabric side took its reset (interface 7.1). A forward must be kept when
  // its fill was delivered without error, and may be kept when the reset
  // ended its read, unless the fill had a double-bit error.
  function automatic bit kept_owed(inbound_rec s);
    if (s.beats_at_reset >= 2) return 0;
    if (s.probe_result == 2) return 1;
    if (s.source != SRC_FILL || s.source_rec == null) return 0;
    return s.source_rec.done && !s.source_rec.rd_error;
  endfunction

  function automatic bit kept_allowed(inbound_rec s);
    if (s.beats_at_reset >= 2) return 0;
    if (s.probe_result == 2) return 1;
    if (s.source != SRC_FILL || s.source_rec == null) return 0;
    return !s.source_rec.double_bit;
  endfunction

  // A kept line presented again after a second reset is answered by its repeat
  function automatic bit kept_answered(inbound_rec s);
    if (s.kept_rec == null) return 0;
    if (s.kept_rec.again_rec != null) return s.kept_rec.again_rec.done;
    return s.kept_rec.done;
  endfunction

  // A kept writeback is settled once its last presentation after the resets
  // has been answered
  function automatic bit kept_settled(req_rec o);
    req_rec r;
    if (o.again_rec == null) return 0;
    r = o.again_rec;
    while (r.again_rec != null) r = r.again_rec;
    return r.done;
  endfunction

  // A writeback that the unit holds when fab_rst_n falls, or takes before
  // its readies fall after it, is kept, unless a snoop that cancelled it has
  // had beat 1 of its data presented by then (interface 7.1). It leaves the
  // list of accepted requests, so that only its presentation as a kept line
  // matches it.
  function automatic void keep_writeback(req_rec w);
    if (w.kind != CMD_WRITEBACK || w.keep || w.done || w.again_rec != null) return;
    if (w.cancelled && w.cancel_rec != null) begin
      if (w.cancel_rec.data_beats >= 2) return;
    end
    w.keep = 1;
    w.keep_may = keep_loose || w.may_drop;
    reset_owed.push_back(w);
    foreach (accepted[i]) if (accepted[i] == w) begin
      accepted.delete(i);
      break;
    end
  endfunction

  // Answer time A of the cluster model
  function automatic int answer_clocks();
    return prs_delay_min + 1;
  endfunction

  // Captured from a reset's assertion to the first core clock after it with
  // core_req_ready high
  function automatic bit in_reset_window(real cap_time);
    return cap_time >= reset_start && (reset_open || cap_time < reset_end);
  endfunction

  function automatic void count_untimed(string reason);
    if (!untimed_count.exists(reason)) untimed_count[reason] = 0;
    untimed_count[reason]++;
  endfunction

  function automatic bit cluster_holds(int line);
    for (int c = 0; c < 4; c++) if (cluster_state[line*4+c] != 0) return 1;
    return 0;
  endfunction

  function automatic bit cluster_owns(int line);
    for (int c = 0; c < 4; c++) if (cluster_state[line*4+c] >= 2) return 1;
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // Snoop compare, interface 5.2
  // --------------------------------------------------------------------------

  // Unit state of one read for a snoop captured at fabric step cap_step and
  // probed at core step probe_step, as the outcome table numbers it.
  function automatic int read_state(req_rec r, longint cap_step, longint probe_step);
    if (r.started && r.beat0_step < probe_step) return 0;
    if (!(r.ordered && r.order_step < cap_step)) return 3;
    if (r.cap == CAP_INVALID) return (r.kind == CMD_RD_OWN) ? 6 : 0;
    if (r.kind == CMD_RD_OWN && !r.forwarded) return 2;
    return 1;
  endfunction

  // A writeback presented at the edge that captures the snoop is ordered ahead of it
  function automatic int writeback_state(req_rec w, longint cap_step);
    if (w.issues > 0 && w.issue_step <= cap_step + 1 && w.last_code != RSP_RETRY) return 5;
    return 4;
  endfunction

  // Read part of the compare, in the clock that loads the probe register.
  // The delivered-state and forward bits of the table do not depend on the
  // cluster's answer, so the read is updated here.
  function automatic void snoop_compare_read(inbound_rec s);
    logic [7:0] value;
    bit         own;
    int         state;
    req_rec     r;
    own = (s.cmd != IN_READ_LINE);
    s.read_state = 0;
    s.read_ref = null;
    s.source = SRC_NONE;
    s.source_rec = null;
    if (!line_read.exists(s.line)) return;
    r = line_read[s.line];
    if (r.done || r.dropped || r.accept_step >= s.probe_step) return;
    state = read_state(r, s.cap_step, s.probe_step);
    s.read_state = state;
    s.read_ref = r;
    value = outcome_table[state*8 + own*4];
    if (value[4]) begin
      r.forwarded = 1;
      s.source = SRC_FILL;
      s.source_rec = r;
    end
    if (value[3:2] == 2'd0) r.cap = CAP_INVALID;
    else if (value[3:2] == 2'd1 && r.cap == CAP_NONE) r.cap = CAP_SHARED;
  endfunction

  // Rest of the compare, when the cluster takes the probe at its transfer
  // edge: the cluster's answer, the read's entry for that answer and every
  // writeback captured up to that edge. Several sources combine by OR (5.2).
  function automatic void snoop_compare_rest(inbound_rec s, longint transfer_step);
    logic [7:0] value;
    bit         own;
    int         state;
    int         sources;
    req_rec     w;
    own = (s.cmd != IN_READ_LINE);
    sources = (s.source == SRC_FILL) ? 1 : 0;
    if (s.probe_result == 2) begin
      s.source = SRC_PROBE;
      sources++;
    end
    value = outcome_table[own*4 + s.probe_result];
    if (value == 8'hff) begin
      error($sformatf("snoop seq %0d: cluster answer %0d has no table entry", s.seq, s.probe_result));
      return;
    end
    s.exp_hit  = value[0];
    s.exp_hitm = value[1];
    s.unit_state = s.read_state;
    if (s.read_state != 0) begin
      value = outcome_table[s.read_state*8 + own*4 + s.probe_result];
      if (value == 8'hff) begin
        error($sformatf("snoop seq %0d line %0d: read in unit state %0d meets cluster answer %0d (bench model)",
                        s.seq, s.line, s.read_state, s.probe_result));
        return;
      end
      s.exp_hit  |= value[0];
      s.exp_hitm |= value[1];
    end
    foreach (writebacks[i]) begin
      w = writebacks[i];
      if (w.line == s.line && !w.cancelled && !w.done && !w.dropped && w.accept_step <= transfer_step) begin
        state = writeback_state(w, s.cap_step);
        value = outcome_table[state*8 + own*4 + s.probe_result];
        if (value == 8'hff) begin
          error($sformatf("snoop seq %0d line %0d: writeback in unit state %0d meets cluster answer %0d (bench model)",
                          s.seq, s.line, state, s.probe_result));
          return;
        end
        if (s.unit_state == 0 || state == 4) s.unit_state = state;
        s.exp_hit  |= value[0];
        s.exp_hitm |= value[1];
        if (value[5]) begin
          w.cancelled = 1;
          w.cancel_seq = s.seq;
          w.cancel_issues = w.issues;
          w.cancel_rec = s;
          s.detail = $sformatf("; writeback captured %0d core clocks after the probe was loaded, probe taken %0d clocks after",
                               w.accept_step + 1 - s.probe_step, s.transfer_step + 1 - s.probe_step);
          s.source = SRC_WRITEBACK;
          s.source_rec = w;
          sources++;
        end
      end
    end
    if (sources > 1) error($sformatf("snoop seq %0d line %0d: two sources of modified data (bench model)", s.seq, s.line));
    s.expected = 1;
  endfunction

endpackage

`endif
