-- ----------------------------------------------------------------------------
-- pipeline.m
-- Snoop, probe and fill pipeline, clock by clock
-- ----------------------------------------------------------------------------

-- Two core edges come between two fabric edges. A snoop word is seen after
-- two or three core edges; a result word after two to four fabric edges, the
-- fourth standing for the crossing delay and the longer real core clock.
-- Data is abstracted to one freshness bit per copy, as in messages.m.

const
  NTAG          : 2;
  NSLOT         : 2;
  NCRED         : 1;
  NSEQ          : 2;
  SNOOP_DEPTH   : 2;
  RESULT_DEPTH  : 1;
  PROBE_BOUND   : 7;
  RESULT_BOUND  : 7;

  -- Settlements of open points; each has a literal alternative
  LATE_EDGES          : 2;
  LATE_SKIP_FIRST     : false;
  STAMP_AT_WORD       : true;
  WB_WITH_PROBE_FIRST : true;

  -- The cluster has one request in the unit at a time
  ONE_REQUEST         : true;

type
  Tag      : scalarset(NTAG);
  Slot     : scalarset(NSLOT);
  SlotPos  : 0..NSLOT-1;
  Seq      : 0..NSEQ-1;
  Pos      : 0..NTAG-1;
  Age      : 0..3;
  FabSync  : 0..4;
  CoreAge  : 0..PROBE_BOUND;
  FabAge   : 0..RESULT_BOUND;
  Cmd      : enum {RS, RFO, WB};
  Req      : enum {Q_NONE, Q_RS, Q_RFO, Q_WB};
  Inbound  : enum {I_NONE, I_READ_LINE, I_READ_OWN};
  Cache    : enum {C_I, C_S, C_E, C_M};
  Phase    : enum {P_QUEUED, P_ISSUED, P_ORDERED, P_FILLQ, P_DELIVERED, P_CANCELLED, P_DONE};
  Life     : enum {E_FREE, E_ALIVE, E_QUAR};
  Cap      : enum {CAP_NONE, CAP_SHARED, CAP_INV};
  Source   : enum {SRC_MEM, SRC_OUT};
  DataJob  : enum {J_NONE, J_PROBE, J_FORWARD, J_CANCEL};

  Request : record
    valid      : boolean;
    cmd        : Cmd;
    fresh      : boolean;
    wb_data    : boolean;
    cancel     : boolean;
    cancel_seq : Seq;
  end;

  Entry : record
    life       : Life;
    cmd        : Cmd;
    phase      : Phase;
    visible    : boolean;
    released   : boolean;
    started    : boolean;
    cap        : Cap;
    forward    : boolean;
    fwd_slot   : Slot;
    cancel     : boolean;
    cancel_seq : Seq;
    wb_data    : boolean;
    fresh      : boolean;
    excl       : boolean;
    ahead      : boolean;
    source     : Source;
    blocked    : array [Seq] of boolean;
  end;

  SnoopWord : record
    marker     : boolean;
    seq        : Seq;
    own        : boolean;
    stamp      : array [Tag] of boolean;
    tags       : array [Tag] of boolean;
    age        : Age;
    seen       : boolean;
    clock      : CoreAge;
  end;

  InPin : record
    valid      : boolean;
    seq        : Seq;
    own        : boolean;
    stamp      : array [Tag] of boolean;
    clock      : CoreAge;
  end;

  ProbeSlot : record
    busy       : boolean;
    seq        : Seq;
    own        : boolean;
    hit        : boolean;
    hitm       : boolean;
    job        : DataJob;
    cancel_tag : Tag;
    answered   : boolean;
    data_ready : boolean;
    fresh      : boolean;
  end;

  Response : record
    valid      : boolean;
    slot       : Slot;
    state      : Cache;
    clock      : FabAge;
  end;

  ResultWord : record
    seq        : Seq;
    hit        : boolean;
    hitm       : boolean;
    age        : FabSync;
    seen       : boolean;
    clock      : FabAge;
  end;

  Beat : record
    valid      : boolean;
    tag        : Tag;
    state      : Cache;
    fresh      : boolean;
  end;

  InReq : record
    live       : boolean;
    own        : boolean;
    result     : boolean;
    hit        : boolean;
    hitm       : boolean;
    data       : boolean;
    fresh      : boolean;
  end;

