-- ----------------------------------------------------------------------------
-- pipeline.m
-- Snoop, probe and fill pipeline, clock by clock
-- ----------------------------------------------------------------------------

-- Two core edges come between two fabric edges. A snoop word is seen after
-- two or three core edges; a result word after two to four fabric edges, the
-- fourth standing for the crossing delay and the longer real core clock.
-- Data is abstracted to one freshness bit per copy, as in messages.m.

const
  NREAD         : 2;
  NWRITE        : 2;
  NPROBE        : 2;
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
  MARKER_AT_COMPARE   : true;

  -- Timing that the model leaves free: a forward is matched in
  -- fab_data_out before a new read in its read slot is answered
  FORWARD_JOB_FIRST   : true;

  -- The cluster has one request in the unit at a time
  ONE_REQUEST         : true;

type
  ReadSlot  : scalarset(NREAD);
  WriteSlot : scalarset(NWRITE);
  ProbeSlot : scalarset(NPROBE);
  SlotPos   : 0..NPROBE-1;
  Seq       : 0..NSEQ-1;
  Age       : 0..3;
  FabSync   : 0..4;
  CoreAge   : 0..PROBE_BOUND;
  FabAge    : 0..RESULT_BOUND;
  Cmd       : enum {RS, RFO, WB};
  Req       : enum {Q_NONE, Q_RS, Q_RFO, Q_WB};
  Inbound   : enum {I_NONE, I_READ_LINE, I_READ_OWN};
  Cache     : enum {C_I, C_S, C_E, C_M};
  Life      : enum {L_FREE, L_RESERVED, L_HELD};
  Phase     : enum {P_QUEUED, P_ISSUED, P_WRITTEN, P_ORDERED, P_FILLQ,
                    P_DELIVERED, P_DONE, P_DROPPED, P_RELEASED};
  Cap       : enum {CAP_NONE, CAP_SHARED, CAP_INV};
  Source    : enum {SRC_MEM, SRC_OUT};
  DataJob   : enum {J_NONE, J_PROBE, J_FORWARD, J_CANCEL};

  -- core_req pin register, with the reserved slot of its kind
  Request : record
    valid      : boolean;
    cmd        : Cmd;
    rslot      : ReadSlot;
    wslot      : WriteSlot;
    fresh      : boolean;
    wb_data    : boolean;
    cancel     : boolean;
  end;

  -- Read-buffer slot: core-side record, fabric-side phase, the line
  ReadRecord : record
    life       : Life;
    cmd        : Cmd;
    phase      : Phase;
    visible    : boolean;
    allocated  : boolean;
    ordered    : boolean;
    started    : boolean;
    cap        : Cap;
    forward    : boolean;
    announced  : boolean;
    copied     : boolean;
    excl       : boolean;
    fresh      : boolean;
    source     : Source;
    blocked    : array [Seq] of boolean;
  end;

  -- Write slot: core-side record, fabric-side phase and snoop data job
  WriteRecord : record
    life       : Life;
    forward    : boolean;
    phase      : Phase;
    wb_data    : boolean;
    cancelled  : boolean;
    cancel_bit : boolean;
    fresh      : boolean;
    job        : boolean;
    job_seq    : Seq;
    sent       : boolean;
  end;

  SnoopWord : record
    marker     : boolean;
    seq        : Seq;
    own        : boolean;
    rstamp     : array [ReadSlot] of boolean;
    wstamp     : array [WriteSlot] of boolean;
    ahead      : array [ReadSlot] of boolean;
    staged     : boolean;
    age        : Age;
    seen       : boolean;
    clock      : CoreAge;
  end;

  InPin : record
    valid      : boolean;
    seq        : Seq;
    own        : boolean;
    stamp_r    : array [ReadSlot] of boolean;
    stamp_w    : array [WriteSlot] of boolean;
    ahead      : array [ReadSlot] of boolean;
    clock      : CoreAge;
  end;

  ProbeRecord : record
    busy       : boolean;
    seq        : Seq;
    own        : boolean;
    hit        : boolean;
    hitm       : boolean;
    job        : DataJob;
    rslot      : ReadSlot;
    wslot      : WriteSlot;
    answered   : boolean;
    data_ready : boolean;
    fresh      : boolean;
  end;

  Response : record
    valid      : boolean;
    pslot      : ProbeSlot;
    state      : Cache;
    clock      : FabAge;
  end;

  ResultWord : record
    seq        : Seq;
    hitm       : boolean;
    job        : DataJob;
    rslot      : ReadSlot;
    wslot      : WriteSlot;
    age        : FabSync;
    seen       : boolean;
    ready      : boolean;
    clock      : FabAge;
  end;

  Beat : record
    valid      : boolean;
    rslot      : ReadSlot;
    state      : Cache;
    fresh      : boolean;
  end;

  InReq : record
    live       : boolean;
    own        : boolean;
    taken      : boolean;
    result     : boolean;
    hitm       : boolean;
    data       : boolean;
    fresh      : boolean;
  end;

  Forward : record
    owed       : boolean;
    seq        : Seq;
    arrived    : boolean;
    wslot      : WriteSlot;
  end;

  CopyWord : record
    valid      : boolean;
    wslot      : WriteSlot;
    rslot      : ReadSlot;
  end;

