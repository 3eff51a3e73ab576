// ----------------------------------------------------------------------------
// cluster_model.sv
// Four-core cluster with per-line states, probes and write data
// ----------------------------------------------------------------------------

`ifndef CLUSTER_MODEL_SV
`define CLUSTER_MODEL_SV

module cluster_model
  import kamacite_tb_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          fab_rst_n,

  output logic          core_req_valid,
  input  logic          core_req_ready,
  input  logic          core_req_wb_ready,
  output logic [1:0]    core_req_cmd,
  output logic [45:0]   core_req_addr,
  output logic [7:0]    core_req_attr,
  output logic [1:0]    core_req_core,
  output logic [4:0]    core_req_id,

  input  logic          core_prb_valid,
  output logic          core_prb_ready,
  input  logic          core_prb_cmd,
  input  logic [45:0]   core_prb_addr,
  input  logic [3:0]    core_prb_id,

  output logic          core_prs_valid,
  input  logic          core_prs_ready,
  output logic [1:0]    core_prs_result,
  output logic [3:0]    core_prs_id,

  input  logic          core_rd_valid,
  input  logic          core_rd_beat,
  input  logic [1:0]    core_rd_core,
  input  logic [4:0]    core_rd_id,
  input  logic [1:0]    core_rd_state,
  input  logic          core_rd_error,
  input  logic [255:0]  core_rd_data,

  output logic          core_wd_valid,
  input  logic          core_wd_ready,
  output logic          core_wd_kind,
  output logic          core_wd_beat,
  output logic [255:0]  core_wd_data
);

  localparam real DRIVE_DELAY = 0.1;

  class answer_rec;
    inbound_rec s        = null;
    longint     earliest = 0;
  endclass

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  longint        step;
  real           edge_time;
  bit            in_reset;
  longint        reset_step;
  int            reset_edges;
  real           core_fall_time;
  longint        release_step;
  longint        fab_reset_step;
  real           reset_time;
  real           up_time;
  bit            fab_reset_seen;

  // Core clock edges since fab_rst_n last fell, and since the fabric side
  // took that reset
  real           fab_fall_time;
  bit            fab_low;
  real           fab_fall_counted;
  int            fab_fall_edges;
  int            fab_taken_edges;

  logic [511:0]  copy [LINES_MAX];
  req_rec        by_id [128];
  req_rec        presented;
  req_rec        directed [$];
  req_rec        wb_lines [$];
  inbound_rec    probe_lines [$];
  answer_rec     answers [$];
  inbound_rec    to_apply [$];
  inbound_rec    probe_held;
  inbound_rec    open_slots [$];
  req_rec        fill_open;
  longint        fill_beat0_step;
  logic [255:0]  fill_beat0;
  bit            fill_error0;

  int            wd_kind_open;
  int            wd_beat_next [2];
  longint        prb_last_step;
  longint        wd_low_run;
  longint        copy_last_step;
  longint        copy_steps [$];
  longint        forward_steps [$];
  int            stat_presented;
  int            stat_stalled;
  int            stat_idle;
  int            stat_reads;
  int            stat_reads_behind;
  int            stat_writebacks;

  // Sustained workload: lines marked in held_lines, the modified lines that
  // fills displace, the next read, and when each line's last writeback was
  // accepted
  bit            held_mark [LINES_MAX];
  req_rec        displaced [$];
  req_rec        next_read;
  real           writeback_time [LINES_MAX];

  // Offer of the sustained workload over the window
  int            stat_core_clocks;
  int            stat_read_ready;
  int            stat_wb_made;
  int            stat_wb_withdrawn;
  int            stat_probe_lines;
  int            old_probes;
  int            ready_low_left;

  // Probes whose answers are owed, the recent probes for the slot case of
  // the bounds, answered probes whose results are still to come, and the
  // previous probe's transfer
  inbound_rec    owed [$];
  inbound_rec    recent [$];
  inbound_rec    awaiting [$];
  longint        last_transfer_step;
  bit            last_blocked;
  // Set here and not in the initial block below, since the scan run raises it
  // at time 0 and an assignment there could overwrite it
  bit            quiet = 0;

  // Counters for the run summary
  int            reads_done;
  int            requests_accepted;
  int            writebacks_accepted;
  int            probes_answered;
  int            read_errors_seen;

  // Directed hooks
  bit            hold_probe_answers;
  bit            hold_probe_lines;
  int            probe_beat_budget;
  bit            fail_new_reads;
  int            wb_on_probe_line;
  int            wb_on_probe_core;
  req_rec        wb_on_probe;
  longint        first_ready_step;

  initial begin
    step = 0;
    edge_time = 0;
    in_reset = 1;
    reset_step = 0;
    // As in the fabric model, the reset held from time zero may be taken one
    // edge later
    reset_edges = -1;
    core_fall_time = 0;
    fab_fall_time = 0;
    fab_low = 1;
    fab_fall_counted = -1;
    fab_fall_edges = 0;
    fab_taken_edges = 0;
    release_step = 0;
    fab_reset_step = 0;
    reset_time = 0;
    up_time = 0;
    fab_reset_seen = 0;
    presented = null;
    probe_held = null;
    fill_open = null;
    fill_beat0_step = -10;
    fill_beat0 = '0;
    fill_error0 = 0;
    wd_kind_open = -1;
    wd_beat_next[0] = 0;
    wd_beat_next[1] = 0;
    prb_last_step = -10;
    wd_low_run = 0;
    copy_last_step = -100;
    forward_steps.delete();
    stat_presented = 0;
    stat_stalled = 0;
    stat_idle = 0;
    stat_reads = 0;
    stat_reads_behind = 0;
    stat_writebacks = 0;
    stat_core_clocks = 0;
    stat_read_ready = 0;
    stat_wb_made = 0;
    stat_wb_withdrawn = 0;
    stat_probe_lines = 0;
    next_read = null;
    for (int l = 0; l < LINES_MAX; l++) begin
      held_mark[l] = 0;
      writeback_time[l] = -1.0e9;
    end
    old_probes = 0;
    ready_low_left = 0;
    last_transfer_step = -10;
    last_blocked = 0;
    reads_done = 0;
    requests_accepted = 0;
    writebacks_accepted = 0;
    probes_answered = 0;
    read_errors_seen = 0;
    hold_probe_answers = 0;
    hold_probe_lines = 0;
    probe_beat_budget = -1;
    fail_new_reads = 0;
    wb_on_probe_line = -1;
    wb_on_probe_core = 0;
    wb_on_probe = null;
    first_ready_step = -1;
    for (int i = 0; i < 128; i++) by_id[i] = null;
    for (int l = 0; l < LINES_MAX; l++) copy[l] = '0;
    for (int i = 0; i < LINES_MAX * 4; i++) cluster_state[i] = 0;
    core_req_valid = 0;
    core_req_cmd = '0;
    core_req_addr = '0;
    core_req_attr = '0;
    core_req_core = '0;
    core_req_id = '0;
    core_prb_ready = 0;
    core_prs_valid = 0;
    core_prs_result = '0;
    core_prs_id = '0;
    core_wd_valid = 0;
    core_wd_kind = 0;
    core_wd_beat = 0;
    core_wd_data = '0;
  end

  function automatic string show_line(int line);
    return $sformatf("line %0d (0x%0h)", line, line_addr(line));
  endfunction

  // --------------------------------------------------------------------------
  // Cluster state
  // --------------------------------------------------------------------------

  function automatic void forget_all();
    for (int i = 0; i < LINES_MAX * 4; i++) cluster_state[i] = 0;
    foreach (held_lines[i]) held_mark[held_lines[i]] = 0;
    held_lines.delete();
    displaced.delete();
    next_read = null;
  endfunction

  function automatic void modify(int line, int core);
    for (int c = 0; c < 4; c++) if (c != core) cluster_state[line*4+c] = 0;
    cluster_state[line*4+core] = 3;
    copy[line] = fresh_line();
    truth[line] = copy[line];
    trace(line, $sformatf("core %0d modifies, value %0h", core, copy[line][31:0]));
  endfunction

  function automatic int free_id(int core);
    int id;
    int start;
    start = rnd_range(0, 31);
    for (int k = 0; k < 32; k++) begin
      id = (start + k) % 32;
      if (by_id[core*32+id] == null) return id;
    end
    return -1;
  endfunction

  function automatic bit writeback_presented(int line);
    if (presented == null) return 0;
    return presented.kind == CMD_WRITEBACK && presented.line == line;
  endfunction

  function automatic bit writeback_open(int line);
    foreach (writebacks[i]) begin
      if (writebacks[i].line == line && !writebacks[i].done && !writebacks[i].cancelled && !writebacks[i].dropped) return 1;
    end
    return 0;
  endfunction

  function automatic bit read_allowed(int line);
    if (line_read.exists(line)) return 0;
    if (cluster_owns(line)) return 0;
    if (presented != null) begin
      if (presented.line == line) return 0;
    end
    foreach (directed[i]) if (directed[i].line == line) return 0;
    return 1;
  endfunction

  function automatic req_rec new_request(int kind, int line, int core);
    req_rec r;
    int     id;
    id = free_id(core);
    if (id < 0) return null;
    r = new;
    r.kind = kind;
    r.line = line;
    r.core = core;
    r.id = id;
    r.attr = 8'(rnd());
    r.addr = line_addr(line);
    if (kind != CMD_WRITEBACK) r.addr = r.addr | 46'(rnd_range(0, 63));
    else r.addr = r.addr | 46'(rnd_range(0, 1) * rnd_range(0, 63));
    return r;
  endfunction

  function automatic req_rec random_request();
    int pick;
    int owned [$];
    int readable [$];
    int behind [$];
    int clear [$];
    int line;
    int core;
    for (int l = 0; l < lines; l++) begin
      for (int c = 0; c < 4; c++) if (cluster_state[l*4+c] == 3 && !writeback_presented(l)) owned.push_back(l*4+c);
    end
    for (int l = 0; l < lines; l++) if (read_allowed(l)) readable.push_back(l);
    if (owned.size() > 0 && (readable.size() == 0 || chance(wb_pct))) begin
      pick = owned[rnd_range(0, owned.size() - 1)];
      return new_request(CMD_WRITEBACK, pick / 4, pick % 4);
    end
    if (readable.size() == 0) return null;
    if (reread_pct >= 0) begin
      // Reads queued behind a writeback of their own line, at the set rate
      foreach (readable[i]) begin
        if (writeback_open(readable[i])) behind.push_back(readable[i]);
        else clear.push_back(readable[i]);
      end
      readable = (behind.size() > 0 && chance(reread_pct)) ? behind : clear;
      if (readable.size() == 0) return null;
    end
    line = readable[rnd_range(0, readable.size() - 1)];
    core = rnd_range(0, 3);
    return new_request(chance(own_pct) ? CMD_RD_OWN : CMD_RD_SHARED, line, core);
  endfunction

  // Store of the sustained workload, as left by a phase of writes
  function automatic void hold_modified(int line, int core);
    modify(line, core);
    if (!held_mark[line]) begin
      held_mark[line] = 1;
      held_lines.push_back(line);
    end
  endfunction

  // A read of the sustained workload displaces the oldest modified line that
  // the cluster holds, whatever the count, so a line that a snoop took is not
  // refilled. Lines that a snoop left shared drop out of the list unwritten.
  function automatic void displace();
    int victim;
    while (held_lines.size() > 0) begin
      victim = held_lines.pop_front();
      held_mark[victim] = 0;
      for (int c = 0; c < 4; c++) begin
        if (cluster_state[victim*4+c] == 3 && !writeback_presented(victim)) begin
          displaced.push_back(line_request(CMD_WRITEBACK, victim, c));
          if (measure) stat_wb_made++;
          return;
        end
      end
    end
  endfunction

  // A read of the sustained workload goes to a line that the cluster does not
  // hold and whose last writeback is at least 256 fabric clocks old
  function automatic bit stream_allowed(int line);
    if (!read_allowed(line) || cluster_holds(line)) return 0;
    if (edge_time - writeback_time[line] <= 256.0 * fab_period) return 0;
    return writeback_time[line] < 0 || !writeback_open(line);
  endfunction

  function automatic req_rec stream_request();
    int line;
    for (int tries = 0; tries < 8; tries++) begin
      line = rnd_range(0, lines - 1);
      if (stream_allowed(line)) return new_request(chance(own_pct) ? CMD_RD_OWN : CMD_RD_SHARED, line, rnd_range(0, 3));
    end
    return null;
  endfunction

  // Directed request from a test
  function automatic req_rec push_request(int kind, int line, int core);
    req_rec r;
    r = line_request(kind, line, core);
    directed.push_back(r);
    return r;
  endfunction

  function automatic req_rec line_request(int kind, int line, int core);
    req_rec r;
    r = new;
    r.kind = kind;
    r.line = line;
    r.core = core;
    r.id = -1;
    r.attr = 8'(rnd());
    r.addr = line_addr(line);
    return r;
  endfunction

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  function automatic void fill_beat();
    req_rec r;
    int     slot;
    slot = int'(core_rd_core) * 32 + int'(core_rd_id);
    if (core_rd_beat == 0) begin
      if (fill_open != null) error("cluster: core_rd beat 0 while a line is open");
      r = by_id[slot];
      if (r == null) begin
        error($sformatf("cluster: core_rd for core %0d id %0d, which has no read outstanding", core_rd_core, core_rd_id));
        return;
      end
      r.started = 1;
      r.beat0_step = step;
      fill_open = r;
      fill_beat0_step = step;
      fill_beat0 = core_rd_data;
      fill_error0 = core_rd_error;
      return;
    end
    r = fill_open;
    fill_open = null;
    if (r == null) begin
      error($sformatf("cluster: core_rd beat 1 for core %0d id %0d without beat 0", core_rd_core, core_rd_id));
      return;
    end
    if (fill_beat0_step != step - 1) error("cluster: the two beats of a read are not on consecutive clocks");
    if (slot != r.core * 32 + r.id) error($sformatf("cluster: core_rd beat 1 of core %0d id %0d follows beat 0 of core %0d id %0d",
                                                    core_rd_core, core_rd_id, r.core, r.id));
    complete_read(r, core_rd_data, core_rd_error, int'(core_rd_state));
  endfunction

  function automatic void complete_read(req_rec r, logic [255:0] beat1, bit error1, int state);
    int  expect_state;
    bit  expect_error;
    int  l;
    l = r.line;
    expect_error = r.failed;
    if (expect_error) expect_state = 0;
    else begin
      expect_state = r.excl ? 2 : 1;
      if (r.cap == CAP_SHARED && expect_state > 1) expect_state = 1;
      if (r.cap == CAP_INVALID) expect_state = 0;
    end
    if (r.lax && (fill_error0 || error1)) begin
      expect_error = 1;
      expect_state = 0;
    end else if (r.lax) begin
      expect_error = 0;
    end
    // A fill for ownership that the unit captured before a fabric reset ends
    // with core_rd_error, or is delivered exclusive and held as modified
    if (r.reset_fill) begin
      expect_error = fill_error0 || error1;
      expect_state = expect_error ? 0 : 2;
    end
    if (fill_error0 !== expect_error || error1 !== expect_error)
      error($sformatf("cluster: read of %s (core %0d id %0d tag %0d) core_rd_error %0d/%0d, expected %0d", show_line(l), r.core, r.id,
                      r.tag, fill_error0, error1, expect_error));
    if (!r.lax && state != expect_state)
      error_kind("delivered state", $sformatf("cluster: read of %s (core %0d id %0d tag %0d) delivered state %0d, expected %0d (granted %s, cap %0d)",
                      show_line(l), r.core, r.id, r.tag, state, expect_state, r.excl ? string'("exclusive") : string'("shared"), r.cap));
    if (!expect_error) begin
      if (!r.data_known) error($sformatf("cluster: read of %s delivered before the fabric sent its data", show_line(l)));
      else if (fill_beat0 !== r.data[255:0] || beat1 !== r.data[511:256])
        error($sformatf("cluster: read of %s (core %0d id %0d tag %0d) returned data other than the line's value at its order point",
                        show_line(l), r.core, r.id, r.tag));
    end else begin
      read_errors_seen++;
    end
    trace(l, $sformatf("fill core %0d tag %0d state %0d error %0d data %0h", r.core, r.tag, state, fill_error0 | error1, fill_beat0[31:0]));
    if (r.forwarded) forward_steps.push_back(r.beat0_step);
    if (r.forwarded) trace(l, $sformatf("forwarded fill tag %0d, beat 0 at %0.3f ns", r.tag, edge_time - core_period));
    if (expect_error && r.ordered && !r.reset_fill) failed_fills.push_back(l);
    r.rd_error = fill_error0 || error1;
    r.done = 1;
    by_id[r.core*32+r.id] = null;
    if (line_read.exists(l) && line_read[l] == r) line_read.delete(l);
    reads_done++;

    // New state of the requesting core
    if (!expect_error && !r.lax && state > 0) begin
      for (int c = 0; c < 4; c++) begin
        if (c == r.core) continue;
        if (cluster_state[l*4+c] >= 2) error($sformatf("cluster: %s filled while core %0d owns it (bench model)", show_line(l), c));
        if (state == 2) cluster_state[l*4+c] = 0;
      end
      // A read for ownership may carry the only current copy, so the line is held dirty
      cluster_state[l*4+r.core] = (r.kind == CMD_RD_OWN && state == 2) ? 3 : state;
      copy[l] = r.data;
      if (stream) begin
        // The cores of the sustained workload modify every line they hold exclusive
        if (state == 2) modify(l, r.core);
        if (!held_mark[l]) begin
          held_mark[l] = 1;
          held_lines.push_back(l);
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Probes
  // --------------------------------------------------------------------------

  function automatic void new_probe();
    inbound_rec s;
    int         index;
    int         l;
    bit         own;
    index = -1;
    foreach (probe_wait[i]) begin
      if (index < 0 && probe_wait[i].addr == core_prb_addr && (probe_wait[i].cmd != IN_READ_LINE) == core_prb_cmd) index = i;
    end
    if (index < 0) begin
      error($sformatf("cluster: probe of 0x%0h cmd %0d matches no inbound request waiting for one", core_prb_addr, core_prb_cmd));
      return;
    end
    for (int i = 0; i < index; i++) begin
      if (!probe_wait[0].unprobed_ok) error($sformatf("cluster: probe of 0x%0h skips inbound seq %0d", core_prb_addr, probe_wait[0].seq));
      void'(probe_wait.pop_front());
    end
    s = probe_wait.pop_front();
    if (fab_reset_seen && old_probes > 0 && step - fab_reset_step > 24) error("cluster: probe sent after a fabric reset while older probes are still open");
    s.probed = 1;
    s.probe_step = step;
    s.probe_time = edge_time;
    s.probe_id = int'(core_prb_id);
    if (s.probe_id >= PROBE_SLOTS) error($sformatf("cluster: probe of 0x%0h names slot %0d, beyond the %0d probe slots", core_prb_addr, s.probe_id, PROBE_SLOTS));
    foreach (owed[i]) if (owed[i].probe_id == s.probe_id && owed[i].response_time == 0)
      error($sformatf("cluster: probe of 0x%0h names slot %0d, still held by the probe of seq %0d", core_prb_addr, s.probe_id, owed[i].seq));
    l = s.line;
    own = core_prb_cmd;

    time_probe(s);

    snoop_compare_read(s);
    trace(l, $sformatf("probe seq %0d cmd %0d presented, unit state %0d", s.seq, own, s.read_state));
    probe_held = s;
    open_slots.push_back(s);
  endfunction

  // What the open probes wait for, for the messages of the probe bound
  function automatic string slots_text();
    int answer;
    int fill;
    int line;
    int sent;
    bit waiting_fill;
    answer = 0;
    fill = 0;
    line = 0;
    sent = 0;
    foreach (open_slots[i]) begin
      waiting_fill = 0;
      if (open_slots[i].source == SRC_FILL && open_slots[i].source_rec != null) waiting_fill = !open_slots[i].source_rec.done;
      if (open_slots[i].response_time == 0) answer++;
      else if (waiting_fill) fill++;
      else if (open_slots[i].source == SRC_PROBE && !open_slots[i].probe_data_known) line++;
      else sent++;
    end
    return $sformatf("%0d probes open: %0d wait for the cluster's response, %0d for a forwarded fill, %0d for the cluster's line, %0d for snoop data on fab_dout",
                     open_slots.size(), answer, fill, line, sent);
  endfunction

  // The cluster held this probe back, answered it off the answer time, or
  // sent its line late
  function automatic bit broke_obligation(inbound_rec p);
    if (p.transfer_step > p.probe_step) return 1;
    if (p.answer_off || p.line_late) return 1;
    return 0;
  endfunction

  // A probe holds its slot from its first presentation until its result, or
  // until four core clocks after the snoop data of a line from the probe
  // response or a forwarded fill
  function automatic bit slot_held_since(inbound_rec p, real since);
    // A reset after the capture ends the hold with its window
    if (reset_start > p.cap_time) return reset_open || reset_end >= since;
    if (!p.result_seen) return 1;
    if (p.res_hitm && (p.source == SRC_PROBE || p.source == SRC_FILL)) begin
      if (p.data_beats < 2) return 1;
      return p.dout_time + 4.0 * core_period >= since;
    end
    return p.result_time >= since;
  endfunction

  // Probe bound, for every probe but those left out
  function automatic void time_probe(inbound_rec s);
    real lat;
    int  clocks;
    bit  slot_case;
    slot_case = 0;
    foreach (recent[i]) begin
      if (recent[i].untimed != "" || broke_obligation(recent[i])) begin
        if (slot_held_since(recent[i], s.cap_time)) slot_case = 1;
      end
    end
    if (!bounds_apply || s.cap_time < nominal_since) s.untimed = "clock below its rate";
    else if (in_reset_window(s.cap_time)) s.untimed = "reset";
    else if (step == last_transfer_step + 2 && last_blocked) s.untimed = "behind a held probe";
    else if (slot_case) s.untimed = "slot held by a probe not timed or not kept";
    recent.push_back(s);
    while (recent.size() > 48) void'(recent.pop_front());
    if (s.untimed != "") begin
      count_untimed(s.untimed);
      return;
    end
    lat = (edge_time - s.cap_time) / core_period;
    clocks = int'($ceil(lat - 0.001));
    probes_timed++;
    if (lat > max_probe_latency) max_probe_latency = lat;
    if (clocks > PROBE_BOUND)
      error_kind("probe bound", $sformatf("probe bound: seq %0d cmd %0d to %s presented %0d core clocks after its capture (%0.2f), the bound is %0d; captured %0.3f ns, presented %0.3f ns; %s",
                                          s.seq, s.cmd, show_line(s.line), clocks, lat, PROBE_BOUND, s.cap_time, edge_time, slots_text()));
  endfunction

  // The cluster's obligations at this edge: the answer time, and beat 1 of a
  // modified line within LINE_LIMIT edges with core_wd_ready high
  function automatic void check_owed();
    inbound_rec s;
    for (int i = 0; i < owed.size(); i++) begin
      s = owed[i];
      if (s.response_time == 0 && step - s.transfer_step > answer_clocks()) s.answer_off = 1;
      if (s.probe_result == 2 && !s.line_done) begin
        if (core_wd_ready) s.line_clocks++;
        if (s.line_clocks > LINE_LIMIT) s.line_late = 1;
      end
      if (s.response_time > 0 && (s.probe_result != 2 || s.line_done)) begin
        owed.delete(i);
        i--;
      end
    end
  endfunction

  // The cluster takes a probe at its transfer edge, after the fills and
  // writebacks up to that edge, and answers with its state before the probe.
  function automatic void apply_probes();
    inbound_rec s;
    answer_rec  a;
    int         l;
    int         result;
    bit         own;
    while (to_apply.size() > 0) begin
      s = to_apply.pop_front();
      l = s.line;
      own = (s.cmd != IN_READ_LINE);
      result = 0;
      for (int c = 0; c < 4; c++) begin
        if (cluster_state[l*4+c] == 3) result = 2;
        else if (cluster_state[l*4+c] != 0 && result == 0) result = 1;
      end
      s.probe_result = result;
      s.probe_data = copy[l];
      if (result == 2 && measure && stream) stat_probe_lines++;
      trace(l, $sformatf("probe seq %0d cmd %0d taken, result %0d states %0d%0d%0d%0d data %0h", s.seq, own, result, cluster_state[l*4],
                         cluster_state[l*4+1], cluster_state[l*4+2], cluster_state[l*4+3], copy[l][31:0]));
      for (int c = 0; c < 4; c++) begin
        if (own) cluster_state[l*4+c] = 0;
        else if (cluster_state[l*4+c] >= 2) cluster_state[l*4+c] = 1;
      end
      snoop_compare_rest(s, s.transfer_step);
      a = new;
      a.s = s;
      a.earliest = step + rnd_range(prs_delay_min, prs_delay_max);
      answers.push_back(a);
    end
  endfunction

  function automatic void probe_channel();
    answer_rec a;
    bit ready;
    if (core_prb_valid) begin
      if (prb_last_step == step - 1) error("cluster: core_prb_valid high in two consecutive clocks");
      prb_last_step = step;
      if (probe_held != null) begin
        if (core_prb_addr !== probe_held.addr || core_prb_cmd !== (probe_held.cmd != IN_READ_LINE) || int'(core_prb_id) != probe_held.probe_id)
          error($sformatf("cluster: probe seq %0d changed while it waited for core_prb_ready", probe_held.seq));
      end else begin
        new_probe();
        // Model-check case P1: a writeback of the probed line in the probe's clock
        if (probe_held != null) begin
          if (probe_held.line == wb_on_probe_line) begin
            wb_on_probe = push_request(CMD_WRITEBACK, wb_on_probe_line, wb_on_probe_core);
            void'(directed.pop_back());
            directed.push_front(wb_on_probe);
            wb_on_probe_line = -1;
          end
        end
      end
    end

    // Ready: mostly high, random low, long low phases where asked
    if (prb_ready_force >= 0) ready = prb_ready_force[0];
    else if (ready_low_left > 0) begin
      ready_low_left--;
      ready = 0;
    end else begin
      ready = !chance(prb_low_pct);
      if (prb_long_low > 0 && chance(1)) ready_low_left = rnd_range(prb_long_low / 2, prb_long_low);
    end
    // A cluster that keeps its obligations takes every probe at once
    if (prb_keep && core_prb_valid) ready = 1;
    core_prb_ready = ready;

    if (core_prb_valid && ready && probe_held != null) begin
      last_transfer_step = step;
      last_blocked = step > probe_held.probe_step || probe_held.untimed != "";
      probe_held.transfer_step = step;
      to_apply.push_back(probe_held);
      owed.push_back(probe_held);
      probe_held = null;
    end
  endfunction

  function automatic void response_channel();
    answer_rec a;
    core_prs_valid = 0;
    if (answers.size() == 0 || hold_probe_answers) return;
    if (answers[0].earliest > step) return;
    core_prs_valid = 1;
    core_prs_result = 2'(answers[0].s.probe_result);
    core_prs_id = 4'(answers[0].s.probe_id);
    if (core_prs_ready) begin
      a = answers.pop_front();
      a.s.response_time = edge_time + core_period;
      // Case 2 of the result bound: this answer or one whose result is still
      // to come was not at the answer time
      a.s.answer_off = step - a.s.transfer_step != answer_clocks();
      for (int i = 0; i < awaiting.size(); i++) begin
        if (awaiting[i].result_seen) begin
          awaiting.delete(i);
          i--;
        end
      end
      a.s.result_exempt = a.s.answer_off;
      foreach (awaiting[i]) if (awaiting[i].answer_off) a.s.result_exempt = 1;
      awaiting.push_back(a.s);
      probes_answered++;
      if (a.s.probe_result == 2) probe_lines.push_back(a.s);
    end
  endfunction

  function automatic void free_slots();
    bit data_owed;
    inbound_rec s;
    for (int i = 0; i < open_slots.size(); i++) begin
      s = open_slots[i];
      data_owed = s.expected && s.exp_hitm && (s.source == SRC_PROBE || s.source == SRC_FILL);
      if (s.response_time > 0 && (!data_owed || s.data_beats == 2 || s.lax)) begin
        open_slots.delete(i);
        i--;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------

  function automatic void write_channel();
    inbound_rec s;
    req_rec r;
    bit           wb_ok;
    bit           probe_ok;
    int           kind;
    logic [511:0] line_data;
    core_wd_valid = 0;
    wb_ok = 0;
    if (wb_lines.size() > 0) begin
      if (!wb_lines[0].wd_hold && wb_lines[0].plan_step <= step) wb_ok = 1;
    end
    // A budget other than -1 is the number of probe-line beats still allowed
    probe_ok = probe_lines.size() > 0 && !hold_probe_lines && probe_beat_budget != 0;
    if (!wb_ok && !probe_ok) return;
    // Probe data goes first once its line is near the end of its answer time
    if (wb_ok && probe_ok) kind = (chance(60) || step - probe_lines[0].transfer_step >= 3) ? 1 : 0;
    else kind = probe_ok ? 1 : 0;
    if (kind == 1) line_data = probe_lines[0].probe_data;
    else line_data = wb_lines[0].data;
    core_wd_valid = 1;
    core_wd_kind = kind[0];
    core_wd_beat = wd_beat_next[kind][0];
    core_wd_data = line_data[256*wd_beat_next[kind] +: 256];
    if (!core_wd_ready) return;
    if (kind == 1 && probe_beat_budget > 0) probe_beat_budget--;
    if (wd_beat_next[kind] == 0) begin
      if (kind == 1) probe_lines[0].line_beat0_time = edge_time + core_period;
      wd_beat_next[kind] = 1;
      return;
    end
    wd_beat_next[kind] = 0;
    if (kind == 1) begin
      s = probe_lines.pop_front();
      s.probe_data_known = 1;
      s.line_done = 1;
      s.line_step = step;
    end else begin
      r = wb_lines.pop_front();
      r.wd_sent = 1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  function automatic void accept(req_rec r);
    r.accept_step = step;
    r.accept_time = edge_time + core_period;
    trace(r.line, $sformatf("accepted kind %0d core %0d id %0d", r.kind, r.core, r.id));
    accepted.push_back(r);
    requests_accepted++;
    if (r.kind == CMD_WRITEBACK) begin
      // At most WB_OWED_MAX accepted writebacks owe their data after a
      // transfer, counting none of the beats that the transfer edge itself
      // may take, since the unit cannot count those (interface 2.9)
      if (wb_lines.size() >= WB_OWED_MAX)
        error_kind("owed writebacks", $sformatf("cluster: writeback of %s transferred while %0d accepted writebacks owe their data, which leaves more than %0d (interface 2.9)",
                                                show_line(r.line), wb_lines.size(), WB_OWED_MAX));
      writeback_time[r.line] = edge_time;
      if (measure) stat_writebacks++;
      if (cluster_state[r.line*4+r.core] != 3) error($sformatf("cluster: writeback of %s from core %0d, which does not hold it modified (bench model)",
                                                              show_line(r.line), r.core));
      cluster_state[r.line*4+r.core] = 0;
      r.data = copy[r.line];
      r.data_known = 1;
      r.plan_step = step + 1 + rnd_range(0, wd_delay_max);
      writebacks.push_back(r);
      wb_lines.push_back(r);
      writebacks_accepted++;
      // Taken after fab_rst_n fell, before the readies fell, so kept
      if (keep_window) keep_writeback(r);
    end else begin
      if (measure) begin
        stat_reads++;
        if (writeback_open(r.line)) stat_reads_behind++;
      end
      by_id[r.core*32+r.id] = r;
      line_read[r.line] = r;
      if (fail_new_reads) r.failed = 1;
      if (stream) displace();
    end
  endfunction

  function automatic void request_channel();
    int id;
    req_rec candidate;
    bit     empty;
    core_req_valid = 0;
    empty = (presented == null);
    if (!empty) begin
      // A probe took the line while the writeback waited for core_req_ready
      if (presented.kind == CMD_WRITEBACK) begin
        if (cluster_state[presented.line*4+presented.core] != 3) begin
          presented = null;
          empty = 1;
          if (measure && stream) stat_wb_withdrawn++;
        end
      end
    end
    // In the sustained workload a writeback that the unit cannot take now goes
    // back to its queue, and a read is presented in its place
    if (!empty && stream && presented.kind == CMD_WRITEBACK && !core_req_wb_ready && core_req_ready) begin
      displaced.push_front(presented);
      presented = null;
      empty = 1;
    end
    // A directed writeback of a line that a probe has taken meanwhile is dropped
    if (empty && directed.size() > 0) begin
      if (directed[0].kind == CMD_WRITEBACK && cluster_state[directed[0].line*4+directed[0].core] != 3) void'(directed.pop_front());
    end
    if (empty && directed.size() > 0) begin
      candidate = directed[0];
      if (candidate.kind == CMD_WRITEBACK || read_allowed_directed(candidate.line)) begin
        id = free_id(candidate.core);
        if (id >= 0) begin
          void'(directed.pop_front());
          candidate.id = id;
          presented = candidate;
          empty = 0;
        end
      end
    end
    // The writeback of a displaced line follows its read unless a probe took the line
    while (empty && displaced.size() > 0 && (!stream || core_req_wb_ready || !core_req_ready)) begin
      candidate = displaced.pop_front();
      if (cluster_state[candidate.line*4+candidate.core] == 3) begin
        id = free_id(candidate.core);
        if (id >= 0) begin
          candidate.id = id;
          presented = candidate;
          empty = 0;
        end else begin
          displaced.push_front(candidate);
          break;
        end
      end else if (measure) stat_wb_withdrawn++;
    end

    // Sustained reads wait in a slot of their own, apart from the displaced
    // writebacks. A read that is no longer allowed when its turn comes is
    // replaced in the next clock.
    if (stream && cluster_random) begin
      if (next_read == null && chance(req_pct)) next_read = stream_request();
      if (empty && next_read != null) begin
        if (!stream_allowed(next_read.line)) next_read = null;
        else begin
          id = free_id(next_read.core);
          if (id >= 0) begin
            next_read.id = id;
            presented = next_read;
            next_read = null;
            empty = 0;
          end
        end
      end
    end else if (empty && cluster_random) begin
      if (chance(req_pct)) begin
        candidate = random_request();
        if (candidate != null) begin
          presented = candidate;
          empty = 0;
        end
      end
    end

    if (measure && stream) begin
      stat_core_clocks++;
      if (next_read != null) stat_read_ready++;
      else if (presented != null) begin
        if (presented.kind != CMD_WRITEBACK) stat_read_ready++;
      end
    end
    if (measure) begin
      if (presented == null) stat_idle++;
      else if (!(presented.kind == CMD_WRITEBACK ? core_req_wb_ready : core_req_ready)) stat_stalled++;
      else stat_presented++;
    end
    if (presented == null) return;
    if (presented.kind != CMD_WRITEBACK) begin
      by_id[presented.core*32+presented.id] = presented;
      foreach (displaced[i]) begin
        if (displaced[i].line == presented.line && cluster_state[displaced[i].line*4+displaced[i].core] == 3)
          error($sformatf("cluster: read of %s presented while its writeback waits untransferred", show_line(presented.line)));
      end
    end
    core_req_valid = 1;
    core_req_cmd = 2'(presented.kind);
    core_req_addr = presented.addr;
    core_req_attr = presented.attr;
    core_req_core = 2'(presented.core);
    core_req_id = 5'(presented.id);
    if (presented.kind == CMD_WRITEBACK ? core_req_wb_ready : core_req_ready) begin
      if (first_ready_step < 0) first_ready_step = step;
      accept(presented);
      presented = null;
    end
  endfunction

  function automatic bit read_allowed_directed(int line);
    return !line_read.exists(line) && !cluster_owns(line);
  endfunction

  function automatic void random_modify();
    int l;
    int held [$];
    if (!cluster_random || !chance(modify_pct)) return;
    for (int k = 0; k < 4; k++) begin
      l = rnd_range(0, lines - 1);
      for (int c = 0; c < 4; c++) begin
        if (cluster_state[l*4+c] >= 2 && !writeback_presented(l)) begin
          modify(l, c);
          return;
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Every open transaction of the cluster is forgotten with the core reset
  function automatic void core_reset_begin();
    in_reset = 1;
    core_in_reset = 1;
    reset_step = step;
    reset_edges = 0;
    if (core_fall_time < edge_time - core_period) core_fall_time = $realtime;
    reset_time = edge_time;
    core_resets++;
    core_reset_time = edge_time;
    forget_all();
    for (int i = 0; i < 128; i++) begin
      if (by_id[i] != null) begin
        by_id[i].dropped = 1;
        by_id[i].may_drop = 1;
      end
      by_id[i] = null;
    end
    foreach (accepted[i]) accepted[i].may_drop = 1;
    foreach (writebacks[i]) writebacks[i].may_drop = 1;
    line_read.delete();
    presented = null;
    next_read = null;
    wb_lines.delete();
    probe_lines.delete();
    answers.delete();
    to_apply.delete();
    probe_held = null;
    open_slots.delete();
    owed.delete();
    awaiting.delete();
    last_blocked = 0;
    fill_open = null;
    wd_beat_next[0] = 0;
    wd_beat_next[1] = 0;
    foreach (probe_wait[i]) probe_wait[i].unprobed_ok = 1;
  endfunction

  // The core side takes its reset at the third core clock edge after the
  // fall, and its outputs are idle from the next (interface 7.1)
  function automatic void reset_checks();
    if (reset_edges > RESET_EDGE) begin
      if (core_req_ready || core_req_wb_ready) error("cluster: a request ready high during the core reset");
      if (core_wd_ready) error("cluster: core_wd_ready high during the core reset");
      if (core_prs_ready) error("cluster: core_prs_ready high during the core reset");
      if (core_rd_valid) error("cluster: core_rd_valid during the core reset");
      if (core_prb_valid) error("cluster: core_prb_valid during the core reset");
    end
  endfunction

  // Rules of interface 7.1 for the start of a forward copy
  function automatic void copy_start();
    if (step - copy_last_step < 8)
      error_kind("wd_ready", $sformatf("cluster: core_wd_ready drops at %0.3f ns, %0d clocks after the previous copy started",
                                       edge_time, step - copy_last_step));
    copy_last_step = step;
    copy_steps.push_back(step);
    if (forward_steps.size() == 0 || forward_steps[0] + 2 > step)
      error_kind("wd_ready", $sformatf("cluster: core_wd_ready drops at %0.3f ns with no forwarded fill delivered and not yet copied",
                                       edge_time));
    else
      void'(forward_steps.pop_front());
    foreach (owed[i]) begin
      if (owed[i].probe_result == 2 && owed[i].response_time > 0 && !owed[i].line_done &&
          owed[i].response_time < edge_time - 1.5 * core_period)
        error_kind("wd_ready", $sformatf("cluster: core_wd_ready drops at %0.3f ns for a copy while the modified line of seq %0d is owed",
                                         edge_time, owed[i].seq));
    end
  endfunction

  // After fab_rst_n falls both request readies are low from the eighth core
  // clock edge (interface 7.1). With a clock below its rate the fabric side
  // may take its reset later than that, so the readies are then also given
  // the synchroniser's two core clocks and the ready register's one after
  // the edge at which it did. At the nominal clocks that edge comes first.
  function automatic bit ready_low_due();
    return fab_fall_edges >= READY_EDGES && fab_taken_edges >= 3;
  endfunction

  // A fall in the time step of this sampling may not have been recorded yet
  function automatic void count_fab_fall();
    if (!fab_rst_n && !fab_low && fab_fall_time < edge_time - core_period) fab_fall_time = $realtime;
    fab_low = !fab_rst_n;
    if (fab_fall_time != fab_fall_counted) begin
      fab_fall_counted = fab_fall_time;
      fab_fall_edges = 0;
      fab_taken_edges = 0;
    end
    if (edge_time > fab_fall_time) fab_fall_edges++;
    if (fab_reset_taken > fab_fall_time && edge_time > fab_reset_taken) fab_taken_edges++;
  endfunction

  function automatic void ready_checks();
    bit     up;
    // The ports of the core domain are up no later than the edge after it
    // leaves its reset, which is bounded from both clocks
    up = edge_time > up_time && step - release_step > 40;
    if (!fab_rst_n) begin
      if (!fab_reset_seen) begin
        fab_reset_seen = 1;
        fab_reset_step = step;
        old_probes = (probe_held != null) + to_apply.size() + answers.size() + probe_lines.size();
        foreach (open_slots[i]) open_slots[i].lax = 1;
      end
      // Snoops taken before the core side saw the reset may still be probed for a few clocks
      if (step - fab_reset_step == 24) begin
        if (probe_wait.size() > 0) note($sformatf("%0d inbound requests of the fabric reset were not probed", probe_wait.size()));
        probe_wait.delete();
      end
      if (ready_low_due() && (core_req_ready || core_req_wb_ready))
        error_kind("ready in fabric reset", $sformatf("cluster: a request ready high at the core clock edge %0d after fab_rst_n fell at %0.3f ns",
                                                      fab_fall_edges, fab_fall_time));
    end
    if (!up) return;
    if (!core_prs_ready) error("cluster: core_prs_ready low while the core domain is out of reset");
    // Each forwarded fill takes core_wd_ready down for exactly two clocks
    // once its copy starts, which may be any time after its beat 1. A copy
    // that starts within a clock of a modified response's transfer is
    // allowed, because the unit may not yet have registered the response.
    if (!core_wd_ready) begin
      if (wd_low_run == 0) copy_start();
      wd_low_run++;
    end else if (wd_low_run > 0) begin
      if (wd_low_run != 2)
        error_kind("wd_ready", $sformatf("cluster: core_wd_ready low for %0d clocks from %0.3f ns, a copy takes two",
                                         wd_low_run, edge_time - wd_low_run * core_period));
      wd_low_run = 0;
    end
    if (wd_low_run > 64) begin
      error("cluster: core_wd_ready stays low while the core domain is out of reset");
      wd_low_run = 0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Core clock step
  // --------------------------------------------------------------------------

  task automatic core_step();
    if (!core_rst_n || !fab_rst_n) reset_open = 1;
    else if (reset_open && core_req_ready) begin
      reset_open = 0;
      reset_end = edge_time;
    end
    if (quiet) begin
      in_reset = 1;
      core_req_valid = 0;
      core_prb_ready = 0;
      core_prs_valid = 0;
      core_wd_valid = 0;
      reset_step = step;
      reset_edges = 0;
      return;
    end
    count_fab_fall();
    if (!core_rst_n) begin
      if (!in_reset) core_reset_begin();
      if (edge_time > core_fall_time) reset_edges++;
      reset_checks();
      core_req_valid = 0;
      core_prb_ready = 0;
      core_prs_valid = 0;
      core_wd_valid = 0;
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      core_in_reset = 0;
      release_step = step;
      up_time = ((reset_time + 8 * core_period + 5 * fab_period > edge_time + 5 * core_period) ?
                 reset_time + 8 * core_period + 5 * fab_period : edge_time + 5 * core_period) + 5 * fab_period + 5 * core_period;
      wd_low_run = 0;
      copy_last_step = -100;
      forward_steps.delete();
    end
    if (fab_rst_n && fab_reset_seen && old_probes == 0) fab_reset_seen = 0;
    ready_checks();

    // A probe taken at this edge applies after the fill beat of this edge and
    // ahead of the requests driven in this clock
    if (core_rd_valid) fill_beat();
    apply_probes();
    probe_channel();
    check_owed();
    response_channel();
    request_channel();
    free_slots();
    if (fab_reset_seen) old_probes = (probe_held != null) + to_apply.size() + answers.size() + probe_lines.size();
    write_channel();
    random_modify();
  endtask

  always @(negedge core_rst_n) core_fall_time = $realtime;
  always @(negedge fab_rst_n) fab_fall_time = $realtime;

  initial begin
    forever begin
      @(posedge core_clk);
      step++;
      edge_time = $realtime;
      #(DRIVE_DELAY);
      core_step();
    end
  end

  function automatic bit idle();
    return presented == null && directed.size() == 0 && wb_lines.size() == 0 && probe_lines.size() == 0 &&
           answers.size() == 0 && to_apply.size() == 0 && probe_held == null && line_read.size() == 0;
  endfunction

  function automatic string pending_text();
    return $sformatf("reads %0d, wb data %0d, probe data %0d, answers %0d, held probe %0d, directed %0d",
                     line_read.size(), wb_lines.size(), probe_lines.size(), answers.size(), probe_held != null, directed.size());
  endfunction

endmodule

`endif
