// ----------------------------------------------------------------------------
// fabric_model.sv
// Coherent fabric, memory and arbitration around the unit
// ----------------------------------------------------------------------------

`ifndef FABRIC_MODEL_SV
`define FABRIC_MODEL_SV

module fabric_model
  import kamacite_tb_pkg::*;
(
  input  logic          fab_clk,
  input  logic          fab_rst_n,

  output logic [3:0]    other_req_lines,
  output logic          fab_arb_pri_in,
  input  logic          fab_arb_req_out,

  input  logic          fab_req_valid,
  input  logic [2:0]    fab_req_cmd,
  input  logic [45:0]   fab_req_addr,
  input  logic [4:0]    fab_req_tag,
  input  logic [1:0]    fab_req_agent,
  input  logic [7:0]    fab_req_attr,

  output logic          fab_snp_valid,
  output logic [2:0]    fab_snp_cmd,
  output logic [45:0]   fab_snp_addr,
  output logic [7:0]    fab_snp_id,
  output logic [15:0]   fab_snp_data,
  input  logic          fab_snp_credit,

  input  logic          fab_snr_valid,
  input  logic          fab_snr_hit,
  input  logic          fab_snr_hitm,

  output logic          fab_rsp_in_valid,
  output logic [2:0]    fab_rsp_in_code,
  output logic [4:0]    fab_rsp_in_tag,
  output logic          fab_rsp_in_excl,

  input  logic          fab_rsp_out_valid,
  input  logic [7:0]    fab_rsp_out_id,
  input  logic [2:0]    fab_rsp_out_code,
  input  logic [63:0]   fab_rsp_out_data,

  output logic          fab_din_valid,
  output logic [4:0]    fab_din_tag,
  output logic          fab_din_beat,
  output logic [255:0]  fab_din_data,
  output logic [31:0]   fab_din_check,

  input  logic          fab_dout_valid,
  input  logic          fab_dout_snoop,
  input  logic [4:0]    fab_dout_tag,
  input  logic          fab_dout_beat,
  input  logic [255:0]  fab_dout_data,
  input  logic [31:0]   fab_dout_check
);

  localparam real DRIVE_DELAY = 0.1;

  class beat_rec;
    req_rec r        = null;
    int     beat     = 0;
    longint earliest = 0;
  endclass

  class effect_rec;
    inbound_rec s    = null;
    req_rec     r    = null;
    int         line = 0;
  endclass

  class credit_rec;
    int         pulse = 0;
    longint     step  = 0;
    inbound_rec owner = null;
  endclass

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  longint        step;
  real           edge_time;
  bit            in_reset;
  longint        reset_step;
  int            reset_edges;
  real           fall_time;
  longint        fall_step;
  bit            dout_closed;
  int            core_resets_seen;
  real           fence_time;

  logic [511:0]  mem [LINES_MAX];
  int            owner [LINES_MAX];
  logic [511:0]  other_value [LINES_MAX];
  bit            others_have [LINES_MAX];

  req_rec        by_tag [32];
  req_rec        in_order [$];
  req_rec        deferred [$];
  req_rec        wb_data_wait [$];
  req_rec        retry_wait [$];
  req_rec        dropped_retry [32];
  beat_rec       beats [$];
  inbound_rec    inbound [$];
  inbound_rec    hitm_wait [32];
  inbound_rec    hitm_next [32];
  inbound_rec    cfg_wait [$];
  effect_rec     effects [$];
  inbound_rec    directed [$];

  int            credits;
  int            min_credits;
  int            stat_no_credit;
  longint        stat_read_latency;
  int            stat_reads;
  longint        stat_wb_data_wait;
  int            stat_wbs;
  real           stat_issue_delay;
  int            stat_line_low;
  int            stat_owner_idle;
  int            stat_issued;
  longint        stat_tag_idle;
  int            stat_tag_reuses;
  longint        tag_free_step [32];
  int            stat_no_line;
  int            stat_reads_held;
  int            stat_held_clocks;
  int            credit_returns;
  longint        first_credit_step;
  real           credit_times [$];
  longint        credit_steps [$];
  credit_rec     credit_waits [$];
  int            credit_leads [3];
  int            inbound_count;
  inbound_rec    by_seq [32];
  int            results_since_reset;
  int            seq_count;
  longint        last_inbound_step;
  longint        last_dout_beat0_step;
  logic [4:0]    last_dout_tag;
  bit            last_dout_snoop;
  bit            dout_open;

  // Lines watched over a fabric reset: how often each reached the fabric as
  // a writeback answered DONE or as snoop data, and the data it carried
  int            arrivals [int];
  logic [511:0]  arrival_data [int];

  // Configuration registers as the bench expects them
  logic [63:0]   reg_value [8];
  logic [63:0]   inbound_with;
  logic [63:0]   inbound_without;
  int            inbound_order;
  bit            inbound_loose;
  int            lane_only_register;

  // Arbitration view
  int            rotate;
  int            bus_owner;
  int            owner_at [4];
  bit            pri_at [4];
  bit            others_at [4];
  int            tenure_counted;
  longint        must_drop_by;
  bit            other_line [4];
  int            other_hold [4];
  int            other_rest [4];
  bit            pri_line;
  int            pri_hold;
  int            pri_rest;
  bit            arb_quiet;
  // Set here and not in the initial block below, since the scan run raises it
  // at time 0 and an assignment there could overwrite it
  bit            quiet = 0;
  bit            order_checks;
  bit            retry_blocks;
  int            pri_force;

  // Response and beat driven in the latest clock, which a fall of
  // fab_rst_n before the edge that would capture them withdraws
  longint        driven_step;
  req_rec        driven_rec;
  int            driven_code;
  beat_rec       driven_beat;

  // Directed hooks
  bit            hold_kept;
  int            reserved_code_once;
  int            wrong_tag_once;

  int            injected_single;
  int            injected_double;
  int            force_single_next;
  int            force_double_next;

  // --------------------------------------------------------------------------
  // Reset of the model
  // --------------------------------------------------------------------------

  function automatic void clear_traffic();
    for (int t = 0; t < 32; t++) begin
      by_tag[t] = null;
      hitm_wait[t] = null;
      hitm_next[t] = null;
      dropped_retry[t] = null;
    end
    fence_time = -1;
    in_order.delete();
    deferred.delete();
    wb_data_wait.delete();
    retry_wait.delete();
    beats.delete();
    inbound.delete();
    cfg_wait.delete();
    effects.delete();
    credits = 0;
    credit_returns = 0;
    first_credit_step = -1;
    credit_times.delete();
    credit_steps.delete();
    credit_waits.delete();
    inbound_count = 0;
    for (int t = 0; t < 32; t++) by_seq[t] = null;
    results_since_reset = 0;
    seq_count = 0;
    last_inbound_step = -10;
    dout_open = 0;
    rotate = 3;
    bus_owner = -1;
    for (int i = 0; i < 4; i++) begin
      owner_at[i] = -1;
      pri_at[i] = 0;
      others_at[i] = 0;
      other_line[i] = 0;
      other_hold[i] = 0;
      other_rest[i] = 8;
    end
    pri_line = 0;
    pri_hold = 0;
    pri_rest = 8;
    tenure_counted = 0;
    must_drop_by = -1;
  endfunction

  function automatic void reset_registers();
    for (int i = 0; i < 8; i++) reg_value[i] = '0;
    reg_value[0] = {16'h4b42, 38'd0, 2'(arb_id), 8'(depth)};
    reg_value[1] = 64'd4;
    inbound_with = '0;
    inbound_without = '0;
    inbound_order = -1;
    inbound_loose = 0;
  endfunction

  initial begin
    step = 0;
    edge_time = 0;
    in_reset = 1;
    reset_step = 0;
    // A reset held from time zero may give the synchroniser no fall to act
    // on before the first edge, which then takes it one edge later
    reset_edges = -1;
    fall_time = 0;
    fall_step = 0;
    driven_step = -1;
    driven_rec = null;
    driven_code = -1;
    driven_beat = null;
    dout_closed = 1;
    hold_kept = 0;
    core_resets_seen = 0;
    reserved_code_once = 0;
    wrong_tag_once = 0;
    injected_single = 0;
    injected_double = 0;
    force_single_next = 0;
    force_double_next = 0;
    lane_only_register = -1;
    arb_quiet = 0;
    order_checks = 0;
    retry_blocks = 1;
    min_credits = CREDITS;
    stat_no_credit = 0;
    stat_read_latency = 0;
    stat_reads = 0;
    stat_wb_data_wait = 0;
    stat_wbs = 0;
    stat_issue_delay = 0.0;
    stat_line_low = 0;
    stat_owner_idle = 0;
    stat_issued = 0;
    stat_tag_idle = 0;
    stat_tag_reuses = 0;
    for (int t = 0; t < 32; t++) tag_free_step[t] = -1;
    stat_no_line = 0;
    stat_reads_held = 0;
    stat_held_clocks = 0;
    for (int i = 0; i < 3; i++) credit_leads[i] = 0;
    generation = 0;
    pri_force = -1;
    last_dout_beat0_step = -10;
    last_dout_tag = '0;
    last_dout_snoop = 0;
    for (int l = 0; l < LINES_MAX; l++) begin
      owner[l] = OWNER_NONE;
      others_have[l] = 0;
      mem[l] = '0;
      other_value[l] = '0;
    end
    clear_traffic();
    directed.delete();
    other_req_lines = '0;
    fab_arb_pri_in = 0;
    drive_idle();
  end

  int            generation;

  function automatic void init_memory();
    generation++;
    for (int l = 0; l < LINES_MAX; l++) begin
      mem[l] = start_line(l, generation);
      truth[l] = mem[l];
      owner[l] = OWNER_NONE;
      others_have[l] = 0;
    end
    reset_registers();
  endfunction

  // Every line starts over from fresh memory after a reset has lost data.
  function automatic void resync_lines();
    generation++;
    for (int l = 0; l < LINES_MAX; l++) begin
      mem[l] = start_line(l, generation);
      truth[l] = mem[l];
      owner[l] = OWNER_NONE;
      others_have[l] = 0;
    end
  endfunction

  function automatic void drive_idle();
    fab_snp_valid = 0;
    fab_snp_cmd = '0;
    fab_snp_addr = '0;
    fab_snp_id = '0;
    fab_snp_data = '0;
    fab_rsp_in_valid = 0;
    fab_rsp_in_code = '0;
    fab_rsp_in_tag = '0;
    fab_rsp_in_excl = 0;
    fab_din_valid = 0;
    fab_din_tag = '0;
    fab_din_beat = 0;
    fab_din_data = '0;
    fab_din_check = '0;
  endfunction

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic int burst();
    int value;
    value = int'(reg_value[1][3:0]);
    return (value == 0) ? 1 : value;
  endfunction

  function automatic logic [63:0] saturate(logic [63:0] value);
    return (value == '1) ? value : value + 1;
  endfunction

  function automatic void count(int register);
    if (register == 7) begin
      inbound_with = saturate(inbound_with);
      inbound_without = saturate(inbound_without);
    end else begin
      reg_value[register] = saturate(reg_value[register]);
    end
  endfunction

  function automatic bit line_busy(int line);
    foreach (in_order[i]) if (in_order[i].line == line) return 1;
    foreach (deferred[i]) if (deferred[i].line == line) return 1;
    if (retry_blocks) foreach (retry_wait[i]) if (retry_wait[i].line == line) return 1;
    return 0;
  endfunction

  function automatic bit unresolved(int line);
    foreach (effects[i]) if (effects[i].line == line) return 1;
    return 0;
  endfunction

  function automatic string show_line(int line);
    return $sformatf("line %0d (0x%0h)", line, line_addr(line));
  endfunction

  // Value of a line at its order point; the shared read grant follows the sharers
  function automatic void serve_read(req_rec r);
    logic [511:0] value;
    int           l;
    l = r.line;
    if (owner[l] == OWNER_UNIT) begin
      error($sformatf("fabric: read of %s ordered while the unit already owns it (bench model)", show_line(l)));
    end
    value = (owner[l] == OWNER_OTHER) ? other_value[l] : mem[l];
    if (!r.lax && value !== truth[l]) begin
      error_kind("stale read", $sformatf("fabric: %s is stale at the order point of tag %0d: modified data was lost before it",
                      show_line(l), r.tag));
      truth[l] = value;
    end
    r.data = value;
    r.data_known = 1;
    trace(l, $sformatf("read tag %0d served from %0d value %0h", r.tag, owner[l], value[31:0]));
    if (r.kind == CMD_RD_OWN) begin
      owner[l] = OWNER_UNIT;
      others_have[l] = 0;
      r.excl = 1;
    end else begin
      if (owner[l] == OWNER_OTHER) begin
        mem[l] = other_value[l];
        owner[l] = OWNER_NONE;
        others_have[l] = 1;
      end
      // A late read was already answered, shared
      if (!r.lazy) r.excl = !others_have[l] && chance(excl_pct);
      if (r.excl) owner[l] = OWNER_UNIT;
    end
  endfunction

  function automatic void queue_beats(req_rec r);
    beat_rec b0;
    beat_rec b1;
    longint  first;
    first = r.issue_step + read_latency;
    if (first <= step) first = step + 1;
    b0 = new;
    b0.r = r;
    b0.beat = 0;
    b0.earliest = first;
    b1 = new;
    b1.r = r;
    b1.beat = 1;
    b1.earliest = first + 1;
    beats.push_back(b0);
    beats.push_back(b1);
  endfunction

  // --------------------------------------------------------------------------
  // Requests of the unit
  // --------------------------------------------------------------------------

  function automatic void check_arbitration();
    int  legal;
    legal = (owner_at[(step + 2) % 4] == arb_id) && (owner_at[(step + 3) % 4] == arb_id) && (owner_at[step % 4] == arb_id);
    if (!legal) error($sformatf("arbitration: request presented while the unit does not own the bus (owner %0d, %0d, %0d)",
                                owner_at[(step + 2) % 4], owner_at[(step + 3) % 4], owner_at[step % 4]));
    if (pri_at[(step + 3) % 4]) error("arbitration: request presented while the priority agent's line was captured high");
    if (others_at[(step + 2) % 4]) begin
      tenure_counted++;
      if (tenure_counted > burst()) error($sformatf("arbitration: %0d requests in one tenure while another agent waits, BURST is %0d",
                                                   tenure_counted, burst()));
      if (tenure_counted == burst()) must_drop_by = step + 3;
    end
  endfunction

  // Issue order of interface 4.3: reads keep their order, and a request may
  // pass only waiting writebacks of other lines
  // A request accepted before a reset stays matchable, because the fabric
  // side presents what it fetched until it sees the reset. A live request
  // of the same kind and address is matched first.
  function automatic req_rec match_accepted(int kind, logic [45:0] addr);
    req_rec a;
    int     index;
    int     reset_index;
    while (accepted.size() > 0 && accepted[0].cancelled)
      void'(accepted.pop_front());
    index = -1;
    reset_index = -1;
    foreach (accepted[i]) begin
      a = accepted[i];
      if (a.kind == kind && ((kind == CMD_WRITEBACK) ? (a.addr[45:6] == addr[45:6]) : (a.addr == addr))) begin
        if (a.dropped || a.may_drop) begin
          if (reset_index < 0) reset_index = i;
        end else if (index < 0) begin
          index = i;
        end
      end
    end
    if (index < 0) index = reset_index;
    if (index < 0) return null;
    for (int i = 0; i < index; i++) begin
      a = accepted[i];
      if (a.cancelled || a.dropped || a.may_drop) continue;
      if (a.kind != CMD_WRITEBACK || a.addr[45:6] == addr[45:6])
        error_kind("issue order", $sformatf("fabric: request cmd %0d addr 0x%0h issued ahead of the earlier accepted cmd %0d addr 0x%0h",
                                            kind, addr, a.kind, a.addr));
    end
    a = accepted[index];
    accepted.delete(index);
    return a;
  endfunction

  // A line that the unit kept over a fabric reset, issued as its own
  // writeback ahead of every request accepted after the reset
  function automatic req_rec take_kept(logic [45:0] addr);
    inbound_rec s;
    req_rec     r;
    req_rec     o;
    string      reason;
    foreach (reset_probes[i]) begin
      s = reset_probes[i];
      if (s.kept_rec == null && s.line >= 0 && (s.probe_result == 2 || s.source == SRC_FILL)) begin
        if (line_addr(s.line) >> 6 == addr >> 6) begin
          if (!kept_allowed(s)) begin
            reason = "";
            if (s.source_rec != null) if (s.source_rec.double_bit) reason = ", and its fill a double-bit error";
            error_kind("kept line", $sformatf("fabric: %s written back after the fabric reset, but seq %0d had %0d beats of its snoop data out by the edge at which the unit took its reset%s",
                                              show_line(s.line), s.seq, s.beats_at_reset, reason));
          end
          r = new;
          r.kind = CMD_WRITEBACK;
          r.line = s.line;
          r.addr = line_addr(s.line);
          if (s.probe_result == 2) r.data = s.probe_data;
          else r.data = s.source_rec.data;
          r.data_known = 1;
          r.wd_sent = 1;
          r.kept = 1;
          r.lax = s.line < lines;
          r.hold_response = hold_kept;
          s.kept_rec = r;
          kept_lines.push_back(r);
          if (issued_after_release.exists(s.line)) error_kind("kept order", $sformatf("fabric: kept %s issued after a request of its line accepted after the fabric reset", show_line(s.line)));
          return r;
        end
      end
    end
    foreach (reset_owed[i]) begin
      o = reset_owed[i];
      if (o.again_rec == null && line_addr(o.line) >> 6 == addr >> 6) begin
        if (o.keep_void)
          error_kind("cancelled writeback issued", $sformatf("fabric: writeback of %s issued after the fabric reset, but beat 1 of the snoop data of seq %0d, which cancelled it, was presented by the edge at which the unit took its reset",
                                                             show_line(o.line), o.cancel_seq));
        if (!o.wd_sent && !o.keep_may)
          error($sformatf("fabric: kept writeback of %s presented before the cluster gave its data", show_line(o.line)));
        r = new;
        r.kind = CMD_WRITEBACK;
        r.line = o.line;
        r.addr = line_addr(r.line);
        r.attr = o.attr;
        r.data = o.data;
        r.data_known = 1;
        r.wd_sent = 1;
        r.kept = 1;
        r.again = 1;
        r.keep_may = o.keep_may;
        r.lax = o.lax || o.keep_may || o.line < lines;
        r.accept_time = o.accept_time;
        r.hold_response = hold_kept;
        o.again_rec = r;
        kept_lines.push_back(r);
        if (issued_after_release.exists(o.line)) error_kind("kept order", $sformatf("fabric: kept writeback of %s issued after a request of its line accepted after the fabric reset", show_line(o.line)));
        return r;
      end
    end
    return null;
  endfunction

  function automatic void unit_request();
    effect_rec e;
    int     kind;
    req_rec r;
    int     tag;
    tag = int'(fab_req_tag);
    if (in_reset) begin
      error("fabric: request presented during the fabric reset");
      return;
    end
    check_arbitration();
    if (fab_req_agent != 2'(arb_id)) error($sformatf("fabric: fab_req_agent %0d, fab_arb_id is %0d", fab_req_agent, arb_id));
    case (fab_req_cmd)
      3'd0: kind = CMD_RD_SHARED;
      3'd1: kind = CMD_RD_OWN;
      3'd3: kind = CMD_WRITEBACK;
      default: begin
        error($sformatf("fabric: request command %0d is not an outbound command", fab_req_cmd));
        return;
      end
    endcase
    if (measure) window_requests_out++;
    r = by_tag[tag];
    if (r != null) begin
      if (r.last_code != RSP_RETRY) begin
        error($sformatf("fabric: tag %0d issued again while its transaction is open", tag));
        return;
      end
      if (r.kind != kind || r.addr[45:6] != fab_req_addr[45:6]) error($sformatf("fabric: retried tag %0d comes back with another request", tag));
      if (step - r.retry_step < 8) error($sformatf("fabric: tag %0d issued again %0d clocks after its RETRY", tag, step - r.retry_step));
      if (retry_wait.size() > 0) begin
        if (retry_wait[0] != r) error($sformatf("fabric: retried tag %0d issued out of retry order", tag));
      end
      foreach (retry_wait[i]) if (retry_wait[i] == r) begin
        retry_wait.delete(i);
        break;
      end
    end else begin
      if (retry_wait.size() > 0) begin
        if (step - retry_wait[0].retry_step > 64)
          error($sformatf("fabric: new request issued while tag %0d, retried %0d clocks ago, waits", retry_wait[0].tag,
                          step - retry_wait[0].retry_step));
      end
      r = (kind == CMD_WRITEBACK) ? take_kept(fab_req_addr) : null;
      if (r == null) r = match_accepted(kind, fab_req_addr);
      if (r == null) begin
        if (dropped_retry[tag] != null && dropped_retry[tag].kind == kind && dropped_retry[tag].addr[45:6] == fab_req_addr[45:6])
          error($sformatf("fabric: retried tag %0d presented again after the core reset reached the fabric side", tag));
        else
          error($sformatf("fabric: request cmd %0d addr 0x%0h tag %0d was never accepted from the cluster", kind, fab_req_addr, tag));
        return;
      end
      if (r.cancelled) error_kind("cancelled writeback issued", $sformatf("fabric: writeback of %s issued after a snoop cancelled it", show_line(r.line)));
      r.tag = tag;
      by_tag[tag] = r;
      dropped_retry[tag] = null;
      if (measure) begin
        stat_issue_delay += edge_time - r.accept_time;
        stat_issued++;
        if (tag_free_step[tag] >= 0) begin
          stat_tag_idle += step - tag_free_step[tag];
          stat_tag_reuses++;
        end
      end
    end
    if (r.kept && fab_req_attr !== 8'd0 && !(r.keep_may && fab_req_attr === r.attr))
      error($sformatf("fabric: kept %s carries attributes 0x%02h, not 0", show_line(r.line), fab_req_attr));
    if (!r.kept && fab_release_time > 0 && r.accept_time > fab_release_time) issued_after_release[r.line] = 1;
    if (!r.kept && fab_req_attr !== r.attr) error($sformatf("fabric: tag %0d carries attributes 0x%02h, the core gave 0x%02h", tag, fab_req_attr, r.attr));
    if (kind == CMD_WRITEBACK && fab_req_addr[5:0] != 0) error($sformatf("fabric: writeback address 0x%0h is not line-aligned", fab_req_addr));
    // Model-check cases M1 and M2
    if (order_checks) begin
      foreach (in_order[i]) if (in_order[i].kind == CMD_WRITEBACK && in_order[i].line == r.line && in_order[i] != r)
        error($sformatf("M1: request to %s presented while a writeback of the line waits for its response", show_line(r.line)));
      foreach (retry_wait[i]) if (retry_wait[i] != r && r.issues == 0)
        error($sformatf("M2: new request to %s issued while retried tag %0d waits", show_line(r.line), retry_wait[i].tag));
    end
    trace(r.line, $sformatf("issued kind %0d tag %0d", r.kind, tag));
    r.issues++;
    r.issue_step = step;
    r.last_code = -1;
    r.plan_step = (kind == CMD_WRITEBACK) ? step + 2 : step + read_latency - 4;
    in_order.push_back(r);
    if (kind == CMD_WRITEBACK) begin
      r.dout_beats = 0;
      wb_data_wait.push_back(r);
      r.same_edge = 0;
      foreach (effects[i]) begin
        if (!r.same_edge && effects[i].s != null) begin
          if (effects[i].line == r.line && effects[i].s.cap_step + 1 == step) begin
            e = new;
            e.r = r;
            e.line = r.line;
            effects.insert(i, e);
            r.same_edge = 1;
          end
        end
      end
      foreach (inbound[i]) begin
        if (inbound[i].line == r.line && inbound[i].snooped && inbound[i].cap_step + 1 < step && !inbound[i].result_seen) begin
          error($sformatf("fabric: writeback of %s issued while inbound seq %0d to the line has no result", show_line(r.line),
                          inbound[i].seq));
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Data out
  // --------------------------------------------------------------------------

  // Mode 0 fresh check bits, 1 the lost-data pattern, 2 either
  function automatic void check_fresh(string what, logic [255:0] data, logic [31:0] check, int mode, output bit poisoned);
    logic [31:0] fresh;
    fresh = ecc_beat(data);
    poisoned = 0;
    if (mode != 1 && check === fresh) return;
    if (mode != 0 && check === (fresh ^ 32'h0303_0303)) begin
      poisoned = 1;
      return;
    end
    error($sformatf("%s: check bits 0x%08h, expected %s of 0x%08h", what, check, mode == 1 ? string'("the lost-data pattern") : string'("fresh bits"),
                    fresh));
  endfunction

  // Line owed as snoop data, where the bench knows its value
  function automatic bit owed_line(inbound_rec s, output logic [511:0] value);
    value = 'x;
    if (s.lax || (s.source_rec == null && s.source != SRC_PROBE)) return 0;
    case (s.source)
      SRC_PROBE: begin
        value = s.probe_data;
        return s.probe_data_known;
      end
      SRC_FILL: begin
        value = s.source_rec.data;
        return s.source_rec.data_known;
      end
      SRC_WRITEBACK: begin
        value = s.source_rec.data;
        return 1;
      end
      default: return 0;
    endcase
  endfunction

  function automatic void data_out();
    int mode;
    logic [511:0] expect_line;
    req_rec r;
    inbound_rec s;
    inbound_rec later;
    logic [511:0] later_value;
    bit later_known;
    bit older_known;
    bit poisoned;
    if (measure) window_beats_out++;
    if (dout_open) begin
      if (!(fab_dout_beat == 1 && fab_dout_tag == last_dout_tag && fab_dout_snoop == last_dout_snoop && last_dout_beat0_step == step - 1))
        error("fabric: the two beats of a line on fab_dout are not on consecutive clocks");
      dout_open = 0;
    end else if (fab_dout_beat != 0) begin
      error($sformatf("fabric: fab_dout beat 1 without beat 0 (tag %0d)", fab_dout_tag));
    end else begin
      dout_open = 1;
      last_dout_beat0_step = step;
      last_dout_tag = fab_dout_tag;
      last_dout_snoop = fab_dout_snoop;
    end

    if (!fab_dout_snoop) begin
      if (wb_data_wait.size() == 0) begin
        error($sformatf("fabric: writeback data beat for tag %0d with no writeback issued", fab_dout_tag));
        return;
      end
      r = wb_data_wait[0];
      if (fab_dout_tag != 5'(r.tag)) error($sformatf("fabric: writeback data for tag %0d, the oldest issued writeback is tag %0d",
                                                     fab_dout_tag, r.tag));
      if (int'(fab_dout_beat) != r.dout_beats) error($sformatf("fabric: writeback beat %0d out of order", fab_dout_beat));
      if (!r.wd_sent) error($sformatf("fabric: writeback tag %0d sent before the cluster gave its data", r.tag));
      check_fresh($sformatf("writeback tag %0d beat %0d", r.tag, fab_dout_beat), fab_dout_data, fab_dout_check, 0, poisoned);
      if (fab_dout_data !== r.data[256*fab_dout_beat +: 256])
        error($sformatf("fabric: writeback of %s tag %0d beat %0d carries the wrong data", show_line(r.line), r.tag, fab_dout_beat));
      r.dout_beats++;
      if (r.dout_beats == 2 && measure) begin
        stat_wb_data_wait += step - r.issue_step;
        stat_wbs++;
      end
      if (r.dout_beats == 2) begin
        r.dout_step = step;
        void'(wb_data_wait.pop_front());
        if (measure) window_lines_out++;
      end
    end else begin
      s = hitm_wait[fab_dout_tag];
      if (s == null) begin
        error($sformatf("fabric: snoop data for sequence %0d without a hitm result", fab_dout_tag));
        return;
      end

      // Two lines owed under one tag are told apart by their data. A beat 0
      // that carries only the later line's is taken as that line's.
      later = hitm_next[fab_dout_tag];
      if (later != null && fab_dout_beat == 0) begin
        later_known = owed_line(later, later_value);
        older_known = owed_line(s, expect_line);
        if (later_known && fab_dout_data === later_value[255:0] && !(older_known && fab_dout_data === expect_line[255:0])) begin
          error_kind("credit order, early line", $sformatf("fabric: snoop data of inbound request %0d (seq %0d, %s) on fab_dout at edge %0d, before beat 1 of the snoop data of request %0d (%s)",
                                                           later.index, later.seq, show_line(later.line), step, s.index, show_line(s.line)));
          hitm_next[fab_dout_tag] = s;
          hitm_wait[fab_dout_tag] = later;
          s = later;
        end
      end

      if (int'(fab_dout_beat) != s.data_beats) error($sformatf("fabric: snoop data beat %0d of seq %0d out of order", fab_dout_beat, s.seq));
      mode = 0;
      if (s.lax) mode = 2;
      else if (s.source == SRC_FILL && s.source_rec != null) begin
        if (s.source_rec.double_bit) mode = 1;
      end
      check_fresh($sformatf("snoop data seq %0d beat %0d", s.seq, fab_dout_beat), fab_dout_data, fab_dout_check, mode, poisoned);
      if (poisoned) s.poisoned = 1;
      s.snoop_data[256*fab_dout_beat +: 256] = fab_dout_data;
      if (!poisoned && !s.lax) begin
        case (s.source)
          SRC_PROBE:     expect_line = s.probe_data;
          SRC_FILL:      expect_line = s.source_rec.data;
          SRC_WRITEBACK: expect_line = s.source_rec.data;
          default:       expect_line = 'x;
        endcase
        if (s.source == SRC_PROBE && !s.probe_data_known) error($sformatf("fabric: snoop data seq %0d before the cluster sent it", s.seq));
        if (s.source == SRC_FILL) begin
          if (!s.source_rec.data_known) error($sformatf("fabric: snoop data seq %0d before its fill arrived", s.seq));
        end
        if (s.source == SRC_NONE) error_kind("snoop data source", $sformatf("fabric: snoop data seq %0d with no modified source", s.seq));
        else if (fab_dout_data !== expect_line[256*fab_dout_beat +: 256])
          error($sformatf("fabric: snoop data of seq %0d (%s, source %0d) beat %0d is wrong", s.seq, show_line(s.line), s.source,
                          fab_dout_beat));
      end
      s.data_beats++;
      if (s.data_beats == 2) begin
        s.dout_time = edge_time;
        s.dout_step = step;
        hitm_wait[fab_dout_tag] = hitm_next[fab_dout_tag];
        hitm_next[fab_dout_tag] = null;
        if (measure) window_lines_out++;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Snoop results, credits and configuration responses
  // --------------------------------------------------------------------------

  function automatic void snoop_result();
    inbound_rec s;
    bit         exp_hit;
    bit         exp_hitm;
    if (inbound.size() == 0) begin
      error("fabric: snoop result with no inbound request waiting");
      return;
    end
    s = inbound.pop_front();
    trace(s.line, $sformatf("result seq %0d hit %0d hitm %0d", s.seq, fab_snr_hit, fab_snr_hitm));
    s.result_seen = 1;
    s.result_step = step;
    s.result_time = edge_time;
    s.res_hit = fab_snr_hit;
    s.res_hitm = fab_snr_hitm;
    results_since_reset++;
    results_seen++;
    exp_hit = 0;
    exp_hitm = 0;
    if (s.core_down && s.probed) error($sformatf("fabric: seq %0d captured during the core reset was probed", s.seq));
    if (s.core_down && (fab_snr_hit || fab_snr_hitm)) error($sformatf("fabric: seq %0d captured during the core reset is not answered as a miss", s.seq));
    if (s.snooped && !s.lax) begin
      if (s.probed) begin
        if (!s.expected) error($sformatf("fabric: result of seq %0d before its probe was answered", s.seq));
        exp_hit = s.exp_hit;
        exp_hitm = s.exp_hitm;
        if (s.response_time == 0) error($sformatf("fabric: result of seq %0d before the cluster answered its probe", s.seq));
      end else begin
        if (!s.unprobed_ok) error($sformatf("fabric: result of seq %0d (%s) without a probe while the core side is up", s.seq, show_line(s.line)));
        // Answered without a probe: no probe may follow
        foreach (probe_wait[i]) if (probe_wait[i] == s) begin
          probe_wait.delete(i);
          break;
        end
      end
    end
    if (!s.lax && (fab_snr_hit !== exp_hit || fab_snr_hitm !== exp_hitm)) begin
      error_kind("snoop result", $sformatf("fabric: snoop result seq %0d cmd %0d %s: hit %0d hitm %0d, expected hit %0d hitm %0d (unit state %0d, probe %0d%s)",
                      s.seq, s.cmd, show_line(s.line), fab_snr_hit, fab_snr_hitm, exp_hit, exp_hitm, s.unit_state,
                      s.probe_result, s.detail));
    end
    if (fab_snr_hitm && measure) begin
      window_snoop_lines++;
      if (s.source == SRC_PROBE) window_lines_probe++;
      if (s.source == SRC_FILL) window_lines_fill++;
      if (s.source == SRC_WRITEBACK) window_lines_wb++;
    end
    if (fab_snr_hitm) begin
      if (hitm_wait[s.seq] == null) begin
        hitm_wait[s.seq] = s;
      end else begin
        // Beat 1 of the older line at this same edge is taken after the
        // result, and leaves one line owed
        if (!(hitm_wait[s.seq].data_beats == 1 && fab_dout_valid && fab_dout_snoop && fab_dout_beat && fab_dout_tag == 5'(s.seq)))
          error_kind("credit order, shared tag", $sformatf("fabric: hitm result of inbound request %0d (seq %0d) at edge %0d while request %0d owes beat %0d of its snoop data, so two owed lines share the tag",
                                                           s.index, s.seq, step, hitm_wait[s.seq].index, hitm_wait[s.seq].data_beats));
        if (hitm_next[s.seq] != null) error($sformatf("fabric: a third line owed under sequence %0d", s.seq));
        hitm_next[s.seq] = s;
      end
    end
    if (s.source == SRC_WRITEBACK && s.source_rec != null) begin
      foreach (retry_wait[i]) if (retry_wait[i] == s.source_rec) begin
        retry_wait.delete(i);
        finish_tag(s.source_rec);
        break;
      end
    end
    if (s.snooped && s.probed && s.response_time > 0) time_result(s);
  endfunction

  // Result bound, for every result but those left out
  function automatic void time_result(inbound_rec s);
    real   lat;
    int    clocks;
    string untimed;
    untimed = "";
    if (!bounds_apply || s.response_time < nominal_since) untimed = "result, clock below its rate";
    else if (in_reset_window(s.cap_time) || reset_start > s.cap_time) untimed = "result, reset";
    else if (s.result_exempt) untimed = "result, an answer not at the answer time";
    if (untimed != "") begin
      count_untimed(untimed);
      return;
    end
    lat = (edge_time - s.response_time) / fab_period;
    clocks = int'($ceil(lat - 0.001));
    results_timed++;
    if (lat > max_result_latency) max_result_latency = lat;
    if (clocks > RESULT_BOUND)
      error_kind("result bound", $sformatf("result bound: seq %0d cmd %0d to %s presented %0d fabric clocks after its probe response (%0.2f), the bound is %0d; response taken %0.3f ns, result presented %0.3f ns, %0d inbound requests waiting",
                                           s.seq, s.cmd, show_line(s.line), clocks, lat, RESULT_BOUND, s.response_time, edge_time, inbound.size()));
  endfunction

  // Credit order
  function automatic void credit_order(int pulse);
    credit_rec w;
    if (pulse < FABRIC_TAGS || inbound_count <= pulse - FABRIC_TAGS) return;
    w = new;
    w.pulse = pulse;
    w.step = step;
    w.owner = by_seq[pulse % FABRIC_TAGS];
    if (w.owner == null || w.owner.index != pulse - FABRIC_TAGS) begin
      error($sformatf("fabric: credit pulse %0d at edge %0d finds no record of inbound request %0d", pulse, step, pulse - FABRIC_TAGS));
      return;
    end
    credit_waits.push_back(w);
  endfunction

  // Pulse P may come while request P - 32 still owes its line, but then beat 1
  // of that line must be presented by the second edge after the pulse
  // (interface 4.5). Checked after the edge's beats and results, since beat 1
  // may be presented at the pulse's own edge.
  function automatic void credit_deadlines();
    credit_rec  open [$];
    inbound_rec s;
    foreach (credit_waits[i]) begin
      s = credit_waits[i].owner;
      if (s.result_seen && !s.res_hitm) continue;
      if (s.data_beats == 2) begin
        if (s.dout_step > credit_waits[i].step + 2)
          credit_late(credit_waits[i], $sformatf("was presented at edge %0d", s.dout_step));
        else if (s.dout_step >= credit_waits[i].step)
          credit_leads[s.dout_step - credit_waits[i].step]++;
        continue;
      end
      if (s.result_seen && step >= credit_waits[i].step + 2) begin
        credit_late(credit_waits[i], $sformatf("was not presented by edge %0d", step));
        continue;
      end
      open.push_back(credit_waits[i]);
    end
    credit_waits = open;
  endfunction

  function automatic void credit_late(credit_rec w, string beat);
    error_kind("credit order", $sformatf("fabric: credit pulse %0d at edge %0d, which admits inbound request %0d, came while request %0d (seq %0d, %s) owed its snoop data, and beat 1 %s, more than two edges after the pulse",
                                         w.pulse, w.step, w.pulse, w.owner.index, w.owner.seq, show_line(w.owner.line), beat));
  endfunction

  // A kept line that was in the unit before the fabric reset holds the
  // credits until its writeback is answered (interface 7.1). Those whose beat
  // 0 was transferred on core_wd before the fall are certain to qualify.
  function automatic void credit_pulse();
    inbound_rec s;
    credit_order(credit_returns);
    credit_times.push_back(edge_time);
    credit_steps.push_back(step);
    credits++;
    credit_returns++;
    if (credit_returns == 1) begin
      first_credit_step = step;
      foreach (reset_probes[i]) begin
        s = reset_probes[i];
        if (s.pinned && kept_owed(s) && !kept_answered(s))
          error_kind("kept credit", $sformatf("fabric: inbound credit after the fabric reset while the kept %s, in the unit before the reset, is %s",
                                              show_line(s.line), s.kept_rec == null ? string'("not written back") : string'("not answered")));
      end
    end
    if (credits > CREDITS) error($sformatf("fabric: credit returned beyond %0d", CREDITS));
    if (credit_returns > CREDITS + results_since_reset)
      error($sformatf("fabric: %0d credits returned for %0d results since the reset", credit_returns, results_since_reset));
  endfunction

  function automatic void config_response();
    inbound_rec  c;
    int          expect_code;
    int          reg_index;
    logic [15:0] lane_value;
    logic [63:0] delta;
    if (cfg_wait.size() == 0) begin
      error("fabric: configuration response with no packet waiting");
      return;
    end
    c = cfg_wait.pop_front();
    reg_index = int'(c.addr[9:3]);
    expect_code = (reg_index < 8) ? 0 : 1;
    if (fab_rsp_out_id !== c.id) error($sformatf("fabric: configuration response id 0x%02h, expected 0x%02h", fab_rsp_out_id, c.id));
    if (fab_rsp_out_code !== 3'(expect_code)) error($sformatf("fabric: configuration response code %0d for register %0d, expected %0d",
                                                             fab_rsp_out_code, reg_index, expect_code));
    // INBOUND may count a packet before or after its own access; the first answer fixes which
    if (reg_index == 7 && inbound_order < 0) begin
      if (fab_rsp_out_data === c.snoop_data[63:0]) inbound_order = 0;
      else if (fab_rsp_out_data === c.snoop_data[127:64]) inbound_order = 1;
      if (inbound_order >= 0) note($sformatf("INBOUND counts a packet %s its own access", inbound_order == 0 ? string'("before") : string'("after")));
    end
    if (reg_index == 7 && inbound_order == 1) c.snoop_data[63:0] = c.snoop_data[127:64];
    // Around a write of INBOUND the packet's own count may land on either side of the
    // write, so the written lane is checked and the next read brings the bench back in step.
    if (reg_index == 7 && c.cmd == IN_UC_WRITE) begin
      lane_value = fab_rsp_out_data[16*int'(c.addr[2:1]) +: 16];
      if (lane_value !== c.data && lane_value !== c.data + 16'd1)
        error($sformatf("fabric: write of INBOUND lane %0d answers 0x%04h, written 0x%04h", c.addr[2:1], lane_value, c.data));
      inbound_loose = 1;
      return;
    end
    if (reg_index == 7 && inbound_loose) begin
      delta = fab_rsp_out_data - c.snoop_data[63:0];
      if (delta > 64'd2 && -delta > 64'd2)
        error($sformatf("fabric: INBOUND reads 0x%016h after a write, expected near 0x%016h", fab_rsp_out_data, c.snoop_data[63:0]));
      inbound_with = inbound_with + delta;
      inbound_without = inbound_without + delta;
      inbound_loose = 0;
      return;
    end
    // Beats still in the decode pipeline reach a counter after the bench's
    // snapshot, so a write answer is judged on its written lane only.
    if (reg_index == lane_only_register && c.cmd == IN_UC_WRITE) begin
      lane_value = fab_rsp_out_data[16*int'(c.addr[2:1]) +: 16];
      if (lane_value !== c.data)
        error($sformatf("fabric: write of register %0d lane %0d answers 0x%04h, written 0x%04h", reg_index, c.addr[2:1], lane_value, c.data));
      return;
    end
    if (fab_rsp_out_data !== c.snoop_data[63:0])
      error($sformatf("fabric: configuration %s of register %0d answers 0x%016h, expected 0x%016h",
                      c.cmd == IN_UC_WRITE ? string'("write") : string'("read"), reg_index, fab_rsp_out_data, c.snoop_data[63:0]));
  endfunction

  // Expected answer of a configuration packet, taken when it is captured.
  // INBOUND is kept both ways, counting the packet ahead of and after its own access.
  function automatic void config_access(inbound_rec c);
    int          reg_index;
    int          lane;
    logic [63:0] value;
    reg_index = int'(c.addr[9:3]);
    lane = int'(c.addr[2:1]);
    c.snoop_data = '0;
    inbound_with = saturate(inbound_with);
    if (reg_index == 7) begin
      if (c.cmd == IN_UC_WRITE) begin
        inbound_with[16*lane +: 16] = c.data;
        inbound_without[16*lane +: 16] = c.data;
      end
      c.snoop_data[63:0] = inbound_with;
      c.snoop_data[127:64] = inbound_without;
      inbound_without = saturate(inbound_without);
      if (inbound_order == 0) inbound_without = inbound_with;
      if (inbound_order == 1) inbound_with = inbound_without;
      return;
    end
    inbound_without = saturate(inbound_without);
    if (reg_index >= 8) return;
    if (c.cmd == IN_UC_WRITE && reg_index != 0) begin
      value = reg_value[reg_index];
      value[16*lane +: 16] = c.data;
      if (reg_index == 1) value = {60'd0, value[3:0]};
      reg_value[reg_index] = value;
    end
    if (reg_index == 1) c.snoop_data[63:0] = (reg_value[1][3:0] == 0) ? 64'd1 : reg_value[1];
    else c.snoop_data[63:0] = reg_value[reg_index];
  endfunction

  // --------------------------------------------------------------------------
  // Effects of inbound requests and late reads, in fabric order per line
  // --------------------------------------------------------------------------

  function automatic void note_arrival(int line, logic [511:0] value);
    if (!arrivals.exists(line)) return;
    arrivals[line]++;
    arrival_data[line] = value;
  endfunction

  function automatic bit resolve_inbound(inbound_rec s);
    int           l;
    logic [511:0] value;
    l = s.line;
    if (!s.result_seen) return 0;
    if (s.res_hitm && s.data_beats < 2) return 0;
    value = (owner[l] == OWNER_OTHER) ? other_value[l] : mem[l];
    if (s.res_hitm) begin
      if (s.poisoned) begin
        value = fresh_line();
        truth[l] = value;
      end else begin
        if (!s.lax && s.snoop_data !== truth[l]) error_kind("snoop data value", $sformatf("fabric: snoop data of seq %0d is not the current value of %s", s.seq, show_line(l)));
        value = s.snoop_data;
        note_arrival(l, value);
      end
    end else if (!s.lax && value !== truth[l]) begin
      error_kind("lost data", $sformatf("fabric: seq %0d to %s answered without modified data, but the cluster side held a newer value (lost data)",
                      s.seq, show_line(l)));
    end
    if (s.lax) truth[l] = value;
    if (!s.lax) begin
      for (int c = 0; c < 4; c++) begin
        if (s.cmd != IN_READ_LINE && cluster_state[l*4+c] != 0)
          error_kind("copy after ownership", $sformatf("fabric: core %0d keeps %s in state %0d after seq %0d took ownership", c, show_line(l),
                          cluster_state[l*4+c], s.seq));
        if (s.cmd == IN_READ_LINE && cluster_state[l*4+c] >= 2)
          error_kind("owner after read", $sformatf("fabric: core %0d keeps %s owned after seq %0d read it", c, show_line(l), s.seq));
      end
    end
    if (s.cmd == IN_READ_LINE) begin
      mem[l] = value;
      owner[l] = OWNER_NONE;
      others_have[l] = 1;
    end else begin
      owner[l] = OWNER_OTHER;
      other_value[l] = chance(60) ? fresh_line() : value;
      others_have[l] = 1;
    end
    truth[l] = (owner[l] == OWNER_OTHER) ? other_value[l] : mem[l];
    s.resolved = 1;
    s.resolved_value = value;
    trace(l, $sformatf("seq %0d resolved, owner %0d, truth %0h", s.seq, owner[l], truth[l][31:0]));
    return 1;
  endfunction

  function automatic void resolve_effects();
    bit done;
    effect_rec e;
    int busy [int];
    for (int i = 0; i < effects.size(); i++) begin
      e = effects[i];
      if (busy.exists(e.line)) continue;
      if (e.s != null) done = resolve_inbound(e.s);
      else if (e.r.kind == CMD_WRITEBACK) done = e.r.done;
      else begin
        serve_read(e.r);
        done = 1;
      end
      if (done) begin
        effects.delete(i);
        i--;
      end else begin
        busy[e.line] = 1;
      end
    end
  endfunction

  // A fill that failed after its order point leaves no owner in the unit
  function automatic void release_failed();
    int l;
    while (failed_fills.size() > 0) begin
      l = failed_fills.pop_front();
      if (owner[l] == OWNER_UNIT && !cluster_owns(l)) begin
        owner[l] = OWNER_NONE;
        mem[l] = truth[l];
        trace(l, "failed fill releases the unit's ownership");
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  function automatic void drive_response(int code, int tag, bit excl, req_rec r = null);
    fab_rsp_in_valid = 1;
    fab_rsp_in_code = 3'(code);
    fab_rsp_in_tag = 5'(tag);
    fab_rsp_in_excl = excl;
    driven_step = step;
    driven_rec = r;
    driven_code = code;
  endfunction

  function automatic void finish_tag(req_rec r);
    if (by_tag[r.tag] == r) by_tag[r.tag] = null;
    tag_free_step[r.tag] = step;
  endfunction

  // --------------------------------------------------------------------------
  // Core reset at the fabric side
  // --------------------------------------------------------------------------

  // The core side takes its reset at the third core clock edge after
  // core_rst_n falls, at most two core clocks after the cluster sees it low,
  // and the fabric side is fenced a synchroniser of three fabric clocks
  // later. One more core clock allows for a fall at the cluster's edge. From
  // then on the fabric side presents nothing of the old session, and a
  // retried request is dropped with its tag instead of being presented
  // again. One more fabric clock covers a request already in the output
  // register.
  localparam int FENCE_CLOCKS = 4;

  function automatic void drop_retry(req_rec r);
    trace(r.line, $sformatf("retried tag %0d dropped by the core reset", r.tag));
    foreach (retry_wait[i]) if (retry_wait[i] == r) begin
      retry_wait.delete(i);
      break;
    end
    finish_tag(r);
    dropped_retry[r.tag] = r;
  endfunction

  function automatic void core_fence();
    if (core_resets != core_resets_seen) begin
      core_resets_seen = core_resets;
      fence_time = core_reset_time + RESET_EDGE * core_period + FENCE_CLOCKS * fab_period;
    end
    if (fence_time < 0 || edge_time < fence_time) return;
    fence_time = -1;
    for (int t = 0; t < 32; t++) begin
      if (by_tag[t] != null) begin
        by_tag[t].fenced = 1;
        if (by_tag[t].last_code == RSP_RETRY) drop_retry(by_tag[t]);
      end
    end
  endfunction

  function automatic void answer_read(req_rec r);
    effect_rec e;
    int code;
    int l;
    l = r.line;
    code = r.forced_code;
    r.forced_code = -1;
    if (code < 0) begin
      if (owner[l] == OWNER_UNIT) code = RSP_RETRY;
      else if (unresolved(l) && !chance(lazy_pct)) code = RSP_DEFER;
      else if (fabric_random && chance(retry_pct)) code = RSP_RETRY;
      else if (fabric_random && chance(defer_pct)) code = RSP_DEFER;
      else if (fabric_random && chance(error_pct)) code = RSP_ERROR;
      else code = RSP_DATA;
    end
    if (code == RSP_DATA && owner[l] == OWNER_UNIT) code = RSP_RETRY;
    r.last_code = code;
    trace(l, $sformatf("response %0d tag %0d", code, r.tag));
    case (code)
      RSP_DATA: begin
        r.ordered = 1;
        r.order_step = step;
        if (unresolved(l)) begin
          e = new;
          e.r = r;
          e.line = l;
          effects.push_back(e);
          r.lazy = 1;
          r.excl = (r.kind == CMD_RD_OWN);
        end else begin
          serve_read(r);
        end
        drive_response(RSP_DATA, r.tag, r.excl, r);
        queue_beats(r);
      end
      RSP_DEFER: begin
        r.deferred = 1;
        r.plan_step = step + rnd_range(3, 24);
        deferred.push_back(r);
        drive_response(RSP_DEFER, r.tag, 0, r);
      end
      RSP_RETRY: begin
        r.retry_step = step;
        count(6);
        drive_response(RSP_RETRY, r.tag, 0, r);
        if (r.fenced) drop_retry(r);
        else retry_wait.push_back(r);
      end
      default: begin
        r.failed = 1;
        finish_tag(r);
        drive_response(RSP_ERROR, r.tag, 0, r);
      end
    endcase
  endfunction

  function automatic void answer_writeback(req_rec r);
    int code;
    int l;
    l = r.line;
    code = r.forced_code;
    r.forced_code = -1;
    if (r.same_edge && code == RSP_RETRY) code = RSP_DONE;
    if (code < 0) begin
      if (fabric_random && !r.same_edge && chance(wb_retry_pct)) code = RSP_RETRY;
      else if (fabric_random && chance(wb_error_pct)) code = RSP_ERROR;
      else code = RSP_DONE;
    end
    r.last_code = code;
    trace(l, $sformatf("response %0d tag %0d", code, r.tag));
    case (code)
      RSP_DONE: begin
        if (!r.lax && r.data !== truth[l]) error_kind("writeback value", $sformatf("fabric: writeback of %s does not carry its current value", show_line(l)));
        // A kept line whose fill the fabric kept at the reset may find memory current already
        if (!r.lax && owner[l] != OWNER_UNIT && !(r.kept && mem[l] === r.data))
          error_kind("writeback owner", $sformatf("fabric: writeback of %s, which the unit does not own", show_line(l)));
        mem[l] = r.data;
        owner[l] = OWNER_NONE;
        truth[l] = mem[l];
        r.done = 1;
        note_arrival(l, r.data);
        finish_tag(r);
        drive_response(RSP_DONE, r.tag, 0, r);
      end
      RSP_RETRY: begin
        r.retry_step = step;
        count(6);
        drive_response(RSP_RETRY, r.tag, 0, r);
        if (r.fenced) drop_retry(r);
        else retry_wait.push_back(r);
      end
      default: begin
        // The line is lost; memory takes a fresh value as if rewritten
        mem[l] = fresh_line();
        truth[l] = mem[l];
        owner[l] = OWNER_NONE;
        r.done = 1;
        r.failed = 1;
        finish_tag(r);
        drive_response(RSP_ERROR, r.tag, 0, r);
      end
    endcase
  endfunction

  // Reads whose answer is due while the head of the response order is a
  // writeback that still waits for its data on fab_dout, so that its DONE
  // holds them back
  function automatic void count_held(req_rec head);
    bit held;
    if (head.kind != CMD_WRITEBACK || head.dout_beats == 2 || head.hold_response) return;
    held = 0;
    for (int i = 1; i < in_order.size(); i++) begin
      if (in_order[i].kind != CMD_WRITEBACK && step >= in_order[i].plan_step && !in_order[i].hold_response) begin
        held = 1;
        if (!in_order[i].response_held) stat_reads_held++;
        in_order[i].response_held = 1;
      end
    end
    if (held) stat_held_clocks++;
  endfunction

  function automatic void responses();
    req_rec r;
    req_rec head;
    bit     head_ready;
    int     reply_index;
    head = (in_order.size() > 0) ? in_order[0] : null;
    head_ready = 0;
    if (head != null) head_ready = step >= head.plan_step && !head.hold_response && (head.kind != CMD_WRITEBACK || head.dout_beats == 2);
    if (measure && head != null) count_held(head);
    reply_index = -1;
    foreach (deferred[i]) begin
      if (reply_index < 0 && !deferred[i].hold_beats && step >= deferred[i].plan_step && !unresolved(deferred[i].line))
        reply_index = i;
    end

    if (reserved_code_once > 0 && head != null) begin
      reserved_code_once--;
      count(5);
      drive_response(6 + (reserved_code_once & 1), head.tag, 0);
      return;
    end

    if (reply_index >= 0 && (!head_ready || chance(50))) begin
      r = deferred[reply_index];
      deferred.delete(reply_index);
      r.deferred = 0;
      r.ordered = 1;
      r.order_step = step;
      r.last_code = RSP_REPLY;
      serve_read(r);
      drive_response(RSP_REPLY, r.tag, r.excl, r);
      queue_beats(r);
      return;
    end

    if (head_ready) begin
      void'(in_order.pop_front());
      if (head.kind == CMD_WRITEBACK) answer_writeback(head);
      else answer_read(head);
      if (wrong_tag_once > 0 && fab_rsp_in_code != 3'(RSP_DEFER)) begin
        wrong_tag_once--;
        count(5);
        fab_rsp_in_tag = fab_rsp_in_tag ^ 5'h11;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Read data in
  // --------------------------------------------------------------------------

  function automatic bit beat0_waiting(req_rec r, int upto);
    for (int i = 0; i < upto; i++) if (beats[i].r == r && beats[i].beat == 0) return 1;
    return 0;
  endfunction

  function automatic void data_in();
    int lane;
    int bit_a;
    int bit_b;
    int flip;
    beat_rec c;
    int          pick;
    int          eligible [$];
    beat_rec     b;
    logic [255:0] data;
    logic [31:0]  check;
    foreach (beats[i]) begin
      c = beats[i];
      if (c.beat == 1 && beat0_waiting(c.r, i)) continue;
      if (c.earliest <= step && c.r.data_known && !c.r.hold_beats) eligible.push_back(i);
    end
    if (eligible.size() == 0) return;
    pick = eligible[0];
    if (interleave_pct > 0 && chance(interleave_pct)) pick = eligible[rnd_range(0, eligible.size() - 1)];
    b = beats[pick];
    beats.delete(pick);
    data = b.r.data[256*b.beat +: 256];
    check = ecc_beat(data);
    if (force_double_next > 0 || (single_pct + double_pct > 0 && chance(double_pct))) begin
      if (force_double_next > 0) force_double_next--;
      lane = rnd_range(0, 3);
      bit_a = rnd_range(0, 71);
      bit_b = (bit_a + rnd_range(1, 71)) % 72;
      for (int k = 0; k < 2; k++) begin
        flip = (k == 0) ? bit_a : bit_b;
        if (flip < 64) data[64*lane + flip] = ~data[64*lane + flip];
        else check[8*lane + flip - 64] = ~check[8*lane + flip - 64];
      end
      b.r.double_bit = 1;
      b.r.failed = 1;
      injected_double++;
      count(4);
    end else if (force_single_next > 0 || chance(single_pct)) begin
      if (force_single_next > 0) force_single_next--;
      lane = rnd_range(0, 3);
      flip = rnd_range(0, 71);
      if (flip < 64) data[64*lane + flip] = ~data[64*lane + flip];
      else check[8*lane + flip - 64] = ~check[8*lane + flip - 64];
      injected_single++;
      count(3);
    end
    if (measure) window_beats_in++;
    fab_din_valid = 1;
    fab_din_tag = 5'(b.r.tag);
    fab_din_beat = b.beat[0];
    fab_din_data = data;
    fab_din_check = check;
    if (b.beat == 0 && measure && b.r.last_code == RSP_DATA) begin
      stat_read_latency += step + 1 - b.r.issue_step;
      stat_reads++;
    end
    driven_step = step;
    driven_beat = b;
    if (b.beat == 1) begin
      b.r.fill_sent = 1;
      b.r.beat1_step = step;
      finish_tag(b.r);
      if (measure) window_lines_in++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Inbound requests
  // --------------------------------------------------------------------------

  function automatic int pick_line();
    int candidates [$];
    int in_flight [$];
    if (chance(collide_pct)) begin
      foreach (writebacks[i]) if (!writebacks[i].done && !writebacks[i].cancelled) in_flight.push_back(writebacks[i].line);
      // The sustained workload's footprint is too large to search, so its
      // cluster keeps a list of the lines that it holds. A snoop aims at the
      // unit's lines with the chance inflight_pct (equal chance by default),
      // since the few lines in flight would otherwise draw few snoops among
      // the cluster's.
      if (stream) begin
        foreach (line_read[l]) in_flight.push_back(l);
        foreach (held_lines[i]) if (cluster_holds(held_lines[i])) candidates.push_back(held_lines[i]);
        if (in_flight.size() > 0 && (candidates.size() == 0 || chance(inflight_pct))) candidates = in_flight;
      end else begin
        for (int l = 0; l < lines; l++) begin
          if (cluster_holds(l) || line_read.exists(l)) candidates.push_back(l);
        end
        foreach (in_flight[i]) candidates.push_back(in_flight[i]);
      end
    end
    if (candidates.size() > 0) return candidates[rnd_range(0, candidates.size() - 1)];
    return rnd_range(0, lines - 1);
  endfunction

  function automatic inbound_rec random_inbound();
    int choice;
    inbound_rec s;
    int         roll;
    s = new;
    roll = rnd_range(0, 99);
    s.id = 8'(rnd());
    s.data = 16'(rnd());
    if (roll < cfg_pct) begin
      choice = rnd_range(0, 9);
      s.cmd = chance(50) ? IN_UC_READ : IN_UC_WRITE;
      // Traffic of other runs reads or writes only the registers that no event changes
      if (choice < 5) s.addr = CFG_WINDOW | (46'd2 << 3) | (46'(rnd_range(0, 3)) << 1);
      else if (choice < 8) begin
        s.addr = CFG_WINDOW | (46'd0 << 3);
      end else begin
        s.addr = CFG_WINDOW | (46'(rnd_range(8, 127)) << 3);
      end
      return s;
    end
    roll -= cfg_pct;
    if (roll < outside_pct) begin
      s.cmd = chance(50) ? IN_UC_READ : IN_UC_WRITE;
      s.addr = 46'(rnd()) << 6;
      return s;
    end
    roll -= outside_pct;
    if (roll < reserved_pct) begin
      s.cmd = rnd_range(6, 7);
      s.addr = line_addr(pick_line());
      return s;
    end
    s.line = pick_line();
    if (line_busy(s.line) || line_next(s.line)) return null;
    s.addr = line_addr(s.line) | 46'(rnd_range(0, 63));
    if (owner[s.line] == OWNER_OTHER && !unresolved(s.line) && chance(30)) begin
      s.cmd = IN_WRITE_LINE;
      s.addr = line_addr(s.line);
      return s;
    end
    roll = rnd_range(0, 99);
    s.cmd = (roll < 45) ? IN_READ_LINE : (roll < 85) ? IN_READ_OWN : IN_INVALIDATE;
    return s;
  endfunction

  function automatic void send_inbound(inbound_rec s);
    effect_rec e;
    s.seq = seq_count;
    seq_count = (seq_count + 1) % 32;
    s.index = inbound_count;
    by_seq[s.seq] = s;
    inbound_count++;
    s.cap_step = step;
    s.cap_time = edge_time + fab_period;
    s.snooped = (s.cmd <= IN_INVALIDATE);
    s.cfg = (s.cmd == IN_UC_READ || s.cmd == IN_UC_WRITE) && ((s.addr & CFG_WINDOW) == CFG_WINDOW);
    if (s.line < 0 && s.cmd <= IN_WRITE_LINE) s.line = line_of(s.addr);
    s.lax = lax_window;
    s.unprobed_ok = lax_window || core_in_reset;
    s.core_down = core_down_window;
    credits--;
    if (credits < min_credits) min_credits = credits;
    last_inbound_step = step;
    if (measure) window_requests_in++;
    if (measure && s.snooped) window_snooped++;
    trace(s.line, $sformatf("inbound seq %0d cmd %0d", s.seq, s.cmd));
    fab_snp_valid = 1;
    fab_snp_cmd = 3'(s.cmd);
    fab_snp_addr = s.addr;
    fab_snp_id = s.id;
    fab_snp_data = s.data;
    inbound.push_back(s);
    if (!s.cfg) count(7);
    if (s.cfg) begin
      config_access(s);
      cfg_wait.push_back(s);
    end
    if (s.snooped) begin
      probe_wait.push_back(s);
      e = new;
      e.s = s;
      e.line = s.line;
      effects.push_back(e);
    end
    if (s.cmd == IN_WRITE_LINE && s.line >= 0 && owner[s.line] == OWNER_OTHER) begin
      mem[s.line] = other_value[s.line];
      owner[s.line] = OWNER_NONE;
      others_have[s.line] = 0;
      truth[s.line] = mem[s.line];
    end
  endfunction

  // The request that the unit may present at the capture edge of this inbound
  // request has no agreed order against it, so its line is left alone.
  function automatic bit line_next(int line);
    bit can_present;
    can_present = owner_at[step % 4] == arb_id && owner_at[(step + 1) % 4] == arb_id && owner_at[(step + 3) % 4] == arb_id &&
                  !pri_at[step % 4];
    if (!can_present) return 0;
    foreach (retry_wait[i]) if (retry_wait[i].line == line && step - retry_wait[i].retry_step >= 6) return 1;
    foreach (accepted[i]) begin
      if (!accepted[i].cancelled && !accepted[i].dropped && !accepted[i].may_drop) return accepted[i].line == line;
    end
    return 0;
  endfunction

  function automatic void inbound_requests();
    inbound_rec s;
    if (step - last_inbound_step < 2) return;
    if (credits <= 0) begin
      if (measure) stat_no_credit++;
      return;
    end
    if (directed.size() > 0) begin
      s = directed[0];
      if (s.line >= 0 && (line_busy(s.line) || line_next(s.line))) return;
      void'(directed.pop_front());
      send_inbound(s);
      return;
    end
    if (!fabric_random || !chance(snoop_pct)) return;
    s = null;
    for (int tries = 0; tries < 4 && s == null; tries++) s = random_inbound();
    // Full rate: with every tried line busy, any free line or an uncached access goes instead
    if (s == null) begin
      if (measure) stat_no_line++;
      s = new;
      s.id = 8'(rnd());
      s.cmd = IN_READ_LINE;
      for (int l = 0; l < lines && s.line < 0; l++) if (!line_busy(l) && !line_next(l)) s.line = l;
      if (s.line >= 0) s.addr = line_addr(s.line);
      else begin
        s.cmd = IN_UC_READ;
        s.addr = 46'(rnd()) << 6;
      end
    end
    send_inbound(s);
  endfunction

  // Directed inbound request from a test
  function automatic void push_inbound(int cmd, logic [45:0] addr, logic [15:0] data = '0, logic [7:0] id = '0);
    void'(directed_inbound(cmd, addr, data, id));
  endfunction

  // The same, returning the record that the request will fill in when sent
  function automatic inbound_rec directed_inbound(int cmd, logic [45:0] addr, logic [15:0] data = '0, logic [7:0] id = '0);
    inbound_rec s;
    s = new;
    s.cmd = cmd;
    s.addr = addr;
    s.data = data;
    s.id = id;
    s.line = (cmd <= IN_WRITE_LINE) ? line_of(addr) : -1;
    directed.push_back(s);
    return s;
  endfunction

  // --------------------------------------------------------------------------
  // Arbitration lines of the other agents
  // --------------------------------------------------------------------------

  function automatic void arbitration_view();
    int a;
    bit lines_seen [4];
    bit others_high;
    for (int a = 0; a < 4; a++) lines_seen[a] = (a == arb_id) ? fab_arb_req_out : other_line[a];
    others_high = 0;
    for (int a = 0; a < 4; a++) if (a != arb_id && lines_seen[a]) others_high = 1;
    if (bus_owner < 0 || !lines_seen[bus_owner]) begin
      bus_owner = -1;
      for (int k = 1; k <= 4; k++) begin
        a = (rotate + k) % 4;
        if (bus_owner < 0 && lines_seen[a]) begin
          bus_owner = a;
          rotate = a;
        end
      end
      tenure_counted = 0;
      must_drop_by = -1;
    end
    // View of edge step+1
    owner_at[(step + 1) % 4] = bus_owner;
    pri_at[(step + 1) % 4] = pri_line;
    others_at[(step + 1) % 4] = others_high;
    if (must_drop_by >= 0 && step > must_drop_by && fab_arb_req_out && others_high && bus_owner == arb_id) begin
      error($sformatf("arbitration: the unit keeps its line after %0d requests while another agent waits", burst()));
      must_drop_by = -1;
    end
  endfunction

  function automatic void drive_other_agents();
    for (int a = 0; a < 4; a++) begin
      if (a == arb_id) continue;
      if (other_line[a]) begin
        if (bus_owner == a) begin
          if (other_hold[a] > 0) other_hold[a]--;
          else begin
            other_line[a] = 0;
            other_rest[a] = rnd_range(1, 6);
          end
        end
      end else if (other_rest[a] > 0) begin
        other_rest[a]--;
      end else if (!arb_quiet && !in_reset && chance(other_arb_pct)) begin
        other_line[a] = 1;
        other_hold[a] = rnd_range(1, 8);
      end
    end
    if (pri_force >= 0) begin
      pri_line = pri_force[0];
    end else if (pri_line) begin
      if (pri_hold > 0) pri_hold--;
      else begin
        pri_line = 0;
        pri_rest = rnd_range(4, 30);
      end
    end else if (pri_rest > 0) begin
      pri_rest--;
    end else if (!arb_quiet && !in_reset && chance(pri_pct)) begin
      pri_line = 1;
      pri_hold = rnd_range(3, 12);
    end
    for (int a = 0; a < 4; a++) other_req_lines[a] = (a != arb_id) && other_line[a];
    fab_arb_pri_in = pri_line;
  endfunction

  // --------------------------------------------------------------------------
  // Fabric clock step
  // --------------------------------------------------------------------------

  // Beats loaded into fab_dout up to the edge at which the unit takes its
  // reset have left it (interface 7.1); the state of the open probes is
  // taken at that edge
  function automatic void close_dout();
    inbound_rec s;
    req_rec     w;
    foreach (reset_probes[i]) begin
      s = reset_probes[i];
      s.beats_at_reset = s.data_beats;
      s.pinned = s.probe_result == 2 && s.line_beat0_time > 0 && s.line_beat0_time < fall_time;
    end
    // A kept writeback whose snoop data has left is no longer kept. From here
    // on the kept writebacks are out of the bench's compare, since they come
    // back as new presentations.
    foreach (reset_owed[i]) begin
      w = reset_owed[i];
      if (w.again_rec != null) continue;
      if (w.cancelled && w.cancel_rec != null) begin
        if (w.cancel_rec.data_beats >= 2) w.keep_void = 1;
      end
      w.dropped = 1;
    end
    fab_reset_taken = edge_time;
    dout_closed = 1;
    clear_traffic();
    reset_registers();
  endfunction

  // A writeback presented after the fall and up to the edge at which the unit
  // takes its reset is abandoned, but its beats still follow and are checked
  function automatic void late_writeback();
    req_rec r;
    int     tag;
    if (fab_req_cmd != 3'd3) return;
    tag = int'(fab_req_tag);
    r = by_tag[tag];
    if (r == null) r = match_accepted(CMD_WRITEBACK, fab_req_addr);
    foreach (reset_owed[i]) if (r == null && reset_owed[i].kind == CMD_WRITEBACK && reset_owed[i].addr[45:6] == fab_req_addr[45:6]) r = reset_owed[i];
    if (r == null) begin
      error($sformatf("fabric: writeback of 0x%0h tag %0d, presented as fab_rst_n fell, was never accepted from the cluster", fab_req_addr, tag));
      return;
    end
    r.tag = tag;
    r.dout_beats = 0;
    wb_data_wait.push_back(r);
  endfunction

  function automatic void reset_checks();
    if (reset_edges > RESET_EDGE) begin
      if (fab_req_valid) error("fabric: fab_req_valid during the fabric reset");
      if (fab_snr_valid) error("fabric: fab_snr_valid during the fabric reset");
      if (fab_dout_valid) error("fabric: fab_dout_valid during the fabric reset");
      if (fab_rsp_out_valid) error("fabric: fab_rsp_out_valid during the fabric reset");
      if (fab_snp_credit) error("fabric: credit returned during the fabric reset");
      if (fab_arb_req_out) error("fabric: arbitration line high during the fabric reset");
    end
  endfunction

  task automatic fab_step();
    drive_idle();
    if (quiet) begin
      in_reset = 1;
      reset_step = step;
      reset_edges = 0;
      other_req_lines = '0;
      fab_arb_pri_in = 0;
      return;
    end
    if (!fab_rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_step = step;
        reset_edges = 0;
        dout_closed = 0;
        // A fall in the time step of this sampling may not be recorded yet
        if (fall_time < edge_time - fab_period) fall_time = $realtime;
        foreach (probe_wait[i]) begin
          probe_wait[i].lax = 1;
          probe_wait[i].unprobed_ok = 1;
        end
      end
      if (edge_time > fall_time) reset_edges++;
      // The fabric has abandoned the unit's transactions, but results and
      // data up to the edge at which the unit takes its reset still count
      if (!dout_closed) begin
        if (fab_snr_valid) snoop_result();
        if (fab_req_valid) late_writeback();
        if (fab_dout_valid) data_out();
        credit_deadlines();
        if (reset_edges >= RESET_EDGE) close_dout();
      end
      reset_checks();
      other_req_lines = '0;
      fab_arb_pri_in = 0;
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      keep_window = 0;
      clear_traffic();
      other_rest[0] = 12;
      other_rest[1] = 12;
      other_rest[2] = 12;
      other_rest[3] = 12;
      pri_rest = 12;
    end
    core_fence();

    if (measure) begin
      window_fab_clocks++;
      if (!fab_arb_req_out) stat_line_low++;
      else if (!fab_req_valid && owner_at[step % 4] == arb_id) stat_owner_idle++;
    end
    if (fab_snp_credit) credit_pulse();
    if (fab_snr_valid) snoop_result();
    if (fab_req_valid) unit_request();
    if (fab_dout_valid) data_out();
    if (fab_rsp_out_valid) config_response();
    credit_deadlines();
    resolve_effects();
    release_failed();

    drive_other_agents();
    arbitration_view();
    inbound_requests();
    responses();
    data_in();
  endtask

  initial begin
    forever begin
      @(posedge fab_clk);
      step++;
      edge_time = $realtime;
      #(DRIVE_DELAY);
      fab_step();
    end
  end

  // A response or beat driven before the fall would be captured after it,
  // and the fabric presents none after the fall (interface 7.1)
  function automatic void withdraw_drives();
    req_rec r;
    int     l;
    fab_rsp_in_valid = 0;
    fab_rsp_in_code = '0;
    fab_rsp_in_tag = '0;
    fab_rsp_in_excl = 0;
    fab_din_valid = 0;
    fab_din_tag = '0;
    fab_din_beat = 0;
    fab_din_data = '0;
    fab_din_check = '0;
    if (driven_beat != null) begin
      if (driven_beat.beat == 1) begin
        driven_beat.r.beat1_step = -1;
        driven_beat.r.fill_sent = 0;
      end
      driven_beat = null;
    end
    r = driven_rec;
    driven_rec = null;
    if (r == null) return;
    l = r.line;
    trace(l, $sformatf("response %0d tag %0d withdrawn by the fall of fab_rst_n", driven_code, r.tag));
    if (r.kind == CMD_WRITEBACK) begin
      if (driven_code == RSP_DONE || driven_code == RSP_ERROR) begin
        if (driven_code == RSP_DONE && arrivals.exists(l)) arrivals[l]--;
        r.done = 0;
        r.failed = 0;
        mem[l] = r.data;
        truth[l] = r.data;
        owner[l] = OWNER_UNIT;
      end
      r.last_code = -1;
    end else begin
      if (driven_code == RSP_DATA || driven_code == RSP_REPLY) r.ordered = 0;
      if (driven_code == RSP_DEFER) r.deferred = 0;
      if (driven_code != RSP_ERROR) r.last_code = -1;
    end
  endfunction

  // The fabric keeps the current copy of a line whose read will not be
  // delivered, in memory where it came from another agent (interface 7.1)
  function automatic void keep_fill_line(req_rec r);
    int l;
    l = r.line;
    if (!r.data_known || owner[l] != OWNER_UNIT) return;
    mem[l] = r.data;
    truth[l] = r.data;
    owner[l] = OWNER_NONE;
    others_have[l] = 1;
    trace(l, $sformatf("fabric keeps the line of read tag %0d at the reset", r.tag));
  endfunction

  // A read whose beat 1 was presented at least EARLY_EDGES edges before the
  // fall is delivered as usual. Any other read that has its beats may be
  // delivered or end with core_rd_error, and one without them ends with
  // core_rd_error.
  function automatic void settle_read(req_rec r);
    if (r.done || r.kind == CMD_WRITEBACK) return;
    r.fall_edges = (r.beat1_step >= 0) ? int'(fall_step - r.beat1_step) : -1;
    if (r.fall_edges >= EARLY_EDGES) return;
    keep_fill_line(r);
    if (r.ordered && r.fall_edges > 0) r.lax = 1;
    else r.failed = 1;
  endfunction

  // The fall: a fall within the drive delay of an edge comes before the
  // model's drive, and one in the time step of an edge that the model has
  // not yet stepped comes after that edge
  function automatic void fabric_fall();
    real since;
    fall_time = $realtime;
    if (quiet) return;
    since = $realtime - edge_time;
    fall_step = (since > fab_period - 0.01) ? step + 1 : step;
    if (since >= DRIVE_DELAY && since <= fab_period - 0.01 && driven_step == step) withdraw_drives();
    keep_window = 1;
    foreach (writebacks[i]) keep_writeback(writebacks[i]);
    foreach (kept_lines[i]) keep_writeback(kept_lines[i]);
    foreach (line_read[l]) settle_read(line_read[l]);
  endfunction

  always @(negedge fab_rst_n) fabric_fall();

  // Open snoops of a reset window are no longer judged on their results
  function automatic void mark_lax();
    foreach (inbound[i]) begin
      inbound[i].lax = 1;
      inbound[i].unprobed_ok = 1;
    end
    foreach (probe_wait[i]) begin
      probe_wait[i].lax = 1;
      probe_wait[i].unprobed_ok = 1;
    end
    for (int t = 0; t < 32; t++) begin
      if (hitm_wait[t] != null) hitm_wait[t].lax = 1;
      if (hitm_next[t] != null) hitm_next[t].lax = 1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Drain state for the end of a run
  // --------------------------------------------------------------------------

  function automatic bit idle();
    bit owed;
    owed = 0;
    for (int t = 0; t < 32; t++) if (hitm_wait[t] != null || hitm_next[t] != null) owed = 1;
    return in_order.size() == 0 && deferred.size() == 0 && beats.size() == 0 && wb_data_wait.size() == 0 &&
           inbound.size() == 0 && effects.size() == 0 && cfg_wait.size() == 0 && retry_wait.size() == 0 &&
           directed.size() == 0 && !owed;
  endfunction

  function automatic string pending_text();
    string tags;
    tags = "";
    foreach (in_order[i]) tags = {tags, $sformatf(" order:%0d/%0d/line%0d", in_order[i].tag, in_order[i].kind, in_order[i].line)};
    foreach (retry_wait[i]) tags = {tags, $sformatf(" retry:%0d/%0d/line%0d@%0d", retry_wait[i].tag, retry_wait[i].kind, retry_wait[i].line,
                                                     retry_wait[i].retry_step)};
    return {tags, " ", $sformatf("in order %0d, deferred %0d, beats %0d, wb data %0d, inbound %0d, effects %0d, cfg %0d, retry %0d, credits %0d",
                     in_order.size(), deferred.size(), beats.size(), wb_data_wait.size(), inbound.size(), effects.size(),
                     cfg_wait.size(), retry_wait.size(), credits)};
  endfunction

endmodule

`endif