var
  -- Clocks
  core_run    : 0..2;

  -- Cluster
  cl_state    : Cache;
  cl_fresh    : boolean;
  read_open   : boolean;
  wb_owed     : 0..2;
  wb_offered  : boolean;
  prb_ready   : boolean;
  cl_probes   : array [SlotPos] of Response;
  cl_probe_n  : 0..NPROBE;
  prs_drive   : Response;
  pdata_owed  : array [SlotPos] of boolean;
  pdata_n     : 0..NPROBE;

  -- Unit, core side
  req_ready   : boolean;
  wb_ready    : boolean;
  req_pin     : Request;
  rs          : array [ReadSlot] of ReadRecord;
  ws          : array [WriteSlot] of WriteRecord;
  snoop_q     : array [0..SNOOP_DEPTH+NCRED-1] of SnoopWord;
  snoop_n     : 0..SNOOP_DEPTH+NCRED;
  head        : SnoopWord;
  head_valid  : boolean;
  mreg        : SnoopWord;
  mreg_valid  : boolean;
  prb_valid   : boolean;
  prb_slot    : ProbeSlot;
  prb_own     : boolean;
  ready_pin   : boolean;
  late        : 0..LATE_EDGES;
  late_slot   : ProbeSlot;
  pslot       : array [ProbeSlot] of ProbeRecord;
  pwait_q     : array [SlotPos] of ProbeSlot;
  pwait_n     : 0..NPROBE;
  prs_pin     : Response;
  rd_valid    : boolean;
  rd_slot     : ReadSlot;
  beat0       : Beat;
  beat1       : Beat;
  copy_list   : array [0..NREAD-1] of ReadSlot;
  copy_n      : 0..NREAD;
  result_q    : array [0..RESULT_DEPTH-1] of ResultWord;
  result_n    : 0..RESULT_DEPTH;

  -- Unit, fabric side
  in_pin      : InPin;
  in_gap      : boolean;
  credits     : 0..NCRED;
  rstamp      : array [ReadSlot] of boolean;
  wstamp      : array [WriteSlot] of boolean;
  rmask       : array [ReadSlot] of boolean;
  wmask       : array [WriteSlot] of boolean;
  marker_gap  : boolean;
  pending     : Request;
  fwd         : array [ReadSlot] of Forward;
  lr_word     : CopyWord;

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

-- The writeback gate waits for the result to be taken into its place
function result_pending(): boolean;
begin
  return exists s: Seq do inbound[s].live & !inbound[s].taken end;
end;

function read_reserved(): boolean;
begin
  return exists r: ReadSlot do rs[r].life = L_RESERVED end;
end;

function write_reserved(): boolean;
begin
  return exists w: WriteSlot do ws[w].life = L_RESERVED end;
end;

function copy_waiting(): boolean;
begin
  return copy_n > 0 & rs[copy_list[0]].announced;
end;

function waits_for_outside(): boolean;
begin
  return exists r: ReadSlot do
    rs[r].life = L_HELD & rs[r].allocated & !isundefined(rs[r].source) &
    rs[r].source = SRC_OUT & isundefined(rs[r].fresh)
  end;
end;

procedure stale_all();
begin
  cl_fresh  := false;
  mem_fresh := false;
  out_fresh := false;
  for r: ReadSlot do
    if !isundefined(rs[r].fresh) then rs[r].fresh := false; end;
  end;
  for w: WriteSlot do
    if !isundefined(ws[w].fresh) then ws[w].fresh := false; end;
  end;
  if req_pin.valid & req_pin.cmd = WB then req_pin.fresh := false; end;
  if beat1.valid then beat1.fresh := false; end;
  for p: ProbeSlot do
    if pslot[p].busy & pslot[p].data_ready then pslot[p].fresh := false; end;
  end;
  for i: SlotPos do
    if i < pdata_n then pdata_owed[i] := false; end;
  end;
  for s: Seq do
    if inbound[s].live & inbound[s].data then inbound[s].fresh := false; end;
  end;
end;

-- One read slot and one write slot are held ahead of the next capture; a
-- waiting forward copy goes ahead of the write reservation
procedure reserve_slots();
var done: boolean;
begin
  if !read_reserved() then
    done := false;
    for r: ReadSlot do
      if !done & rs[r].life = L_FREE then
        rs[r].life := L_RESERVED;
        done := true;
      end;
    end;
  end;
  if !write_reserved() & !copy_waiting() then
    done := false;
    for w: WriteSlot do
      if !done & ws[w].life = L_FREE then
        ws[w].life := L_RESERVED;
        done := true;
      end;
    end;
  end;
end;

-- A freed slot must not be named by any stamp still to be compared
procedure free_read(r: ReadSlot);
begin
  for i: 0..SNOOP_DEPTH+NCRED-1 do
    if i < snoop_n then
      if !snoop_q[i].marker then
        assert !snoop_q[i].rstamp[r] "read slot freed while a stamp names it";
        snoop_q[i].ahead[r] := false;
      end;
    end;
  end;
  if head_valid & !head.marker then
    assert !head.rstamp[r] "read slot freed while a stamp names it";
    head.ahead[r] := false;
  end;
  if in_pin.valid then
    in_pin.ahead[r] := false;
  end;
  undefine rs[r];
  rs[r].life := L_FREE;
  reserve_slots();
end;

procedure free_write(w: WriteSlot);
begin
  for i: 0..SNOOP_DEPTH+NCRED-1 do
    if i < snoop_n then
      if !snoop_q[i].marker then
        assert !snoop_q[i].wstamp[w] "write slot freed while a stamp names it";
      end;
    end;
  end;
  if head_valid & !head.marker then
    assert !head.wstamp[w] "write slot freed while a stamp names it";
  end;
  undefine ws[w];
  ws[w].life := L_FREE;
  reserve_slots();
end;

procedure try_free_read(r: ReadSlot);
begin
  if rs[r].life = L_HELD & !rs[r].allocated & (!rs[r].forward | rs[r].copied) &
     rs[r].ordered then
    free_read(r);
  end;
end;

-- A marker sets ordered in the read slots that it announces and frees the
-- write slots that it releases
procedure apply_marker(m: SnoopWord);
begin
  for r: ReadSlot do
    if m.rstamp[r] then
      assert rs[r].life = L_HELD & !rs[r].ordered "marker for a read slot without an ordered read";
      rs[r].ordered := true;
      try_free_read(r);
    end;
  end;
  for w: WriteSlot do
    if m.wstamp[w] then
      assert ws[w].life = L_HELD "marker for a write slot that is not held";
      free_write(w);
    end;
  end;