var
  -- Clocks
  core_run    : 0..2;

  -- Cluster
  cl_state    : Cache;
  cl_fresh    : boolean;
  read_open   : boolean;
  wb_owed     : 0..NTAG+2;
  prb_ready   : boolean;
  cl_probes   : array [SlotPos] of Response;
  cl_probe_n  : 0..NSLOT;
  prs_drive   : Response;
  pdata_owed  : array [SlotPos] of boolean;
  pdata_n     : 0..NSLOT;

  -- Unit, core side
  req_ready   : boolean;
  req_pin     : Request;
  skid        : Request;
  entry       : array [Tag] of Entry;
  alloc_order : array [Pos] of Tag;
  alloc_n     : 0..NTAG;
  snoop_q     : array [0..SNOOP_DEPTH-1] of SnoopWord;
  snoop_n     : 0..SNOOP_DEPTH;
  prb_valid   : boolean;
  prb_slot    : Slot;
  prb_own     : boolean;
  ready_pin   : boolean;
  late        : 0..LATE_EDGES;
  late_slot   : Slot;
  slot        : array [Slot] of ProbeSlot;
  pwait_q     : array [SlotPos] of Slot;
  pwait_n     : 0..NSLOT;
  prs_pin     : Response;
  rd_valid    : boolean;
  rd_tag      : Tag;
  beat0       : Beat;
  beat1       : Beat;
  result_q    : array [0..RESULT_DEPTH-1] of ResultWord;
  result_n    : 0..RESULT_DEPTH;

  -- Unit, fabric side
  in_pin      : InPin;
  in_gap      : boolean;
  credits     : 0..NCRED;
  rel_tags    : array [Tag] of boolean;
  issue_q     : array [Pos] of Tag;
  issue_n     : 0..NTAG;

  -- Fabric
  mem_fresh   : boolean;
  out_state   : Cache;
  out_phys    : Cache;
  out_fresh   : boolean;
  inbound     : array [Seq] of InReq;
  in_next     : Seq;
  in_result   : Seq;
  in_done     : Seq;

-- ----------------------------------------------------------------------------
-- Functions and procedures
-- ----------------------------------------------------------------------------

function rank(c: Cache): 0..3;
begin
  switch c
    case C_I: return 0;
    case C_S: return 1;
    case C_E: return 2;
    else return 3;
  end;
end;

function inbound_pending(): boolean;
begin
  return exists s: Seq do inbound[s].live end;
end;

function result_pending(): boolean;
begin
  return exists s: Seq do inbound[s].live & !inbound[s].result end;
end;

function free_tags(): 0..NTAG;
var n: 0..NTAG;
begin
  n := 0;
  for t: Tag do
    if entry[t].life = E_FREE then n := n + 1; end;
  end;
  return n;
end;

function waits_for_outside(): boolean;
begin
  return exists t: Tag do
    entry[t].life = E_ALIVE & entry[t].phase = P_ORDERED & entry[t].source = SRC_OUT &
    isundefined(entry[t].fresh)
  end;
end;

procedure stale_all();
begin
  cl_fresh  := false;
  mem_fresh := false;
  out_fresh := false;
  for t: Tag do
    if !isundefined(entry[t].fresh) then entry[t].fresh := false; end;
  end;
  if req_pin.valid & req_pin.cmd = WB then req_pin.fresh := false; end;
  if skid.valid & skid.cmd = WB then skid.fresh := false; end;
  if beat1.valid then beat1.fresh := false; end;
  for i: Slot do
    if slot[i].busy & slot[i].data_ready then slot[i].fresh := false; end;
  end;
  for i: SlotPos do
    if i < pdata_n then pdata_owed[i] := false; end;
  end;
  for s: Seq do
    if inbound[s].live & inbound[s].data then inbound[s].fresh := false; end;
  end;
end;

procedure clear_entry(t: Tag);
var ahead: boolean;
begin
  ahead := entry[t].ahead;
  undefine entry[t];
  entry[t].life := E_FREE;
  entry[t].ahead := ahead;
  for s: Seq do entry[t].blocked[s] := false; end;
end;

procedure clear_slot(i: Slot);
begin
  undefine slot[i];
  slot[i].busy := false;
end;

procedure drop_alloc(t: Tag);
var j: 0..NTAG;
begin
  j := 0;
  for i: Pos do
    if i < alloc_n then
      if alloc_order[i] != t then
        alloc_order[j] := alloc_order[i];
        j := j + 1;
      end;
    end;
  end;
  alloc_n := j;
  for i: Pos do
    if i >= alloc_n then undefine alloc_order[i]; end;
  end;
end;

procedure pop_snoop();
begin
  for i: 0..SNOOP_DEPTH-2 do
    if i + 1 < snoop_n then snoop_q[i] := snoop_q[i+1]; end;
  end;
  undefine snoop_q[snoop_n-1];
  snoop_n := snoop_n - 1;
end;

procedure pop_result();
begin
  for i: 0..RESULT_DEPTH-1 do
    if i + 1 < result_n then result_q[i] := result_q[i+1]; end;
  end;
  undefine result_q[result_n-1];
  result_n := result_n - 1;
end;