end;

-- The write slot of a cancelled writeback or a forwarded line joins the
-- released mask once its snoop data has gone and the writeback is dropped
procedure try_release_write(w: WriteSlot);
begin
  if ws[w].sent & (ws[w].forward | ws[w].phase = P_DROPPED) then
    undefine ws[w].sent;
    undefine ws[w].wb_data;
    undefine ws[w].cancel_bit;
    ws[w].phase := P_RELEASED;
    wmask[w] := true;
  end;
end;

procedure clear_probe(p: ProbeSlot);
begin
  undefine pslot[p];
  pslot[p].busy := false;
end;

procedure pop_snoop();
begin
  for i: 0..SNOOP_DEPTH+NCRED-2 do
    snoop_q[i] := snoop_q[i+1];
  end;
  undefine snoop_q[SNOOP_DEPTH+NCRED-1];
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

procedure sample_read(r: ReadSlot);
begin
  if rs[r].source = SRC_OUT then
    rs[r].fresh := out_fresh;
    if rs[r].cmd = RS then mem_fresh := out_fresh; end;
  else
    rs[r].fresh := mem_fresh;
  end;
  assert rs[r].fresh "read answered with stale data";
end;

-- DATA: the read is ordered, its stamp bit is set and the slot waits in the
-- mask of the next marker
procedure order_read(r: ReadSlot);
begin
  rs[r].phase := P_ORDERED;
  rstamp[r] := true;
  rmask[r] := true;
  if out_state = C_M then rs[r].source := SRC_OUT; else rs[r].source := SRC_MEM; end;
  if rs[r].cmd = RS then
    rs[r].excl := out_state = C_I;
    if out_state = C_M then out_state := C_S; end;
    if out_phys = C_M then out_phys := C_S; end;
  else
    rs[r].excl := true;
    out_state := C_I;
    out_phys := C_I;
  end;
  if !inbound_pending() then out_phys := out_state; end;
  for s: Seq do rs[r].blocked[s] := inbound[s].live; end;
  if !inbound_pending() then sample_read(r); end;
end;

-- A writeback that a snoop hits takes the snoop's slot as its data source
procedure cancel_request(var q: Request; p: ProbeSlot);
begin
  q.cancel := true;
  assert pslot[p].job = J_NONE "two data sources for one snoop";
  pslot[p].job := J_CANCEL;
  pslot[p].wslot := q.wslot;
  pslot[p].hitm := true;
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
procedure cluster_probe(p: ProbeSlot; own: boolean);
var r: Response;
begin
  undefine r;
  r.valid := true;
  r.pslot := p;
  if cl_state = C_I then
    r.state := C_I;
  elsif cl_state = C_M then
    r.state := C_M;
  else
    r.state := C_S;
  end;
  if cl_state = C_M then
    pdata_owed[pdata_n] := cl_fresh;
    pdata_n := pdata_n + 1;
  end;
  if own | cl_state = C_I then
    cl_state := C_I;
    undefine cl_fresh;
  else
    cl_state := C_S;
  end;
  cl_probes[cl_probe_n] := r;
  cl_probe_n := cl_probe_n + 1;
end;

procedure cluster_request(a: Req; var q: Request);
begin
  undefine q;
  q.valid := a != Q_NONE;
  if a = Q_RS | a = Q_RFO then
    read_open := true;
    if a = Q_RS then q.cmd := RS; else q.cmd := RFO; end;
  elsif a = Q_WB then
    q.cmd := WB;
    q.fresh := cl_fresh;
    q.wb_data := false;
    q.cancel := false;
    wb_owed := wb_owed + 1;
    cl_state := C_I;
    undefine cl_fresh;
  end;
  -- The request keeps the reserved slot of its kind
  if q.valid then
    for r: ReadSlot do
      if rs[r].life = L_RESERVED & q.cmd != WB then q.rslot := r; end;
    end;
    for w: WriteSlot do
      if ws[w].life = L_RESERVED & q.cmd = WB then q.wslot := w; end;
    end;
  end;
end;

-- The slot record is written at the edge after the capture, and the
-- request crosses to the fabric side
procedure accept(q: Request);
var r: ReadSlot;
    w: WriteSlot;
begin
  assert !pending.valid "request FIFO overflow";
  if q.cmd = WB then
    w := q.wslot;
    assert ws[w].life = L_RESERVED "writeback without its write slot";
    ws[w].life := L_HELD;
    ws[w].forward := false;
    ws[w].phase := P_QUEUED;
    ws[w].wb_data := q.wb_data;
    ws[w].cancelled := q.cancel;
    ws[w].cancel_bit := false;
    ws[w].fresh := q.fresh;
    ws[w].job := false;
    ws[w].sent := false;
    for r: ReadSlot do
      if rs[r].life = L_RESERVED then free_read(r); end;
    end;
  else
    r := q.rslot;
    assert rs[r].life = L_RESERVED "read without its read slot";
    rs[r].life := L_HELD;
    rs[r].cmd := q.cmd;
    rs[r].phase := P_QUEUED;
    rs[r].allocated := true;
    rs[r].ordered := false;
    rs[r].started := false;
    rs[r].cap := CAP_NONE;
    rs[r].forward := false;
    rs[r].announced := false;
    rs[r].copied := false;
    for s: Seq do rs[r].blocked[s] := false; end;
    for w: WriteSlot do
      if ws[w].life = L_RESERVED then free_write(w); end;
    end;
  end;
  pending := q;
  reserve_slots();
end;

function fill_state(r: ReadSlot): Cache;
begin
  if rs[r].cap = CAP_INV then return C_I; end;
  if rs[r].cap = CAP_SHARED | !rs[r].excl then return C_S; end;
  if rs[r].cmd = RFO then return C_M; end;
  return C_E;
end;

function request_open(): boolean;
begin
  return req_pin.valid | pending.valid |
         (exists r: ReadSlot do rs[r].life = L_HELD & rs[r].allocated end) |
         (exists w: WriteSlot do
            ws[w].life = L_HELD & !ws[w].forward &
            (ws[w].phase = P_QUEUED | ws[w].phase = P_ISSUED | ws[w].phase = P_WRITTEN |
             ws[w].phase = P_DROPPED)
          end);
end;

-- The line-ready word of a copy is taken by fab_data_out
procedure match_forward(r: ReadSlot);
var w: WriteSlot;
begin
  if fwd[r].owed & fwd[r].arrived then
    w := fwd[r].wslot;
    assert ws[w].life = L_HELD & ws[w].forward & !ws[w].job "forward job on a write slot that is not a copy";
    ws[w].job := true;
    ws[w].job_seq := fwd[r].seq;
    undefine fwd[r];
    fwd[r].owed := false;
    fwd[r].arrived := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core edge
-- ----------------------------------------------------------------------------