procedure sample_read(t: Tag);
begin
  if entry[t].source = SRC_OUT then
    entry[t].fresh := out_fresh;
    if entry[t].cmd = RS then mem_fresh := out_fresh; end;
  else
    entry[t].fresh := mem_fresh;
  end;
  assert entry[t].fresh "read answered with stale data";
end;

procedure order_read(t: Tag);
begin
  entry[t].phase := P_ORDERED;
  entry[t].ahead := true;
  entry[t].visible := false;
  entry[t].started := false;
  entry[t].cap := CAP_NONE;
  entry[t].forward := false;
  if out_state = C_M then entry[t].source := SRC_OUT; else entry[t].source := SRC_MEM; end;
  if entry[t].cmd = RS then
    entry[t].excl := out_state = C_I;
    if out_state = C_M then out_state := C_S; end;
    if out_phys = C_M then out_phys := C_S; end;
  else
    entry[t].excl := true;
    out_state := C_I;
    out_phys := C_I;
  end;
  if !inbound_pending() then out_phys := out_state; end;
  undefine entry[t].fresh;
  for s: Seq do entry[t].blocked[s] := inbound[s].live; end;
  if !inbound_pending() then sample_read(t); end;
end;

-- A writeback that a snoop hits takes the snoop's slot as its data source
procedure cancel_request(var r: Request; n: Slot);
begin
  r.cancel := true;
  r.cancel_seq := slot[n].seq;
  assert slot[n].job = J_NONE "two data sources for one snoop";
  slot[n].job := J_CANCEL;
  slot[n].hitm := true;
end;

-- The cluster takes a fill at the edge after its beat 1 is presented
procedure cluster_fill(b: Beat);
begin
  read_open := false;
  if rank(b.state) > rank(cl_state) then
    assert b.fresh "stale line installed by a fill";
    cl_state := b.state;
    cl_fresh := b.fresh;
  end;
end;

-- The cluster applies a probe with its state at the transfer edge
procedure cluster_probe(n: Slot; own: boolean);
var r: Response;
begin
  undefine r;
  r.valid := true;
  r.slot := n;
  if cl_state = C_I then
    r.state := C_I;
  elsif cl_state = C_M then
    r.state := C_M;
  else
    r.state := C_S;
  end;
  if own | cl_state = C_I then
    if cl_state = C_M then
      pdata_owed[pdata_n] := cl_fresh;
      pdata_n := pdata_n + 1;
    end;
    cl_state := C_I;
    undefine cl_fresh;
  else
    if cl_state = C_M then
      pdata_owed[pdata_n] := cl_fresh;
      pdata_n := pdata_n + 1;
    end;
    cl_state := C_S;
  end;
  cl_probes[cl_probe_n] := r;
  cl_probe_n := cl_probe_n + 1;
end;

procedure cluster_request(a: Req; var r: Request);
begin
  undefine r;
  r.valid := a != Q_NONE;
  if a = Q_RS | a = Q_RFO then
    read_open := true;
    if a = Q_RS then r.cmd := RS; else r.cmd := RFO; end;
    r.cancel := false;
  elsif a = Q_WB then
    r.cmd := WB;
    r.fresh := cl_fresh;
    r.wb_data := false;
    r.cancel := false;
    wb_owed := wb_owed + 1;
    cl_state := C_I;
    undefine cl_fresh;
  end;
end;

procedure allocate(r: Request);
var done: boolean;
begin
  done := false;
  for t: Tag do
    if !done & entry[t].life = E_FREE then
      done := true;
      entry[t].life := E_ALIVE;
      entry[t].cmd := r.cmd;
      entry[t].phase := P_QUEUED;
      entry[t].released := false;
      entry[t].cancel := r.cancel;
      entry[t].wb_data := false;
      if r.cmd = WB then
        entry[t].fresh := r.fresh;
        entry[t].wb_data := r.wb_data;
        if r.cancel then
          entry[t].cancel_seq := r.cancel_seq;
          for i: Slot do
            if slot[i].busy & slot[i].job = J_CANCEL & slot[i].seq = r.cancel_seq then
              slot[i].cancel_tag := t;
            end;
          end;
        end;
      end;
      alloc_order[alloc_n] := t;
      alloc_n := alloc_n + 1;
      issue_q[issue_n] := t;
      issue_n := issue_n + 1;
    end;
  end;
  assert done "request accepted without a free tag";
end;

function fill_state(t: Tag): Cache;
begin
  if entry[t].cap = CAP_INV then return C_I; end;
  if entry[t].cap = CAP_SHARED | !entry[t].excl then return C_S; end;
  if entry[t].cmd = RFO then return C_M; end;
  return C_E;
end;

-- ----------------------------------------------------------------------------
-- Core edge
-- ----------------------------------------------------------------------------

ruleset a: Req do
  rule "core edge"
    core_run < 2 &
    (a = Q_NONE |
     (req_ready & !read_open &
      (!ONE_REQUEST | (alloc_n = 0 & !req_pin.valid & !skid.valid)) &
      ((a = Q_RS & cl_state = C_I) |
       (a = Q_RFO & (cl_state = C_I | cl_state = C_S)) |
       (a = Q_WB & cl_state = C_M))))
  ==>
  var n: Slot;
      found: boolean;
      w: SnoopWord;
      hit: boolean;
      hitm: boolean;
      job: DataJob;
      r: ResultWord;
      old_pin: Request;
      new_pin: Request;
      old_ready_pin: boolean;
      old_prb_valid: boolean;
      old_beat0: Beat;
      old_rd_valid: boolean;
      old_rd_tag: Tag;
      old_prs: Response;
      free_n: 0..NTAG;
      beat1_state: Cache;
      beat1_forward: boolean;
      beat1_slot: Slot;
  begin
    old_pin := req_pin;
    old_ready_pin := ready_pin;
    old_prb_valid := prb_valid;
    old_beat0 := beat0;
    old_rd_valid := rd_valid;
    if rd_valid then old_rd_tag := rd_tag; end;
    old_prs := prs_pin;

    -- Beat 1 takes the cap and forward held before this edge
    if beat0.valid then
      beat1_state := fill_state(beat0.tag);
      beat1_forward := entry[beat0.tag].forward;
      if beat1_forward then beat1_slot := entry[beat0.tag].fwd_slot; end;
    end;

    -- The cluster samples its own writeback, beat 1 of a fill, then the probe
    undefine new_pin;
    if WB_WITH_PROBE_FIRST | a != Q_WB | !prb_valid then
      cluster_request(a, new_pin);
      if beat1.valid then cluster_fill(beat1); end;
      if prb_valid then cluster_probe(prb_slot, prb_own); end;
    else
      -- The probe is applied first and the writeback leaves afterwards
      if beat1.valid then cluster_fill(beat1); end;
      new_pin.valid := true;
      new_pin.cmd := WB;
      new_pin.fresh := cl_fresh;
      new_pin.wb_data := false;
      new_pin.cancel := false;
      wb_owed := wb_owed + 1;
      cluster_probe(prb_slot, prb_own);
      cl_state := C_I;
      undefine cl_fresh;
    end;
    if prb_valid then prb_ready := false; end;
    ready_pin := prb_ready | prb_valid;
    prb_valid := false;

    -- Late compare of the request pin register
    if late > 0 then
      if old_pin.valid & old_pin.cmd = WB & !old_pin.cancel &
         !(LATE_SKIP_FIRST & late = LATE_EDGES) then
        cancel_request(old_pin, late_slot);
      end;
      late := late - 1;
    end;

    -- Compare stage: one word of the snoop FIFO
    if snoop_n > 0 & snoop_q[0].seen then
      if snoop_q[0].marker then
        for t: Tag do
          if snoop_q[0].tags[t] then
            assert entry[t].life = E_QUAR "marker for a tag that is not released";
            clear_entry(t);
          end;
        end;
        pop_snoop();
      else
        found := false;
        for i: Slot do
          if !found & !slot[i].busy then n := i; found := true; end;
        end;
        if found & !old_prb_valid & old_ready_pin then
          w := snoop_q[0];
          pop_snoop();
          if !isundefined(w.clock) then
            assert w.clock < PROBE_BOUND "fabric pin to probe over the bound";
          end;
          hit := false;
          hitm := false;
          job := J_NONE;
          undefine slot[n];
          slot[n].busy := true;
          slot[n].seq := w.seq;
          slot[n].own := w.own;
          slot[n].answered := false;
          slot[n].data_ready := false;
          slot[n].job := J_NONE;
          for t: Tag do
            if w.stamp[t] then
              assert entry[t].life = E_QUAR | (entry[t].life = E_ALIVE & entry[t].ahead) "stamp of a reused tag";
            end;
            if w.stamp[t] & entry[t].life = E_ALIVE & entry[t].cmd != WB & !entry[t].started &
               entry[t].cap != CAP_INV & (entry[t].phase = P_ORDERED | entry[t].phase = P_FILLQ) then
              if entry[t].cmd = RFO & !entry[t].forward then
                entry[t].forward := true;
                entry[t].fwd_slot := n;
                hitm := true;
                assert job = J_NONE "two data sources for one snoop";
                job := J_FORWARD;
              end;
              if !w.own then hit := true; end;
              if w.own then
                entry[t].cap := CAP_INV;
              elsif entry[t].cap = CAP_NONE then
                entry[t].cap := CAP_SHARED;
              end;
            end;
            if entry[t].life = E_ALIVE & entry[t].cmd = WB & !w.stamp[t] & !entry[t].cancel &
               (entry[t].phase = P_QUEUED | entry[t].phase = P_ISSUED) then
              assert entry[t].phase = P_QUEUED "snoop hits an issued writeback";
              entry[t].cancel := true;
              entry[t].cancel_seq := w.seq;
              hitm := true;
              assert job = J_NONE "two data sources for one snoop";
              job := J_CANCEL;
              slot[n].cancel_tag := t;
            end;
          end;
          slot[n].hit := hit;
          slot[n].hitm := hitm;
          slot[n].job := job;
          if skid.valid & skid.cmd = WB & !skid.cancel then
            cancel_request(skid, n);
          end;
          if old_pin.valid & old_pin.cmd = WB & !old_pin.cancel then
            cancel_request(old_pin, n);
          end;
          prb_valid := true;
          prb_slot := n;
          prb_own := w.own;
          late := LATE_EDGES;
          late_slot := n;
        else
          -- Stalled: the bound does not apply to any waiting snoop
          for i: 0..SNOOP_DEPTH-1 do
            if i < snoop_n then undefine snoop_q[i].clock; end;
          end;
          if in_pin.valid then undefine in_pin.clock; end;
        end;
      end;
    end;

    -- Request path: skid first, then the pin register
    if skid.valid & free_tags() > 0 then
      allocate(skid);
      undefine skid;
      skid.valid := false;
    end;
    if old_pin.valid then
      if !skid.valid & free_tags() > 0 then
        allocate(old_pin);
      else
        assert !skid.valid "skid buffer overflow";
        skid := old_pin;
      end;
    end;
    req_pin := new_pin;
    free_n := free_tags();
    req_ready := !skid.valid & free_n > (req_pin.valid ? 1 : 0);

    -- Fill delivery: row read, beat 0, beat 1
    undefine beat1;
    beat1.valid := false;
    if old_beat0.valid then
      beat1 := old_beat0;
      beat1.state := beat1_state;
      beat1.fresh := entry[old_beat0.tag].fresh;
      if beat1_forward then
        slot[beat1_slot].data_ready := true;
        slot[beat1_slot].fresh := entry[old_beat0.tag].fresh;
      end;
      entry[old_beat0.tag].phase := P_DELIVERED;
      entry[old_beat0.tag].life := E_QUAR;
      entry[old_beat0.tag].released := true;
      drop_alloc(old_beat0.tag);
    end;
    undefine beat0;
    beat0.valid := false;
    if old_rd_valid then
      beat0.valid := true;
      beat0.tag := old_rd_tag;
      entry[old_rd_tag].started := true;
    end;
    rd_valid := false;
    undefine rd_tag;
    if !old_rd_valid & !old_beat0.valid then
      found := false;
      for t: Tag do
        if !found & entry[t].life = E_ALIVE & entry[t].phase = P_FILLQ & entry[t].visible &
           !entry[t].started then
          found := true;
          rd_valid := true;
          rd_tag := t;
        end;
      end;
    end;

    -- Probe response into a result word
    if old_prs.valid then
      n := old_prs.slot;
      assert slot[n].busy & !slot[n].answered "probe response for an idle slot";
      slot[n].answered := true;
      if old_prs.state = C_M then
        assert slot[n].job = J_NONE "two data sources for one snoop";
        slot[n].job := J_PROBE;
        slot[n].hitm := true;
        pwait_q[pwait_n] := n;
        pwait_n := pwait_n + 1;
      end;
      if old_prs.state != C_I & !slot[n].own then slot[n].hit := true; end;
      assert result_n < RESULT_DEPTH "result FIFO overflow";
      undefine r;
      r.seq := slot[n].seq;
      r.hit := slot[n].hit;
      r.hitm := slot[n].hitm;
      r.age := 0;
      r.seen := false;
      r.clock := old_prs.clock;
      result_q[result_n] := r;
      result_n := result_n + 1;
      if slot[n].job = J_NONE then clear_slot(n); end;
    end;
    prs_pin := prs_drive;
    if prs_drive.valid then prs_pin.clock := 0; end;
    undefine prs_drive;
    prs_drive.valid := false;

    -- Snoop FIFO synchroniser and pin-to-probe clocks
    for i: 0..SNOOP_DEPTH-1 do
      if i < snoop_n then
        if snoop_q[i].age < 3 then snoop_q[i].age := snoop_q[i].age + 1; end;
        if snoop_q[i].age = 3 then snoop_q[i].seen := true; end;
        if !snoop_q[i].marker & !isundefined(snoop_q[i].clock) then
          if snoop_q[i].clock < PROBE_BOUND then
            snoop_q[i].clock := snoop_q[i].clock + 1;
          else
            error "fabric pin to probe over the bound";
          end;
        end;
      end;
    end;
    if in_pin.valid & !isundefined(in_pin.clock) then
      in_pin.clock := in_pin.clock + 1;
    end;

    core_run := core_run + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Fabric edge