-- crowded stands for write slots and FIFO places taken by other lines,
-- which can hold core_req_wb_ready low at any edge
ruleset a: Req; crowded: boolean do
  rule "core edge"
    core_run < 2 &
    (a = Q_NONE |
     (!read_open & (!ONE_REQUEST | !request_open()) &
      ((a = Q_RS & req_ready & cl_state = C_I) |
       (a = Q_RFO & req_ready & (cl_state = C_I | cl_state = C_S)) |
       (a = Q_WB & cl_state = C_M))))
  ==>
  var p: ProbeSlot;
      found: boolean;
      w: SnoopWord;
      m: SnoopWord;
      marker_now: boolean;
      hit: boolean;
      hitm: boolean;
      job: DataJob;
      res: ResultWord;
      old_pin: Request;
      new_pin: Request;
      old_ready_pin: boolean;
      old_prb_valid: boolean;
      old_beat0: Beat;
      old_rd_valid: boolean;
      old_rd_slot: ReadSlot;
      old_prs: Response;
      beat1_state: Cache;
      compared: boolean;
      taken: boolean;
      r: ReadSlot;
  begin
    old_pin := req_pin;
    old_ready_pin := ready_pin;
    old_prb_valid := prb_valid;
    old_beat0 := beat0;
    old_rd_valid := rd_valid;
    if rd_valid then old_rd_slot := rd_slot; end;
    old_prs := prs_pin;

    -- Beat 1 takes the cap held before this edge
    if beat0.valid then
      beat1_state := fill_state(beat0.rslot);
    end;

    -- A writeback whose ready is low stays the cluster's. It answers a probe
    -- from it and withdraws it, or presents another request next clock.
    taken := a != Q_WB | wb_ready;
    wb_offered := a = Q_WB & !wb_ready;

    -- The cluster samples its own writeback, beat 1 of a fill, then the probe
    undefine new_pin;
    new_pin.valid := false;
    if !taken then
      if beat1.valid then cluster_fill(beat1); end;
      if prb_valid then
        cluster_probe(prb_slot, prb_own);
        wb_offered := false;
      end;
    elsif WB_WITH_PROBE_FIRST | a != Q_WB | !prb_valid then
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
      for v: WriteSlot do
        if ws[v].life = L_RESERVED then new_pin.wslot := v; end;
      end;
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

    -- Compare stage: head register and marker register
    compared := false;
    marker_now := false;
    if head_valid & head.marker then
      m := head;
      marker_now := true;
      head_valid := false;
      undefine head;
    elsif head_valid then
      found := false;
      for i: ProbeSlot do
        if !found & !pslot[i].busy then p := i; found := true; end;
      end;
      if found & !old_prb_valid & old_ready_pin then
        w := head;
        head_valid := false;
        undefine head;
        compared := true;
        if !MARKER_AT_COMPARE & mreg_valid then
          apply_marker(mreg);
          mreg_valid := false;
          undefine mreg;
        end;
        if !isundefined(w.clock) then
          assert w.clock < PROBE_BOUND "fabric pin to probe over the bound";
        end;
        hit := false;
        hitm := false;
        job := J_NONE;
        undefine pslot[p];
        pslot[p].busy := true;
        pslot[p].seq := w.seq;
        pslot[p].own := w.own;
        pslot[p].answered := false;
        pslot[p].data_ready := false;

        -- Reads ordered ahead, not started, not capped invalid
        for t: ReadSlot do
          if w.rstamp[t] then
            assert rs[t].life = L_HELD & !rs[t].ordered "stamp names a slot without an ordered read";
          end;
          if rs[t].life = L_HELD & rs[t].allocated & !rs[t].started & rs[t].cap != CAP_INV &
             (rs[t].ordered | w.rstamp[t]) then
            assert w.ahead[t] "snoop hits a read ordered after it";
            if rs[t].cmd = RFO & !rs[t].forward then
              rs[t].forward := true;
              pslot[p].rslot := t;
              hitm := true;
              assert job = J_NONE "two data sources for one snoop";
              job := J_FORWARD;
            end;
            if !w.own then hit := true; end;
            if w.own then
              rs[t].cap := CAP_INV;
            elsif rs[t].cap = CAP_NONE then
              rs[t].cap := CAP_SHARED;
            end;
          end;
        end;

        -- Writebacks not presented since the stamp and not cancelled
        for v: WriteSlot do
          if w.wstamp[v] then
            assert ws[v].life = L_HELD & !ws[v].forward "stamp names a slot without a writeback";
          end;
          if ws[v].life = L_HELD & !ws[v].forward & !ws[v].cancelled & !w.wstamp[v] then
            assert ws[v].phase = P_QUEUED "snoop hits a presented writeback";
            ws[v].cancelled := true;
            hitm := true;
            assert job = J_NONE "two data sources for one snoop";
            job := J_CANCEL;
            pslot[p].wslot := v;
          end;
        end;
        pslot[p].hit := hit;
        pslot[p].hitm := hitm;
        pslot[p].job := job;
        if old_pin.valid & old_pin.cmd = WB & !old_pin.cancel then
          cancel_request(old_pin, p);
        end;
        prb_valid := true;
        prb_slot := p;
        prb_own := w.own;
        late := LATE_EDGES;
        late_slot := p;

        -- A marker behind the snoop takes effect at its compare edge
        if mreg_valid then
          m := mreg;
          marker_now := true;
          mreg_valid := false;
          undefine mreg;
        end;
      else
        -- Stalled: the bound does not apply to any waiting snoop
        undefine head.clock;
        for i: 0..SNOOP_DEPTH+NCRED-1 do
          if i < snoop_n then undefine snoop_q[i].clock; end;
        end;
        if in_pin.valid then undefine in_pin.clock; end;
        -- A marker that reaches the FIFO output moves into the marker register
        if !mreg_valid & snoop_n > 0 then
          if snoop_q[0].marker & snoop_q[0].seen then
            mreg := snoop_q[0];
            mreg_valid := true;
            pop_snoop();
          end;
        end;
      end;
    end;
    if marker_now then apply_marker(m); end;
    if !head_valid & snoop_n > 0 then
      if snoop_q[0].seen then
        head := snoop_q[0];
        head_valid := true;
        pop_snoop();
      end;
    end;

    -- Request path: the record of the captured request is written
    if old_pin.valid then
      accept(old_pin);
    end;
    req_pin := new_pin;
    req_ready := read_reserved() & !pending.valid & !req_pin.valid;
    wb_ready := write_reserved() & !pending.valid & !req_pin.valid & !crowded;

    -- Fill delivery: row read, beat 0, beat 1
    undefine beat1;
    beat1.valid := false;
    if old_beat0.valid then
      r := old_beat0.rslot;
      beat1 := old_beat0;
      beat1.state := beat1_state;
      beat1.fresh := rs[r].fresh;
      rs[r].phase := P_DELIVERED;
      rs[r].allocated := false;
      undefine rs[r].cmd;
      undefine rs[r].cap;
      undefine rs[r].excl;
      undefine rs[r].source;
      undefine rs[r].blocked;
      undefine rs[r].visible;
      if rs[r].forward then
        assert copy_n < NREAD "copy list overflow";
        copy_list[copy_n] := r;
        copy_n := copy_n + 1;
      else
        undefine rs[r].fresh;
        undefine rs[r].announced;
        undefine rs[r].copied;
      end;
      try_free_read(r);
    end;
    undefine beat0;
    beat0.valid := false;
    if old_rd_valid then
      beat0.valid := true;
      beat0.rslot := old_rd_slot;
      rs[old_rd_slot].started := true;
    end;
    rd_valid := false;
    undefine rd_slot;

    -- Forward copy: the head of the copy list takes a free write slot while
    -- no fill row is read
    if !old_rd_valid & !old_beat0.valid & copy_waiting() &
       (exists v: WriteSlot do ws[v].life = L_FREE end) & !lr_word.valid then
      r := copy_list[0];
      for i: 0..NREAD-1 do
        if i + 1 < copy_n then copy_list[i] := copy_list[i+1]; end;
      end;
      undefine copy_list[copy_n-1];
      copy_n := copy_n - 1;
      found := false;
      for v: WriteSlot do
        if !found & ws[v].life = L_FREE then
          found := true;
          ws[v].life := L_HELD;
          ws[v].forward := true;
          ws[v].fresh := rs[r].fresh;
          ws[v].job := false;
          ws[v].sent := false;
          lr_word.valid := true;
          lr_word.wslot := v;
          lr_word.rslot := r;
        end;
      end;
      rs[r].copied := true;
      undefine rs[r].fresh;
      undefine rs[r].announced;
      try_free_read(r);
      reserve_slots();
    elsif !old_rd_valid & !old_beat0.valid then
      found := false;
      for t: ReadSlot do
        if !found & rs[t].life = L_HELD & rs[t].allocated & rs[t].phase = P_FILLQ &
           rs[t].visible & !rs[t].started then
          found := true;
          rd_valid := true;
          rd_slot := t;
        end;
      end;
    end;

    -- Probe response into a result word
    if old_prs.valid then
      p := old_prs.pslot;
      assert pslot[p].busy & !pslot[p].answered "probe response for an idle slot";
      pslot[p].answered := true;
      if old_prs.state = C_M then
        assert pslot[p].job = J_NONE "two data sources for one snoop";
        pslot[p].job := J_PROBE;
        pslot[p].hitm := true;
        pwait_q[pwait_n] := p;
        pwait_n := pwait_n + 1;
      end;
      assert result_n < RESULT_DEPTH "result FIFO overflow";
      undefine res;
      res.seq := pslot[p].seq;
      res.hitm := pslot[p].hitm;
      res.job := pslot[p].job;
      if pslot[p].job = J_FORWARD then
        res.rslot := pslot[p].rslot;
        rs[pslot[p].rslot].announced := true;
      end;
      if pslot[p].job = J_CANCEL then res.wslot := pslot[p].wslot; end;
      res.age := 0;
      res.seen := false;
      res.ready := false;
      res.clock := old_prs.clock;
      result_q[result_n] := res;
      result_n := result_n + 1;
      if pslot[p].job != J_PROBE then
        clear_probe(p);
      else
        undefine pslot[p].own;
        undefine pslot[p].hit;
        undefine pslot[p].hitm;
      end;
    end;
    prs_pin := prs_drive;
    if prs_drive.valid then prs_pin.clock := 0; end;
    undefine prs_drive;
    prs_drive.valid := false;

    -- Snoop FIFO synchroniser and pin-to-probe clocks
    for i: 0..SNOOP_DEPTH+NCRED-1 do
      if i < snoop_n then
        if !snoop_q[i].staged then
          if snoop_q[i].age < 3 then snoop_q[i].age := snoop_q[i].age + 1; end;
          if snoop_q[i].age = 3 then snoop_q[i].seen := true; end;
        end;
        if !snoop_q[i].marker & !isundefined(snoop_q[i].clock) then
          if snoop_q[i].clock < PROBE_BOUND then
            snoop_q[i].clock := snoop_q[i].clock + 1;
          else
            error "fabric pin to probe over the bound";
          end;
        end;
      end;
    end;
    if head_valid & !head.marker & !isundefined(head.clock) then
      if head.clock < PROBE_BOUND then
        head.clock := head.clock + 1;
      else
        error "fabric pin to probe over the bound";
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