-- ----------------------------------------------------------------------------

function head_ready(t: Tag): boolean;
begin
  return entry[t].cmd != WB | entry[t].cancel | (entry[t].wb_data & !result_pending());
end;

function wb_unanswered(): boolean;
begin
  return exists t: Tag do
    entry[t].life = E_ALIVE & entry[t].cmd = WB & entry[t].phase = P_ISSUED
  end;
end;

function request_unanswered(): boolean;
begin
  return exists t: Tag do entry[t].life = E_ALIVE & entry[t].phase = P_ISSUED end;
end;

function inbound_allowed(i: Inbound): boolean;
begin
  return i = I_NONE |
         (credits > 0 & !in_gap & !inbound[in_next].live & !request_unanswered() &
          out_state != C_M);
end;

function step_allowed(i: Inbound; e: Tag): boolean;
begin
  -- An inbound request is not shown at the edge of a request to its line
  if i != I_NONE & entry[e].life = E_ALIVE & entry[e].phase = P_QUEUED & !entry[e].cancel then
    return false;
  end;
  return entry[e].life = E_ALIVE &
         ((entry[e].phase = P_QUEUED & issue_n > 0 & issue_q[0] = e & head_ready(e) &
           !wb_unanswered()) |
          entry[e].phase = P_ISSUED |
          (entry[e].phase = P_ORDERED & forall q: Seq do !entry[e].blocked[q] end));
end;

procedure fabric_edge(i: Inbound);
var w: SnoopWord;
    stamp_now: array [Tag] of boolean;
begin
  for t: Tag do stamp_now[t] := entry[t].ahead; end;

  -- Result FIFO: the oldest seen word goes out on fab_snr
  if result_n > 0 & result_q[0].seen then
    assert result_q[0].seq = in_result "result out of inbound order";
    assert inbound[in_result].live & !inbound[in_result].result "result for no request";
    inbound[in_result].result := true;
    inbound[in_result].hit := result_q[0].hit;
    inbound[in_result].hitm := result_q[0].hitm;
    in_result := (in_result + 1) % NSEQ;
    credits := credits + 1;
    pop_result();
  end;
  for k: 0..RESULT_DEPTH-1 do
    if k < result_n then
      if result_q[k].age < 4 then result_q[k].age := result_q[k].age + 1; end;
      if result_q[k].age = 4 then result_q[k].seen := true; end;
      if result_q[k].clock < RESULT_BOUND - 1 then
        result_q[k].clock := result_q[k].clock + 1;
      else
        error "probe response to result over the bound";
      end;
    end;
  end;
  if prs_pin.valid then
    if prs_pin.clock < RESULT_BOUND - 1 then
      prs_pin.clock := prs_pin.clock + 1;
    else
      error "probe response to result over the bound";
    end;
  end;

  -- Snoop FIFO write: the snoop from the pin register, else a marker
  if in_pin.valid then
    assert snoop_n < SNOOP_DEPTH "snoop FIFO full at an inbound request";
    undefine w;
    w.marker := false;
    w.seq := in_pin.seq;
    w.own := in_pin.own;
    if STAMP_AT_WORD then
      for t: Tag do w.stamp[t] := stamp_now[t]; end;
    else
      w.stamp := in_pin.stamp;
    end;
    w.age := 0;
    w.seen := false;
    if !isundefined(in_pin.clock) then w.clock := in_pin.clock; end;
    snoop_q[snoop_n] := w;
    snoop_n := snoop_n + 1;
  elsif (exists t: Tag do rel_tags[t] end) & snoop_n + NCRED < SNOOP_DEPTH then
    undefine w;
    w.marker := true;
    w.age := 0;
    w.seen := false;
    for t: Tag do
      w.tags[t] := rel_tags[t];
      if rel_tags[t] then entry[t].ahead := false; end;
      rel_tags[t] := false;
    end;
    snoop_q[snoop_n] := w;
    snoop_n := snoop_n + 1;
  end;

  -- Inbound pin register
  undefine in_pin;
  in_pin.valid := i != I_NONE;
  in_gap := i != I_NONE;
  if i != I_NONE then
    credits := credits - 1;
    in_pin.seq := in_next;
    in_pin.own := i = I_READ_OWN;
    in_pin.clock := 0;
    for t: Tag do in_pin.stamp[t] := stamp_now[t]; end;
    undefine inbound[in_next];
    inbound[in_next].live := true;
    inbound[in_next].own := i = I_READ_OWN;
    inbound[in_next].result := false;
    inbound[in_next].data := false;
    if i = I_READ_LINE then out_state := C_S; else out_state := C_M; end;
    in_next := (in_next + 1) % NSEQ;
  end;
  core_run := 0;