function pending_read(): boolean;
begin
  return pending.valid & pending.cmd != WB;
end;

function pending_wb(): boolean;
begin
  return pending.valid & pending.cmd = WB;
end;

function wb_unanswered(): boolean;
begin
  return exists w: WriteSlot do
    ws[w].life = L_HELD & !ws[w].forward &
    (ws[w].phase = P_ISSUED | ws[w].phase = P_WRITTEN)
  end;
end;

function read_unanswered(): boolean;
begin
  return exists r: ReadSlot do
    rs[r].life = L_HELD & rs[r].allocated & rs[r].phase = P_ISSUED
  end;
end;

-- The old forward of a read slot is still to be matched in fab_data_out
function forward_open(r: ReadSlot): boolean;
begin
  return fwd[r].owed | fwd[r].arrived |
         (lr_word.valid & lr_word.rslot = r) |
         (exists k: 0..RESULT_DEPTH-1 do
            k < result_n & result_q[k].job = J_FORWARD & result_q[k].rslot = r
          end);
end;

function inbound_allowed(i: Inbound): boolean;
begin
  return i = I_NONE |
         (credits > 0 & !in_gap & !inbound[in_next].live &
          !read_unanswered() & !wb_unanswered() & out_state != C_M);
end;

-- Steps of the unit's own request: 1 presentation, 2 response, 3 beats of
-- a read, 4 drop of a cancelled writeback, 5 beats of a writeback
function step_allowed(i: Inbound; e: 1..5): boolean;
begin
  switch e
    case 1:
      -- An inbound request is not shown at the edge of a request to its line
      if i != I_NONE then return false; end;
      if pending_read() then return true; end;
      return pending_wb() & !ws[pending.wslot].cancel_bit & ws[pending.wslot].wb_data &
             !result_pending();
    case 2:
      return (exists w: WriteSlot do
                ws[w].life = L_HELD & !ws[w].forward & ws[w].phase = P_WRITTEN
              end) |
             (exists r: ReadSlot do
                rs[r].life = L_HELD & rs[r].allocated & rs[r].phase = P_ISSUED &
                (!FORWARD_JOB_FIRST | !forward_open(r))
              end);
    case 3:
      return exists r: ReadSlot do
        rs[r].life = L_HELD & rs[r].allocated & rs[r].phase = P_ORDERED &
        forall q: Seq do !rs[r].blocked[q] end
      end;
    case 4:
      return pending_wb() & ws[pending.wslot].cancel_bit;
    case 5:
      return exists w: WriteSlot do
        ws[w].life = L_HELD & !ws[w].forward & ws[w].phase = P_ISSUED
      end;
  end;
  return false;
end;

procedure fabric_step(e: 1..5);
var w: WriteSlot;
    done: boolean;
begin
  switch e
    case 1:
      if pending.cmd = WB then
        ws[pending.wslot].phase := P_ISSUED;
        wstamp[pending.wslot] := true;
      else
        rs[pending.rslot].phase := P_ISSUED;
      end;
      undefine pending;
      pending.valid := false;
    case 2:
      done := false;
      for v: WriteSlot do
        if !done & ws[v].life = L_HELD & !ws[v].forward & ws[v].phase = P_WRITTEN then
          done := true;
          mem_fresh := ws[v].fresh;
          ws[v].phase := P_DONE;
          undefine ws[v].fresh;
          undefine ws[v].wb_data;
          undefine ws[v].cancel_bit;
          wmask[v] := true;
        end;
      end;
      for r: ReadSlot do
        if !done & rs[r].life = L_HELD & rs[r].allocated & rs[r].phase = P_ISSUED then
          done := true;
          order_read(r);
        end;
      end;
    case 3:
      done := false;
      for r: ReadSlot do
        if !done & rs[r].life = L_HELD & rs[r].allocated & rs[r].phase = P_ORDERED &
           forall q: Seq do !rs[r].blocked[q] end then
          done := true;
          rs[r].phase := P_FILLQ;
          rs[r].visible := false;
        end;
      end;
    case 4:
      w := pending.wslot;
      ws[w].phase := P_DROPPED;
      undefine pending;
      pending.valid := false;
      try_release_write(w);
    case 5:
      for v: WriteSlot do
        if ws[v].life = L_HELD & !ws[v].forward & ws[v].phase = P_ISSUED then
          ws[v].phase := P_WRITTEN;
        end;
      end;
  end;
end;

procedure fabric_edge(i: Inbound);
var w: SnoopWord;
    stamp_r: array [ReadSlot] of boolean;
    stamp_w: array [WriteSlot] of boolean;
    written: boolean;
    s: Seq;
    r: ReadSlot;
    v: WriteSlot;