end;

-- One step of the unit's own transaction at a fabric edge
procedure fabric_step(e: Tag);
begin
  switch entry[e].phase
    case P_QUEUED:
      for k: 0..NTAG-2 do
        if k + 1 < issue_n then issue_q[k] := issue_q[k+1]; end;
      end;
      undefine issue_q[issue_n-1];
      issue_n := issue_n - 1;
      if entry[e].cmd = WB & entry[e].cancel then
        entry[e].phase := P_CANCELLED;
      else
        entry[e].phase := P_ISSUED;
        if entry[e].cmd = WB then entry[e].ahead := true; end;
      end;
    case P_ISSUED:
      if entry[e].cmd = WB then
        mem_fresh := entry[e].fresh;
        entry[e].phase := P_DONE;
        entry[e].life := E_QUAR;
        drop_alloc(e);
        rel_tags[e] := true;
      else
        order_read(e);
      end;
    case P_ORDERED:
      entry[e].phase := P_FILLQ;
      entry[e].visible := false;
  end;
end;

ruleset i: Inbound do
  rule "fabric edge"
    core_run = 2 & inbound_allowed(i)
  ==>
  begin
    fabric_edge(i);
  end;

  ruleset e: Tag do
    rule "fabric edge with a step of the unit's request"
      core_run = 2 & inbound_allowed(i) & step_allowed(i, e)
    ==>
    begin
      fabric_edge(i);
      fabric_step(e);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Crossings that need no exact timing
-- ----------------------------------------------------------------------------

rule "snoop word seen after two edges"
  exists k: 0..SNOOP_DEPTH-1 do
    k < snoop_n & !snoop_q[k].seen & snoop_q[k].age = 2 &
    (k = 0 | snoop_q[k-1].seen)
  end
==>
begin
  for k: 0..SNOOP_DEPTH-1 do
    if k < snoop_n then
      if !snoop_q[k].seen & snoop_q[k].age = 2 then snoop_q[k].seen := true; end;
    end;
  end;
end;

rule "result word seen early"
  result_n > 0 & !result_q[0].seen & (result_q[0].age = 2 | result_q[0].age = 3)
==>
begin
  result_q[0].seen := true;
end;

ruleset t: Tag do
  rule "fill crosses"
    entry[t].life = E_ALIVE & entry[t].phase = P_FILLQ & !entry[t].visible
  ==>
  begin
    entry[t].visible := true;
  end;

  rule "release crosses"
    entry[t].life = E_QUAR & entry[t].released
  ==>
  begin
    entry[t].released := false;
    rel_tags[t] := true;
  end;

  rule "release a sent cancelled writeback"
    entry[t].life = E_ALIVE & entry[t].cmd = WB & entry[t].phase = P_CANCELLED &
    !exists i: Slot do
      slot[i].busy & slot[i].job = J_CANCEL &
      (isundefined(slot[i].cancel_tag) | slot[i].cancel_tag = t)
    end
  ==>
  begin
    entry[t].life := E_QUAR;
    drop_alloc(t);
    rel_tags[t] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Cluster and other agents
-- ----------------------------------------------------------------------------

rule "cluster raises core_prb_ready"
  !prb_ready
==>
begin
  prb_ready := true;
end;

rule "cluster answers a probe"
  cl_probe_n > 0 & !prs_drive.valid
==>
begin
  prs_drive := cl_probes[0];
  for i: 0..NSLOT-2 do
    if i + 1 < cl_probe_n then cl_probes[i] := cl_probes[i+1]; end;
  end;
  undefine cl_probes[cl_probe_n-1];
  cl_probe_n := cl_probe_n - 1;
end;

rule "cluster writes"
  cl_state = C_E | cl_state = C_M
==>
begin
  stale_all();
  cl_state := C_M;
  cl_fresh := true;
end;

rule "cluster sends writeback data"
  wb_owed > 0
==>
var done: boolean;
begin
  done := false;
  for i: Pos do
    if !done & i < alloc_n then
      if entry[alloc_order[i]].cmd = WB & !entry[alloc_order[i]].wb_data then
        entry[alloc_order[i]].wb_data := true;
        done := true;
      end;
    end;
  end;
  if !done & skid.valid then
    if skid.cmd = WB & !skid.wb_data then skid.wb_data := true; done := true; end;
  end;
  if !done & req_pin.valid then
    if req_pin.cmd = WB & !req_pin.wb_data then req_pin.wb_data := true; done := true; end;
  end;
  assert done "writeback data without a writeback";
  wb_owed := wb_owed - 1;
end;

rule "cluster sends probe data"
  pdata_n > 0 & pwait_n > 0
==>
var n: Slot;
begin
  n := pwait_q[0];
  slot[n].data_ready := true;
  slot[n].fresh := pdata_owed[0];
  for i: 0..NSLOT-2 do
    if i + 1 < pwait_n then pwait_q[i] := pwait_q[i+1]; end;
    if i + 1 < pdata_n then pdata_owed[i] := pdata_owed[i+1]; end;
  end;
  undefine pwait_q[pwait_n-1];
  pwait_n := pwait_n - 1;
  undefine pdata_owed[pdata_n-1];
  pdata_n := pdata_n - 1;
end;

ruleset i: Slot do
  rule "snoop data leaves"
    slot[i].busy & slot[i].answered & inbound[slot[i].seq].result &
    ((slot[i].job = J_PROBE & slot[i].data_ready) |
     (slot[i].job = J_FORWARD & slot[i].data_ready) |
     (slot[i].job = J_CANCEL & !isundefined(slot[i].cancel_tag) &
      entry[slot[i].cancel_tag].wb_data))
  ==>
  var s: Seq;
  begin
    s := slot[i].seq;
    assert inbound[s].live & inbound[s].hitm & !inbound[s].data "snoop data without a hitm result";
    inbound[s].data := true;
    if slot[i].job = J_CANCEL then
      inbound[s].fresh := entry[slot[i].cancel_tag].fresh;
    else
      inbound[s].fresh := slot[i].fresh;
    end;
    clear_slot(i);
  end;
end;

rule "inbound request completes"
  inbound[in_done].live & inbound[in_done].result &
  (!inbound[in_done].hitm | inbound[in_done].data)
==>
var s: Seq;
    fresh: boolean;
begin
  s := in_done;
  if inbound[s].hitm then
    fresh := inbound[s].fresh;
    mem_fresh := fresh;
  elsif out_phys != C_I then
    fresh := out_fresh;
  else
    fresh := mem_fresh;
  end;
  assert fresh "inbound request answered with stale data";
  out_fresh := fresh;
  undefine inbound[s];
  inbound[s].live := false;
  for t: Tag do
    if entry[t].blocked[s] then
      entry[t].blocked[s] := false;
      if forall q: Seq do !entry[t].blocked[q] end then sample_read(t); end;
    end;
  end;
  in_done := (in_done + 1) % NSEQ;
  if !inbound_pending() then
    out_phys := out_state;
    if out_state = C_I & !waits_for_outside() then undefine out_fresh; end;
  end;
end;

rule "other agent writes"
  out_phys = C_M & out_state = C_M & !inbound_pending()
==>
begin
  stale_all();
  out_fresh := true;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate
begin
  core_run := 0;
  cl_state := C_I;
  undefine cl_fresh;
  read_open := false;
  wb_owed := 0;
  prb_ready := true;
  undefine cl_probes;
  cl_probe_n := 0;
  undefine prs_drive;
  prs_drive.valid := false;
  undefine pdata_owed;
  pdata_n := 0;
  req_ready := true;
  undefine req_pin;
  req_pin.valid := false;
  undefine skid;
  skid.valid := false;
  for t: Tag do
    undefine entry[t];
    entry[t].ahead := false;
    clear_entry(t);
    rel_tags[t] := false;
  end;
  undefine alloc_order;
  alloc_n := 0;
  undefine issue_q;
  issue_n := 0;
  undefine snoop_q;
  snoop_n := 0;
  prb_valid := false;
  undefine prb_slot;
  undefine prb_own;
  ready_pin := true;
  late := 0;
  undefine late_slot;
  for i: Slot do clear_slot(i); end;
  undefine pwait_q;
  pwait_n := 0;
  undefine prs_pin;
  prs_pin.valid := false;
  rd_valid := false;
  undefine rd_tag;
  undefine beat0;
  beat0.valid := false;
  undefine beat1;
  beat1.valid := false;
  undefine result_q;
  result_n := 0;
  undefine in_pin;
  in_pin.valid := false;
  in_gap := false;
  credits := NCRED;
  mem_fresh := true;
  out_state := C_I;
  out_phys := C_I;
  undefine out_fresh;
  for s: Seq do
    undefine inbound[s];
    inbound[s].live := false;
  end;
  in_next := 0;
  in_result := 0;
  in_done := 0;
end;

invariant "one owner"
  !((cl_state = C_E | cl_state = C_M) & out_phys != C_I) &
  !(cl_state = C_S & out_phys = C_M);

invariant "owned copy is fresh"
  ((cl_state = C_E | cl_state = C_M) -> cl_fresh) &
  (out_phys = C_M & !inbound_pending() -> out_fresh);