begin
  for t: ReadSlot do stamp_r[t] := rstamp[t]; end;
  for t: WriteSlot do stamp_w[t] := wstamp[t]; end;

  -- Result register: the oldest ready result goes out on fab_snr
  if result_n > 0 then
    if result_q[0].ready then
      s := result_q[0].seq;
      assert s = in_result "result out of inbound order";
      assert inbound[s].live & !inbound[s].result "result for no request";
      inbound[s].result := true;
      inbound[s].hitm := result_q[0].hitm;
      switch result_q[0].job
        case J_FORWARD:
          r := result_q[0].rslot;
          assert !fwd[r].owed "second forward job on one read slot";
          fwd[r].owed := true;
          fwd[r].seq := s;
          match_forward(r);
        case J_CANCEL:
          v := result_q[0].wslot;
          assert ws[v].life = L_HELD & ws[v].cancelled & !ws[v].job "cancel job on a slot without a cancelled writeback";
          ws[v].job := true;
          ws[v].job_seq := s;
      end;
      in_result := (in_result + 1) % NSEQ;
      credits := credits + 1;
      pop_result();
    end;
  end;

  -- Result queue flag: a synchronised word marks its place ready, which
  -- also sets the cancel bit that the writeback gate reads
  for k: 0..RESULT_DEPTH-1 do
    if k < result_n then
      if result_q[k].seen & !result_q[k].ready then
        result_q[k].ready := true;
        inbound[result_q[k].seq].taken := true;
        if result_q[k].job = J_CANCEL then
          ws[result_q[k].wslot].cancel_bit := true;
        end;
      end;
    end;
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

  -- Snoop FIFO write: a waiting snoop, the snoop from the pin register, or
  -- a marker while no snoop waits
  written := false;
  for k: 0..SNOOP_DEPTH+NCRED-1 do
    if !written & k < snoop_n & k < SNOOP_DEPTH then
      if snoop_q[k].staged then
        snoop_q[k].staged := false;
        snoop_q[k].age := 0;
        written := true;
      end;
    end;
  end;
  if in_pin.valid then
    assert snoop_n < SNOOP_DEPTH + NCRED "snoop lost";
    undefine w;
    w.marker := false;
    w.seq := in_pin.seq;
    w.own := in_pin.own;
    if STAMP_AT_WORD then
      w.rstamp := stamp_r;
      w.wstamp := stamp_w;
    else
      w.rstamp := in_pin.stamp_r;
      w.wstamp := in_pin.stamp_w;
    end;
    w.ahead := in_pin.ahead;
    w.staged := written | snoop_n >= SNOOP_DEPTH;
    w.seen := false;
    if !w.staged then w.age := 0; end;
    if !isundefined(in_pin.clock) then w.clock := in_pin.clock; end;
    snoop_q[snoop_n] := w;
    snoop_n := snoop_n + 1;
    written := true;
  end;
  if !written & !marker_gap & snoop_n < SNOOP_DEPTH &
     ((exists t: ReadSlot do rmask[t] end) | (exists t: WriteSlot do wmask[t] end)) then
    undefine w;
    w.marker := true;
    w.staged := false;
    w.age := 0;
    w.seen := false;
    for t: ReadSlot do
      w.rstamp[t] := rmask[t];
      if rmask[t] then rstamp[t] := false; end;
      rmask[t] := false;
    end;
    for t: WriteSlot do
      w.wstamp[t] := wmask[t];
      if wmask[t] then wstamp[t] := false; end;
      wmask[t] := false;
    end;
    snoop_q[snoop_n] := w;
    snoop_n := snoop_n + 1;
    marker_gap := true;
  else
    marker_gap := false;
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
    in_pin.stamp_r := stamp_r;
    in_pin.stamp_w := stamp_w;
    -- Reads answered before the capture and not delivered
    for t: ReadSlot do
      in_pin.ahead[t] := rs[t].life = L_HELD & rs[t].allocated &
                         (rs[t].phase = P_ORDERED | rs[t].phase = P_FILLQ);
    end;
    undefine inbound[in_next];
    inbound[in_next].live := true;
    inbound[in_next].own := i = I_READ_OWN;
    inbound[in_next].taken := false;
    inbound[in_next].result := false;
    inbound[in_next].data := false;
    if i = I_READ_LINE then out_state := C_S; else out_state := C_M; end;
    in_next := (in_next + 1) % NSEQ;
  end;
  core_run := 0;
end;

ruleset i: Inbound do
  rule "fabric edge"
    core_run = 2 & inbound_allowed(i)
  ==>
  begin
    fabric_edge(i);
  end;

  ruleset e: 1..5 do
    rule "fabric edge with a step of the unit's request"
      core_run = 2 & inbound_allowed(i) & step_allowed(i, e)
    ==>
    begin
      fabric_edge(i);
      fabric_step(e);
    end;
  end;
end;

-- The reservation is picked again from the free list, so any free slot may
-- be the next one taken
ruleset r: ReadSlot do
  rule "read reservation moves"
    rs[r].life = L_FREE & read_reserved() & !req_pin.valid
  ==>
  begin
    for t: ReadSlot do
      if rs[t].life = L_RESERVED then rs[t].life := L_FREE; end;
    end;
    rs[r].life := L_RESERVED;
  end;
end;

ruleset w: WriteSlot do
  rule "write reservation moves"
    ws[w].life = L_FREE & write_reserved() & !req_pin.valid
  ==>
  begin
    for t: WriteSlot do
      if ws[t].life = L_RESERVED then ws[t].life := L_FREE; end;
    end;
    ws[w].life := L_RESERVED;
  end;
end;

-- ----------------------------------------------------------------------------
-- Crossings that need no exact timing
-- ----------------------------------------------------------------------------

rule "snoop word seen after two edges"
  exists k: 0..SNOOP_DEPTH-1 do
    k < snoop_n & !snoop_q[k].staged & !snoop_q[k].seen & snoop_q[k].age = 2 &
    (k = 0 | snoop_q[k-1].seen)
  end
==>
begin
  for k: 0..SNOOP_DEPTH-1 do
    if k < snoop_n then
      if !snoop_q[k].staged & !snoop_q[k].seen & snoop_q[k].age = 2 then
        snoop_q[k].seen := true;
      end;
    end;
  end;
end;

rule "result word seen early"
  result_n > 0 & !result_q[0].seen & (result_q[0].age = 2 | result_q[0].age = 3)
==>
begin
  result_q[0].seen := true;
end;

ruleset t: ReadSlot do
  rule "fill crosses"
    rs[t].life = L_HELD & rs[t].allocated & rs[t].phase = P_FILLQ & !rs[t].visible
  ==>
  begin
    rs[t].visible := true;
  end;
end;

rule "line-ready of a forward copy"
  lr_word.valid
==>
var r: ReadSlot;
begin
  r := lr_word.rslot;
  assert !fwd[r].arrived "forward line-ready finds an unmatched copy of its read slot";
  fwd[r].arrived := true;
  fwd[r].wslot := lr_word.wslot;
  undefine lr_word;
  lr_word.valid := false;
  match_forward(r);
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
  for i: 0..NPROBE-2 do
    cl_probes[i] := cl_probes[i+1];
  end;
  undefine cl_probes[NPROBE-1];
  cl_probe_n := cl_probe_n - 1;
end;

rule "cluster writes"
  (cl_state = C_E | cl_state = C_M) & !wb_offered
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
  for w: WriteSlot do
    if !done & ws[w].life = L_HELD & !ws[w].forward & !isundefined(ws[w].wb_data) then
      if !ws[w].wb_data then
        ws[w].wb_data := true;
        done := true;
      end;
    end;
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
var p: ProbeSlot;
begin
  p := pwait_q[0];
  pslot[p].data_ready := true;
  pslot[p].fresh := pdata_owed[0];
  for i: 0..NPROBE-2 do
    if i + 1 < pwait_n then pwait_q[i] := pwait_q[i+1]; end;
    if i + 1 < pdata_n then pdata_owed[i] := pdata_owed[i+1]; end;
  end;
  undefine pwait_q[pwait_n-1];
  pwait_n := pwait_n - 1;
  undefine pdata_owed[pdata_n-1];
  pdata_n := pdata_n - 1;
end;

procedure send_snoop_data(s: Seq; fresh: boolean);
begin
  assert inbound[s].live & inbound[s].hitm & !inbound[s].data "snoop data without a hitm result";
  inbound[s].data := true;
  inbound[s].fresh := fresh;
end;

ruleset p: ProbeSlot do
  rule "probe line leaves"
    pslot[p].busy & pslot[p].job = J_PROBE & pslot[p].data_ready &
    inbound[pslot[p].seq].result
  ==>
  begin
    send_snoop_data(pslot[p].seq, pslot[p].fresh);
    clear_probe(p);
  end;
end;

ruleset w: WriteSlot do
  rule "forward or cancelled line leaves"
    ws[w].life = L_HELD & ws[w].job & (ws[w].forward | ws[w].wb_data)
  ==>
  begin
    send_snoop_data(ws[w].job_seq, ws[w].fresh);
    ws[w].job := false;
    undefine ws[w].job_seq;
    undefine ws[w].fresh;
    ws[w].sent := true;
    try_release_write(w);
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
  for r: ReadSlot do
    if rs[r].life = L_HELD & !isundefined(rs[r].blocked[s]) then
      if rs[r].blocked[s] then
        rs[r].blocked[s] := false;
        if forall q: Seq do !rs[r].blocked[q] end then sample_read(r); end;
      end;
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
  wb_offered := false;
  prb_ready := true;
  undefine cl_probes;
  cl_probe_n := 0;
  undefine prs_drive;
  prs_drive.valid := false;
  undefine pdata_owed;
  pdata_n := 0;
  undefine req_pin;
  req_pin.valid := false;
  for r: ReadSlot do
    undefine rs[r];
    rs[r].life := L_FREE;
    rstamp[r] := false;
    rmask[r] := false;
    undefine fwd[r];
    fwd[r].owed := false;
    fwd[r].arrived := false;
  end;
  for w: WriteSlot do
    undefine ws[w];
    ws[w].life := L_FREE;
    wstamp[w] := false;
    wmask[w] := false;
  end;
  undefine snoop_q;
  snoop_n := 0;
  undefine head;
  head_valid := false;
  undefine mreg;
  mreg_valid := false;
  prb_valid := false;
  undefine prb_slot;
  undefine prb_own;
  ready_pin := true;
  late := 0;
  undefine late_slot;
  for p: ProbeSlot do clear_probe(p); end;
  undefine pwait_q;
  pwait_n := 0;
  undefine prs_pin;
  prs_pin.valid := false;
  rd_valid := false;
  undefine rd_slot;
  undefine beat0;
  beat0.valid := false;
  undefine beat1;
  beat1.valid := false;
  undefine copy_list;
  copy_n := 0;
  undefine result_q;
  result_n := 0;
  undefine in_pin;
  in_pin.valid := false;
  in_gap := false;
  credits := NCRED;
  marker_gap := false;
  undefine pending;
  pending.valid := false;
  undefine lr_word;
  lr_word.valid := false;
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
  reserve_slots();
  req_ready := true;
  wb_ready := true;
end;

invariant "one owner"
  !((cl_state = C_E | cl_state = C_M) & out_phys != C_I) &
  !(cl_state = C_S & out_phys = C_M);

invariant "owned copy is fresh"
  ((cl_state = C_E | cl_state = C_M) -> cl_fresh) &
  (out_phys = C_M & !inbound_pending() -> out_fresh);
