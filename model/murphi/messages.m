-- ----------------------------------------------------------------------------
-- messages.m
-- Coherence messages of cluster, unit and fabric
-- ----------------------------------------------------------------------------

-- Data is abstracted to one freshness bit per copy. A write by the owner
-- makes every other copy stale, and a copy that is installed or handed to
-- another agent must be fresh.

const
  NREAD       : 2;
  NWRITE      : 2;
  NPROBE      : 2;
  NTAG        : 2;
  NENTRY      : 2;
  NCRED       : 2;
  SNOOP_DEPTH : 2;
  REQ_DEPTH   : 2;
  CORE_DEPTH  : 2;
  NSEQ        : 3;
  WB_PLACES   : 1;

  -- Settlements of open points; the opposite value is the literal reading
  RETRY_BLOCKS_NEW     : true;
  RETRY_CLEARS_STAMP   : true;
  SPENT_FORWARD_SHARED : true;
  SNOOP_WAITS_IN_PLACE : true;
  SLOT_FREED_BY_MARKER : false;
  LATE_COMPARE_HOLDS   : true;
  HOLD_BEHIND_WB       : true;
  READ_FREED_BY_MARKER : true;
  WRITE_FREED_BY_MARKER: true;
  TABLE_HOLDS_READ     : true;

  -- Timing that the untimed model cannot see: a forward's result leaves
  -- before a new read in the same read slot is answered
  FORWARD_JOB_FIRST    : true;

type
  ReadSlot  : scalarset(NREAD);
  WriteSlot : scalarset(NWRITE);
  ProbeSlot : scalarset(NPROBE);
  Tag       : scalarset(NTAG);
  Seq       : 0..NSEQ-1;
  Cmd       : enum {RS, RFO, WB};
  Cache     : enum {C_I, C_S, C_E, C_M};
  Life      : enum {L_FREE, L_RESERVED, L_HELD};
  Fabric    : enum {F_QUEUED, F_TABLE, F_PLACE, F_PRESENTED, F_WRITTEN, F_RETRY,
                    F_DONE, F_DROPPED};
  Cap       : enum {CAP_NONE, CAP_SHARED, CAP_INV};
  Inbound   : enum {IN_READ_LINE, IN_READ_OWN, IN_INVALIDATE};
  Source    : enum {SRC_MEM, SRC_OUT};
  DataJob   : enum {J_NONE, J_PROBE, J_FORWARD, J_CANCEL};
  Code      : enum {R_DATA, R_RETRY, R_DEFER, R_ERROR};

  -- Read-buffer slot: core-side record and the line in the read buffer
  ReadRecord : record
    life      : Life;
    cmd       : Cmd;
    allocated : boolean;
    ordered   : boolean;
    started   : boolean;
    cap       : Cap;
    forward   : boolean;
    announced : boolean;
    copied    : boolean;
    filled    : boolean;
    excl      : boolean;
    err       : boolean;
    fresh     : boolean;
    source    : Source;
    blocked   : array [Seq] of boolean;
  end;

  -- Write slot: core-side record, the line, and the fabric side's view
  WriteRecord : record
    life      : Life;
    forward   : boolean;
    has_data  : boolean;
    cancelled : boolean;
    fresh     : boolean;
    fabric    : Fabric;
    cancel_bit: boolean;
    job       : boolean;
    job_seq   : Seq;
    sent      : boolean;
  end;

  TagRecord : record
    busy      : boolean;
    entry     : boolean;
    cmd       : Cmd;
    rslot     : ReadSlot;
    wslot     : WriteSlot;
    deferred  : boolean;
    taken     : boolean;
  end;

  Request : record
    cmd       : Cmd;
    rslot     : ReadSlot;
    wslot     : WriteSlot;
  end;

  SnoopWord : record
    marker    : boolean;
    seq       : Seq;
    own       : boolean;
    rstamp    : array [ReadSlot] of boolean;
    wstamp    : array [WriteSlot] of boolean;
    ahead     : array [ReadSlot] of boolean;
  end;

  CoreMsg : record
    probe     : boolean;
    own       : boolean;
    pslot     : ProbeSlot;
    state     : Cache;
    fresh     : boolean;
  end;

  ProbeRecord : record
    busy      : boolean;
    seq       : Seq;
    own       : boolean;
    hit       : boolean;
    hitm      : boolean;
    job       : DataJob;
    rslot     : ReadSlot;
    wslot     : WriteSlot;
    answered  : boolean;
    data_ready: boolean;
    fresh     : boolean;
    freeing   : boolean;
  end;

  InReq : record
    live      : boolean;
    cmd       : Inbound;
    result    : boolean;
    hitm      : boolean;
    job       : DataJob;
    rslot     : ReadSlot;
    wslot     : WriteSlot;
    data      : boolean;
    fresh     : boolean;
    credit    : boolean;
  end;

  Forward : record
    owed      : boolean;
    seq       : Seq;
    arrived   : boolean;
    wslot     : WriteSlot;
  end;

  CopyWord : record
    wslot     : WriteSlot;
    rslot     : ReadSlot;
  end;

  -- Candidate place of a read, with the writeback of its line that it waits for
  ReadPlace : record
    valid     : boolean;
    rslot     : ReadSlot;
    held      : boolean;
    hold_w    : WriteSlot;
  end;

var
  -- Cluster
  cl_state    : Cache;
  cl_fresh    : boolean;
  read_open   : boolean;
  wb_owed     : 0..NWRITE;
  wb_offered  : boolean;

  -- Unit, core side: slot records, request FIFO, copy list
  rs          : array [ReadSlot] of ReadRecord;
  ws          : array [WriteSlot] of WriteRecord;
  req_q       : array [0..REQ_DEPTH-1] of Request;
  req_n       : 0..REQ_DEPTH;
  wbdata_q    : array [0..NWRITE-1] of WriteSlot;
  wbdata_n    : 0..NWRITE;
  copy_q      : array [0..NREAD-1] of ReadSlot;
  copy_n      : 0..NREAD;
  lr_q        : array [0..NWRITE-1] of CopyWord;
  lr_n        : 0..NWRITE;

  -- Unit, core side: snoop FIFO (places beyond SNOOP_DEPTH wait in their
  -- result places), probe slots
  snoop_q     : array [0..SNOOP_DEPTH+NCRED-1] of SnoopWord;
  snoop_n     : 0..SNOOP_DEPTH+NCRED;
  pslot       : array [ProbeSlot] of ProbeRecord;

  -- Unit to cluster (core_rd fills and core_prb probes in presentation order)
  core_q      : array [0..CORE_DEPTH-1] of CoreMsg;
  core_n      : 0..CORE_DEPTH;

  -- Cluster to unit: probe responses and their modified data
  prs_q       : array [0..NPROBE-1] of CoreMsg;
  prs_n       : 0..NPROBE;
  pdata_q     : array [0..NPROBE-1] of boolean;
  pdata_n     : 0..NPROBE;
  pwait_q     : array [0..NPROBE-1] of ProbeSlot;
  pwait_n     : 0..NPROBE;

  -- Unit, fabric side: writeback table and candidate places
  wbt_q       : array [0..NWRITE-1] of WriteSlot;
  wbt_n       : 0..NWRITE;
  wbp_q       : array [0..WB_PLACES-1] of WriteSlot;
  wbp_n       : 0..WB_PLACES;
  rdp         : ReadPlace;

  -- Unit, fabric side: tags and entries, in-order queue, stamps, masks
  tag         : array [Tag] of TagRecord;
  resp_q      : array [0..NTAG-1] of Tag;
  resp_n      : 0..NTAG;
  retry_q     : array [0..NTAG-1] of Tag;
  retry_n     : 0..NTAG;
  rstamp      : array [ReadSlot] of boolean;
  wstamp      : array [WriteSlot] of boolean;
  rmask       : array [ReadSlot] of boolean;
  wmask       : array [WriteSlot] of boolean;
  fwd         : array [ReadSlot] of Forward;
  wfree       : array [WriteSlot] of boolean;

  -- Fabric: memory, other agents, inbound requests
  mem_fresh   : boolean;
  out_state   : Cache;
  out_phys    : Cache;
  out_fresh   : boolean;
  inbound     : array [Seq] of InReq;
  in_next     : Seq;
  in_result   : Seq;
  in_done     : Seq;
  credits     : 0..NCRED;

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

function entries_used(): 0..NTAG;
var n: 0..NTAG;
begin
  n := 0;
  for t: Tag do
    if tag[t].busy & tag[t].entry then n := n + 1; end;
  end;
  return n;
end;

function deferred_open(): boolean;
begin
  return exists t: Tag do tag[t].busy & tag[t].deferred end;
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
  return copy_n > 0 & rs[copy_q[0]].announced;
end;

-- Every copy except the writer's becomes stale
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
  for i: 0..CORE_DEPTH-1 do
    if i < core_n & !core_q[i].probe then core_q[i].fresh := false; end;
  end;
  for i: 0..NPROBE-1 do
    if i < pdata_n then pdata_q[i] := false; end;
  end;
  for p: ProbeSlot do
    if pslot[p].busy & pslot[p].data_ready then pslot[p].fresh := false; end;
  end;
  for s: Seq do
    if inbound[s].live & inbound[s].data then inbound[s].fresh := false; end;
  end;
end;

-- One read slot and one write slot are held ahead of the next capture. A
-- slot that comes free is reserved at once, except that a waiting forward
-- copy goes ahead of the write reservation.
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
  undefine ws[w];
  ws[w].life := L_FREE;
  reserve_slots();
end;

-- A read slot is free after delivery and any forward copy, once its marker
-- has set ordered; a read that was never ordered frees it at delivery
procedure try_free_read(r: ReadSlot);
begin
  if rs[r].life = L_HELD & !rs[r].allocated & (!rs[r].forward | rs[r].copied) &
     (rs[r].ordered | rs[r].err | !READ_FREED_BY_MARKER) then
    free_read(r);
  end;
end;

-- A released write slot joins the mask of the next marker. The literal
-- alternative returns it on a path of its own and clears its stamp bit when
-- the release is sent.
procedure release_write(w: WriteSlot);
begin
  if WRITE_FREED_BY_MARKER then
    wmask[w] := true;
  else
    wstamp[w] := false;
    wfree[w] := true;
  end;
end;

-- The write slot of a cancelled writeback or a forwarded line joins the
-- released mask once its snoop data has gone and the writeback is dropped
procedure try_release_write(w: WriteSlot);
begin
  if ws[w].sent & (ws[w].forward | ws[w].fabric = F_DROPPED) then
    undefine ws[w].sent;
    undefine ws[w].has_data;
    undefine ws[w].cancel_bit;
    release_write(w);
  end;
end;

procedure clear_probe(p: ProbeSlot);
begin
  undefine pslot[p];
  pslot[p].busy := false;
end;

procedure clear_tag(t: Tag);
begin
  undefine tag[t];
  tag[t].busy := false;
end;

procedure clear_inbound(s: Seq);
begin
  undefine inbound[s];
  inbound[s].live := false;
end;

procedure pop_snoop();
begin
  for i: 0..SNOOP_DEPTH+NCRED-2 do
    snoop_q[i] := snoop_q[i+1];
  end;
  undefine snoop_q[SNOOP_DEPTH+NCRED-1];
  snoop_n := snoop_n - 1;
end;

procedure pop_req();
begin
  for i: 0..REQ_DEPTH-2 do
    req_q[i] := req_q[i+1];
  end;
  undefine req_q[REQ_DEPTH-1];
  req_n := req_n - 1;
end;

procedure pop_resp();
begin
  for i: 0..NTAG-2 do
    if i + 1 < resp_n then resp_q[i] := resp_q[i+1]; end;
  end;
  undefine resp_q[resp_n-1];
  resp_n := resp_n - 1;
end;

procedure pop_retry();
begin
  for i: 0..NTAG-2 do
    if i + 1 < retry_n then retry_q[i] := retry_q[i+1]; end;
  end;
  undefine retry_q[retry_n-1];
  retry_n := retry_n - 1;
end;

procedure push_core(m: CoreMsg);
begin
  assert core_n < CORE_DEPTH "core channel overflow";
  core_q[core_n] := m;
  core_n := core_n + 1;
end;

-- The data of a read is the line's value once every earlier inbound
-- request to the line has completed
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

function waits_for_outside(): boolean;
begin
  return exists r: ReadSlot do
    rs[r].life = L_HELD & rs[r].allocated & !isundefined(rs[r].source) &
    rs[r].source = SRC_OUT & isundefined(rs[r].fresh)
  end;
end;

-- DATA or DEFER_REPLY: the read is ordered, its stamp bit is set and the
-- slot waits in the mask of the next marker
procedure order_read(t: Tag);
var r: ReadSlot;
begin
  r := tag[t].rslot;
  tag[t].taken := true;
  rstamp[r] := true;
  rmask[r] := true;
  if out_state = C_M then
    rs[r].source := SRC_OUT;
  else
    rs[r].source := SRC_MEM;
  end;
  -- Copies held by other agents answer the read's own snoop at once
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
  for s: Seq do
    rs[r].blocked[s] := inbound[s].live;
  end;
  if !inbound_pending() then sample_read(r); end;
end;

-- A writeback captured while a probe waits for the cluster is caught by the
-- oldest such probe, which the cluster applies after the writeback
procedure late_compare(w: WriteSlot);
var done: boolean;
    p: ProbeSlot;
begin
  done := false;
  for j: 0..CORE_DEPTH-1 do
    if !done & j < core_n then
      if core_q[j].probe then
        p := core_q[j].pslot;
        if pslot[p].job = J_NONE then
          ws[w].cancelled := true;
          pslot[p].hitm := true;
          pslot[p].job := J_CANCEL;
          pslot[p].wslot := w;
        end;
        done := true;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Cluster
-- ----------------------------------------------------------------------------

-- A read transfers while core_req_ready is high. The request keeps the
-- slot of its kind and the other reservation goes back.
ruleset c: Cmd do
  rule "cluster presents a read"
    c != WB & read_reserved() & req_n < REQ_DEPTH & !read_open &
    ((c = RS & cl_state = C_I) | (c = RFO & (cl_state = C_I | cl_state = C_S)))
  ==>
  var q: Request;
  begin
    undefine q;
    q.cmd := c;
    for r: ReadSlot do
      if rs[r].life = L_RESERVED then
        q.rslot := r;
        rs[r].life := L_HELD;
        rs[r].cmd := c;
        rs[r].allocated := true;
        rs[r].ordered := false;
        rs[r].started := false;
        rs[r].cap := CAP_NONE;
        rs[r].forward := false;
        rs[r].announced := false;
        rs[r].copied := false;
        rs[r].filled := false;
        for s: Seq do rs[r].blocked[s] := false; end;
      end;
    end;
    for w: WriteSlot do
      if ws[w].life = L_RESERVED then free_write(w); end;
    end;
    read_open := true;
    req_q[req_n] := q;
    req_n := req_n + 1;
    reserve_slots();
  end;
end;

-- A writeback on core_req stays the cluster's until core_req_wb_ready
-- takes it, and may be withdrawn meanwhile
rule "cluster presents a writeback"
  cl_state = C_M & !wb_offered
==>
begin
  wb_offered := true;
end;

rule "cluster withdraws a writeback"
  wb_offered
==>
begin
  wb_offered := false;
end;

function can_take_writeback(): boolean;
begin
  return wb_offered & write_reserved() & req_n < REQ_DEPTH;
end;

rule "writeback transferred"
  can_take_writeback()
==>
var q: Request;
begin
  undefine q;
  q.cmd := WB;
  for r: ReadSlot do
    if rs[r].life = L_RESERVED then free_read(r); end;
  end;
  for w: WriteSlot do
    if ws[w].life = L_RESERVED then
      q.wslot := w;
      ws[w].life := L_HELD;
      ws[w].forward := false;
      ws[w].has_data := false;
      ws[w].cancelled := false;
      ws[w].fresh := cl_fresh;
      ws[w].fabric := F_QUEUED;
      ws[w].cancel_bit := false;
      ws[w].job := false;
      ws[w].sent := false;
      if LATE_COMPARE_HOLDS then
        late_compare(w);
      end;
      wbdata_q[wbdata_n] := w;
      wbdata_n := wbdata_n + 1;
    end;
  end;
  wb_offered := false;
  wb_owed := wb_owed + 1;
  cl_state := C_I;
  undefine cl_fresh;
  req_q[req_n] := q;
  req_n := req_n + 1;
  reserve_slots();
end;

rule "cluster writes"
  (cl_state = C_E | cl_state = C_M) & !wb_offered
==>
begin
  stale_all();
  cl_state := C_M;
  cl_fresh := true;
end;

rule "cluster drops a clean copy"
  cl_state = C_S | cl_state = C_E
==>
begin
  cl_state := C_I;
  undefine cl_fresh;
end;

-- Writeback data arrives in acceptance order of writebacks
rule "cluster sends writeback data"
  wb_owed > 0
==>
var w: WriteSlot;
begin
  assert wbdata_n > 0 "writeback data without a writeback";
  w := wbdata_q[0];
  ws[w].has_data := true;
  for i: 0..NWRITE-2 do
    if i + 1 < wbdata_n then wbdata_q[i] := wbdata_q[i+1]; end;
  end;
  undefine wbdata_q[wbdata_n-1];
  wbdata_n := wbdata_n - 1;
  wb_owed := wb_owed - 1;
end;

function cluster_can_take(): boolean;
begin
  return core_n > 0 & (!core_q[0].probe | prs_n < NPROBE);
end;

-- Fills and probes are taken in presentation order
rule "cluster takes a fill or probe"
  cluster_can_take()
==>
var m: CoreMsg;
    r: CoreMsg;
begin
  m := core_q[0];
  for i: 0..CORE_DEPTH-2 do core_q[i] := core_q[i+1]; end;
  undefine core_q[CORE_DEPTH-1];
  core_n := core_n - 1;

  if !m.probe then
    read_open := false;
    -- Install only what raises the cluster's state, else use once
    if rank(m.state) > rank(cl_state) then
      assert m.fresh "stale line installed by a fill";
      cl_state := m.state;
      cl_fresh := m.fresh;
    end;
  else
    -- A writeback not yet transferred answers the probe and is withdrawn,
    -- because the probe never leaves the line modified
    assert !wb_offered | cl_state = C_M "writeback offered without a modified line";
    wb_offered := false;
    undefine r;
    r.probe := true;
    r.pslot := m.pslot;
    if cl_state = C_I then
      r.state := C_I;
    elsif cl_state = C_M then
      r.state := C_M;
      assert pdata_n < NPROBE "probe data overflow";
      pdata_q[pdata_n] := cl_fresh;
      pdata_n := pdata_n + 1;
    else
      r.state := C_S;
    end;
    if m.own | cl_state = C_I then
      cl_state := C_I;
      undefine cl_fresh;
    else
      cl_state := C_S;
    end;
    prs_q[prs_n] := r;
    prs_n := prs_n + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Unit, core side
-- ----------------------------------------------------------------------------

function can_deliver(r: ReadSlot): boolean;
begin
  return rs[r].life = L_HELD & rs[r].allocated & rs[r].filled & core_n < CORE_DEPTH;
end;

ruleset r: ReadSlot do
  rule "deliver fill"
    can_deliver(r)
  ==>
  var m: CoreMsg;
  begin
    undefine m;
    m.probe := false;
    m.fresh := rs[r].fresh;
    if rs[r].err | rs[r].cap = CAP_INV then
      m.state := C_I;
    elsif rs[r].cap = CAP_SHARED | !rs[r].excl then
      m.state := C_S;
    elsif rs[r].cmd = RFO then
      -- A line owned through a read for ownership is held modified
      m.state := C_M;
    else
      m.state := C_E;
    end;
    push_core(m);
    rs[r].started := true;
    rs[r].allocated := false;
    undefine rs[r].cmd;
    undefine rs[r].cap;
    undefine rs[r].filled;
    undefine rs[r].excl;
    undefine rs[r].source;
    undefine rs[r].blocked;
    if rs[r].forward then
      assert copy_n < NREAD "copy list overflow";
      copy_q[copy_n] := r;
      copy_n := copy_n + 1;
    else
      undefine rs[r].fresh;
      undefine rs[r].announced;
      undefine rs[r].copied;
    end;
    try_free_read(r);
  end;
end;

function can_compare(p: ProbeSlot): boolean;
begin
  return snoop_n > 0 & !snoop_q[0].marker & core_n < CORE_DEPTH & !pslot[p].busy;
end;

-- Compare a snoop against the slot records and send its probe
ruleset p: ProbeSlot do
rule "compare and probe"
  can_compare(p)
==>
var w: SnoopWord;
    hit: boolean;
    hitm: boolean;
    job: DataJob;
    m: CoreMsg;
begin
  w := snoop_q[0];
  pop_snoop();
  hit := false;
  hitm := false;
  job := J_NONE;
  undefine pslot[p];
  pslot[p].busy := true;
  pslot[p].seq := w.seq;
  pslot[p].own := w.own;
  pslot[p].answered := false;
  pslot[p].data_ready := false;
  pslot[p].freeing := false;

  -- Reads ordered ahead, not started, not capped invalid
  for r: ReadSlot do
    if w.rstamp[r] then
      assert rs[r].life = L_HELD & !rs[r].ordered "stamp names a slot without an ordered read";
    end;
    if rs[r].life = L_HELD & rs[r].allocated & !rs[r].started & rs[r].cap != CAP_INV &
       (rs[r].ordered | w.rstamp[r]) then
      assert w.ahead[r] "snoop hits a read ordered after it";
      if rs[r].cmd = RFO & !rs[r].forward then
        rs[r].forward := true;
        pslot[p].rslot := r;
        hitm := true;
        assert job = J_NONE "two data sources for one snoop";
        job := J_FORWARD;
        if !w.own then hit := true; end;
      elsif rs[r].cmd = RFO & !SPENT_FORWARD_SHARED then
        hitm := true;
        if !w.own then hit := true; end;
      else
        if !w.own then hit := true; end;
      end;
      if w.own then
        rs[r].cap := CAP_INV;
      elsif rs[r].cap = CAP_NONE then
        rs[r].cap := CAP_SHARED;
      end;
    end;
  end;

  -- Writebacks not presented since the stamp and not cancelled
  for v: WriteSlot do
    if w.wstamp[v] then
      assert ws[v].life = L_HELD & !ws[v].forward "stamp names a slot without a writeback";
    end;
    if ws[v].life = L_HELD & !ws[v].forward & !ws[v].cancelled & !w.wstamp[v] then
      assert ws[v].fabric = F_QUEUED | ws[v].fabric = F_TABLE | ws[v].fabric = F_PLACE |
             ws[v].fabric = F_RETRY "snoop hits a presented writeback";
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
  undefine m;
  m.probe := true;
  m.own := w.own;
  m.pslot := p;
  push_core(m);
end;
end;

function can_take_marker(): boolean;
begin
  return snoop_n > 0 & snoop_q[0].marker;
end;

rule "take a marker"
  can_take_marker()
==>
var w: SnoopWord;
begin
  w := snoop_q[0];
  pop_snoop();
  for r: ReadSlot do
    -- With slots freed at delivery the marker finds some of them free
    if w.rstamp[r] & (READ_FREED_BY_MARKER | rs[r].life = L_HELD) then
      assert rs[r].life = L_HELD & !rs[r].ordered "marker for a read slot without an ordered read";
      rs[r].ordered := true;
      try_free_read(r);
    end;
  end;
  for v: WriteSlot do
    if w.wstamp[v] then
      assert ws[v].life = L_HELD "marker for a write slot that is not held";
      free_write(v);
    end;
  end;
end;

-- Probe response combined with the slot's record into a result, which
-- reaches the fabric side's result queue
rule "take a probe response"
  prs_n > 0
==>
var m: CoreMsg;
    p: ProbeSlot;
    s: Seq;
begin
  m := prs_q[0];
  for i: 0..NPROBE-2 do prs_q[i] := prs_q[i+1]; end;
  undefine prs_q[NPROBE-1];
  prs_n := prs_n - 1;
  p := m.pslot;
  assert pslot[p].busy & !pslot[p].answered "probe response for an idle slot";
  s := pslot[p].seq;
  assert inbound[s].live & !inbound[s].result "result for an inbound request that has one";
  pslot[p].answered := true;
  if m.state = C_M then
    assert pslot[p].job = J_NONE "two data sources for one snoop";
    pslot[p].job := J_PROBE;
    pslot[p].hitm := true;
    pwait_q[pwait_n] := p;
    pwait_n := pwait_n + 1;
  end;
  if m.state != C_I & !pslot[p].own then
    pslot[p].hit := true;
  end;
  inbound[s].result := true;
  inbound[s].hitm := pslot[p].hitm;
  inbound[s].job := pslot[p].job;
  switch pslot[p].job
    case J_FORWARD:
      inbound[s].rslot := pslot[p].rslot;
      rs[pslot[p].rslot].announced := true;
    case J_CANCEL:
      inbound[s].wslot := pslot[p].wslot;
      ws[pslot[p].wslot].cancel_bit := true;
  end;
  if pslot[p].job != J_PROBE then
    clear_probe(p);
  else
    undefine pslot[p].own;
    undefine pslot[p].hit;
    undefine pslot[p].hitm;
  end;
end;

-- The cluster presents a modified response no later than its data
rule "take probe data"
  pdata_n > 0 & pwait_n > 0
==>
var p: ProbeSlot;
begin
  -- Probe data goes to the oldest modified response still waiting
  p := pwait_q[0];
  assert pslot[p].busy & pslot[p].job = J_PROBE & !pslot[p].data_ready "probe data without a modified response";
  pslot[p].data_ready := true;
  pslot[p].fresh := pdata_q[0];
  for i: 0..NPROBE-2 do
    if i + 1 < pwait_n then pwait_q[i] := pwait_q[i+1]; end;
    if i + 1 < pdata_n then pdata_q[i] := pdata_q[i+1]; end;
  end;
  undefine pwait_q[pwait_n-1];
  undefine pdata_q[pdata_n-1];
  pwait_n := pwait_n - 1;
  pdata_n := pdata_n - 1;
end;

function free_write_count(): 0..NWRITE;
var n: 0..NWRITE;
begin
  n := 0;
  for w: WriteSlot do
    if ws[w].life = L_FREE then n := n + 1; end;
  end;
  return n;
end;

function can_copy(): boolean;
begin
  return copy_waiting() & free_write_count() > 0;
end;

-- The forward copy at the head of the list takes a free write slot
rule "forward copy"
  can_copy()
==>
var r: ReadSlot;
    done: boolean;
begin
  r := copy_q[0];
  for i: 0..NREAD-2 do
    if i + 1 < copy_n then copy_q[i] := copy_q[i+1]; end;
  end;
  undefine copy_q[copy_n-1];
  copy_n := copy_n - 1;
  done := false;
  for w: WriteSlot do
    if !done & ws[w].life = L_FREE then
      done := true;
      ws[w].life := L_HELD;
      ws[w].forward := true;
      ws[w].has_data := true;
      ws[w].cancelled := false;
      ws[w].fresh := rs[r].fresh;
      ws[w].job := false;
      ws[w].sent := false;
      lr_q[lr_n].wslot := w;
      lr_q[lr_n].rslot := r;
      lr_n := lr_n + 1;
    end;
  end;
  rs[r].copied := true;
  undefine rs[r].fresh;
  undefine rs[r].announced;
  try_free_read(r);
  reserve_slots();
end;

-- The reservation is picked again from the free list, so any free slot may
-- be the next one taken
ruleset r: ReadSlot do
  rule "read reservation moves"
    rs[r].life = L_FREE & read_reserved()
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
    ws[w].life = L_FREE & write_reserved()
  ==>
  begin
    for t: WriteSlot do
      if ws[t].life = L_RESERVED then ws[t].life := L_FREE; end;
    end;
    ws[w].life := L_RESERVED;
  end;
end;

-- ----------------------------------------------------------------------------
-- Unit, fabric side
-- ----------------------------------------------------------------------------

-- A forward job is ready once both its result and its copy have arrived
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

rule "line-ready of a forward copy"
  lr_n > 0
==>
var c: CopyWord;
begin
  c := lr_q[0];
  for i: 0..NWRITE-2 do lr_q[i] := lr_q[i+1]; end;
  undefine lr_q[NWRITE-1];
  lr_n := lr_n - 1;
  assert !fwd[c.rslot].arrived "forward line-ready finds an unmatched copy of its read slot";
  fwd[c.rslot].arrived := true;
  fwd[c.rslot].wslot := c.wslot;
  match_forward(c.rslot);
end;

function wb_unanswered(): boolean;
begin
  return exists w: WriteSlot do
    ws[w].life = L_HELD & !ws[w].forward &
    (ws[w].fabric = F_PRESENTED | ws[w].fabric = F_WRITTEN)
  end;
end;

-- A read waits for a writeback of its line that was popped before it,
-- until that writeback is presented or dropped
procedure release_hold(w: WriteSlot);
begin
  if rdp.valid & rdp.held then
    if rdp.hold_w = w then
      rdp.held := false;
      undefine rdp.hold_w;
    end;
  end;
end;

function can_pop(): boolean;
begin
  return req_n > 0 & (req_q[0].cmd = WB | !rdp.valid);
end;

-- Writebacks go to the table and never hold up the pop
rule "request FIFO pops"
  can_pop()
==>
var q: Request;
begin
  q := req_q[0];
  pop_req();
  if q.cmd = WB then
    ws[q.wslot].fabric := F_TABLE;
    wbt_q[wbt_n] := q.wslot;
    wbt_n := wbt_n + 1;
  else
    rdp.valid := true;
    rdp.rslot := q.rslot;
    rdp.held := false;
    for i: 0..WB_PLACES-1 do
      if i < wbp_n then
        rdp.held := true;
        rdp.hold_w := wbp_q[i];
      end;
    end;
    for i: 0..NWRITE-1 do
      if i < wbt_n then
        rdp.held := true;
        rdp.hold_w := wbt_q[i];
      end;
    end;
  end;
end;

function can_move(): boolean;
begin
  return wbt_n > 0 & wbp_n < WB_PLACES;
end;

-- The oldest writeback of the table takes a candidate place
rule "writeback moves into a place"
  can_move()
==>
begin
  ws[wbt_q[0]].fabric := F_PLACE;
  wbp_q[wbp_n] := wbt_q[0];
  wbp_n := wbp_n + 1;
  for i: 0..NWRITE-2 do
    if i + 1 < wbt_n then wbt_q[i] := wbt_q[i+1]; end;
  end;
  undefine wbt_q[wbt_n-1];
  wbt_n := wbt_n - 1;
end;

procedure pop_place();
begin
  for i: 0..WB_PLACES-1 do
    if i + 1 < wbp_n then wbp_q[i] := wbp_q[i+1]; end;
  end;
  undefine wbp_q[wbp_n-1];
  wbp_n := wbp_n - 1;
end;

function can_drop_placed(): boolean;
begin
  return wbp_n > 0 & ws[wbp_q[0]].cancel_bit;
end;

rule "cancelled writeback dropped from its place"
  can_drop_placed()
==>
var w: WriteSlot;
begin
  w := wbp_q[0];
  pop_place();
  ws[w].fabric := F_DROPPED;
  release_hold(w);
  try_release_write(w);
end;

function gate_open(w: WriteSlot): boolean;
begin
  return ws[w].has_data & !ws[w].cancel_bit & !result_pending();
end;

function may_issue_new(): boolean;
begin
  return entries_used() < NENTRY & (exists t: Tag do !tag[t].busy end) &
         (retry_n = 0 | !RETRY_BLOCKS_NEW) & (!HOLD_BEHIND_WB | !wb_unanswered());
end;

function can_issue_wb(): boolean;
begin
  return wbp_n > 0 & may_issue_new() & gate_open(wbp_q[0]);
end;

function can_issue_read(): boolean;
begin
  return rdp.valid & (!rdp.held | !TABLE_HOLDS_READ) & may_issue_new();
end;

function can_issue_new(): boolean;
begin
  return can_issue_wb() | can_issue_read();
end;

function can_issue_retried(): boolean;
begin
  return retry_n > 0 &
         (tag[retry_q[0]].cmd != WB | ws[tag[retry_q[0]].wslot].cancel_bit |
          gate_open(tag[retry_q[0]].wslot));
end;

procedure present(t: Tag);
begin
  if tag[t].cmd = WB then
    ws[tag[t].wslot].fabric := F_PRESENTED;
    wstamp[tag[t].wslot] := true;
    release_hold(tag[t].wslot);
  end;
  resp_q[resp_n] := t;
  resp_n := resp_n + 1;
end;

function free_tag(): Tag;
var f: Tag;
begin
  undefine f;
  for t: Tag do
    if isundefined(f) & !tag[t].busy then f := t; end;
  end;
  return f;
end;

rule "present a writeback"
  can_issue_wb()
==>
var t: Tag;
begin
  t := free_tag();
  tag[t].busy := true;
  tag[t].entry := true;
  tag[t].cmd := WB;
  tag[t].deferred := false;
  tag[t].taken := false;
  tag[t].wslot := wbp_q[0];
  pop_place();
  present(t);
end;

rule "present a read"
  can_issue_read()
==>
var t: Tag;
begin
  t := free_tag();
  tag[t].busy := true;
  tag[t].entry := true;
  tag[t].cmd := rs[rdp.rslot].cmd;
  tag[t].deferred := false;
  tag[t].taken := false;
  tag[t].rslot := rdp.rslot;
  undefine rdp;
  rdp.valid := false;
  present(t);
end;

-- The beats of a presented writeback leave on fab_dout before its answer
ruleset w: WriteSlot do
  rule "writeback line leaves"
    ws[w].life = L_HELD & !ws[w].forward & ws[w].fabric = F_PRESENTED
  ==>
  begin
    ws[w].fabric := F_WRITTEN;
  end;
end;

-- A retried writeback that a snoop cancelled is dropped with its entry
-- and tag
rule "present a retried request"
  can_issue_retried()
==>
var t: Tag;
    w: WriteSlot;
begin
  t := retry_q[0];
  pop_retry();
  if tag[t].cmd = WB & ws[tag[t].wslot].cancel_bit then
    w := tag[t].wslot;
    clear_tag(t);
    ws[w].fabric := F_DROPPED;
    try_release_write(w);
  else
    present(t);
  end;
end;

-- The old forward of a read slot is still to be matched in fab_data_out:
-- its result has not left, its line-ready word has not arrived, or one of
-- the two waits for the other
function forward_open(r: ReadSlot): boolean;
begin
  return fwd[r].owed | fwd[r].arrived |
         (exists i: 0..NWRITE-1 do i < lr_n & lr_q[i].rslot = r end) |
         (exists s: Seq do
            inbound[s].live & inbound[s].result & !inbound[s].credit &
            inbound[s].job = J_FORWARD & inbound[s].rslot = r
          end);
end;

function can_answer(code: Code): boolean;
begin
  if resp_n = 0 then return false; end;
  if tag[resp_q[0]].cmd = WB then
    return (code = R_DATA | code = R_RETRY) & ws[tag[resp_q[0]].wslot].fabric = F_WRITTEN;
  end;
  -- A new read in a read slot is ordered only after the slot's old
  -- forward has been matched, which real latencies give
  if FORWARD_JOB_FIRST & code = R_DATA then
    return !forward_open(tag[resp_q[0]].rslot);
  end;
  return true;
end;

ruleset code: Code do
  rule "fabric answers the oldest request"
    can_answer(code)
  ==>
  var t: Tag;
      w: WriteSlot;
      r: ReadSlot;
  begin
    t := resp_q[0];
    pop_resp();
    if tag[t].cmd = WB then
      w := tag[t].wslot;
      if code = R_DATA then
        -- DONE: memory has the writeback
        mem_fresh := ws[w].fresh;
        ws[w].fabric := F_DONE;
        undefine ws[w].fresh;
        undefine ws[w].has_data;
        undefine ws[w].cancel_bit;
        ws[w].job := false;
        undefine ws[w].sent;
        clear_tag(t);
        release_write(w);
      else
        ws[w].fabric := F_RETRY;
        if RETRY_CLEARS_STAMP then wstamp[w] := false; end;
        retry_q[retry_n] := t;
        retry_n := retry_n + 1;
      end;
    else
      r := tag[t].rslot;
      switch code
        case R_DATA:
          tag[t].entry := false;
          order_read(t);
        case R_RETRY:
          retry_q[retry_n] := t;
          retry_n := retry_n + 1;
        case R_DEFER:
          tag[t].entry := false;
          tag[t].deferred := true;
        case R_ERROR:
          -- The read completes with core_rd_error and state invalid
          clear_tag(t);
          rs[r].filled := true;
          rs[r].err := true;
          rs[r].excl := false;
          rs[r].fresh := false;
      end;
    end;
  end;
end;

function can_defer_reply(t: Tag): boolean;
begin
  return tag[t].busy & tag[t].deferred &
         (!FORWARD_JOB_FIRST | !forward_open(tag[t].rslot));
end;

function can_send_beats(t: Tag): boolean;
begin
  return tag[t].busy & tag[t].taken &
         forall q: Seq do !rs[tag[t].rslot].blocked[q] end;
end;

ruleset t: Tag do
  rule "fabric sends DEFER_REPLY"
    can_defer_reply(t)
  ==>
  begin
    tag[t].deferred := false;
    order_read(t);
  end;

  -- The beats of a read follow every earlier inbound request to the line;
  -- the tag is free once both have been captured
  rule "fabric sends the two beats"
    can_send_beats(t)
  ==>
  var r: ReadSlot;
  begin
    r := tag[t].rslot;
    clear_tag(t);
    rs[r].filled := true;
    rs[r].err := false;
  end;
end;

function masks_pending(): boolean;
begin
  return (exists r: ReadSlot do rmask[r] end) | (exists w: WriteSlot do wmask[w] end);
end;

-- A marker is written only while no snoop waits in its result place
function can_write_marker(): boolean;
begin
  return masks_pending() & snoop_n < SNOOP_DEPTH;
end;

rule "write a marker"
  can_write_marker()
==>
begin
  undefine snoop_q[snoop_n];
  snoop_q[snoop_n].marker := true;
  for r: ReadSlot do
    snoop_q[snoop_n].rstamp[r] := rmask[r];
    if rmask[r] then rstamp[r] := false; end;
    rmask[r] := false;
  end;
  for w: WriteSlot do
    snoop_q[snoop_n].wstamp[w] := wmask[w];
    if wmask[w] then wstamp[w] := false; end;
    wmask[w] := false;
  end;
  snoop_n := snoop_n + 1;
end;

function can_leave(): boolean;
begin
  return inbound[in_result].live & inbound[in_result].result & !inbound[in_result].credit;
end;

-- Results leave in inbound order and queue their snoop data jobs
rule "result leaves"
  can_leave()
==>
var s: Seq;
    r: ReadSlot;
    w: WriteSlot;
begin
  s := in_result;
  inbound[s].credit := true;
  credits := credits + 1;
  switch inbound[s].job
    case J_FORWARD:
      r := inbound[s].rslot;
      assert !fwd[r].owed "second forward job on one read slot";
      fwd[r].owed := true;
      fwd[r].seq := s;
      match_forward(r);
    case J_CANCEL:
      w := inbound[s].wslot;
      assert ws[w].life = L_HELD & ws[w].cancelled & !ws[w].job "cancel job on a slot without a cancelled writeback";
      ws[w].job := true;
      ws[w].job_seq := s;
  end;
  undefine inbound[s].job;
  undefine inbound[s].rslot;
  undefine inbound[s].wslot;
  in_result := (in_result + 1) % NSEQ;
end;

function probe_can_send(p: ProbeSlot): boolean;
begin
  return pslot[p].busy & pslot[p].job = J_PROBE & pslot[p].data_ready & !pslot[p].freeing &
         inbound[pslot[p].seq].credit;
end;

function write_can_send(w: WriteSlot): boolean;
begin
  return ws[w].life = L_HELD & ws[w].job & ws[w].has_data;
end;

procedure send_snoop_data(s: Seq; fresh: boolean);
begin
  assert inbound[s].live & inbound[s].hitm & !inbound[s].data "snoop data without a hitm result";
  inbound[s].data := true;
  inbound[s].fresh := fresh;
end;

ruleset p: ProbeSlot do
  rule "probe line leaves"
    probe_can_send(p)
  ==>
  begin
    send_snoop_data(pslot[p].seq, pslot[p].fresh);
    if SLOT_FREED_BY_MARKER then
      pslot[p].freeing := true;
    else
      clear_probe(p);
    end;
  end;
end;

ruleset w: WriteSlot do
  rule "forward or cancelled line leaves"
    write_can_send(w)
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

-- A probe slot freed by a marker would have to wait for the snoop FIFO
rule "release probe slots by marker"
  SLOT_FREED_BY_MARKER & snoop_n < SNOOP_DEPTH &
  exists p: ProbeSlot do pslot[p].busy & pslot[p].freeing end
==>
begin
  for p: ProbeSlot do
    if pslot[p].busy & pslot[p].freeing then clear_probe(p); end;
  end;
end;

ruleset w: WriteSlot do
  rule "write slot release crosses"
    wfree[w]
  ==>
  begin
    wfree[w] := false;
    free_write(w);
  end;
end;

-- ----------------------------------------------------------------------------
-- Fabric: other agents
-- ----------------------------------------------------------------------------

ruleset c: Inbound do
  rule "inbound request captured"
    credits > 0 & !inbound[in_next].live &
    resp_n = 0 & !deferred_open() &
    ((c = IN_READ_LINE & out_state != C_M) |
     (c = IN_READ_OWN & out_state != C_M) |
     (c = IN_INVALIDATE & out_state = C_S & out_phys = C_S & !inbound_pending()))
  ==>
  var w: SnoopWord;
  begin
    credits := credits - 1;
    undefine inbound[in_next];
    inbound[in_next].live := true;
    inbound[in_next].cmd := c;
    inbound[in_next].data := false;
    inbound[in_next].credit := false;
    inbound[in_next].result := false;
    inbound[in_next].job := J_NONE;
    -- A snoop that finds the FIFO full waits in its result place with its
    -- stamp, and no marker is written meanwhile
    if SNOOP_WAITS_IN_PLACE then
      assert snoop_n < SNOOP_DEPTH + NCRED "snoop lost";
    else
      assert snoop_n < SNOOP_DEPTH "snoop FIFO full at an inbound request";
    end;
    undefine w;
    w.marker := false;
    w.seq := in_next;
    w.own := c != IN_READ_LINE;
    for r: ReadSlot do
      w.rstamp[r] := rstamp[r];
      -- Reads answered before the capture and not delivered
      w.ahead[r] := rs[r].life = L_HELD & rs[r].allocated & !isundefined(rs[r].source);
    end;
    for v: WriteSlot do w.wstamp[v] := wstamp[v]; end;
    snoop_q[snoop_n] := w;
    snoop_n := snoop_n + 1;
    if c = IN_READ_LINE then
      out_state := C_S;
    else
      out_state := C_M;
    end;
    in_next := (in_next + 1) % NSEQ;
  end;
end;

function can_complete(): boolean;
begin
  return inbound[in_done].live & inbound[in_done].credit &
         (!inbound[in_done].hitm | inbound[in_done].data);
end;

-- The oldest inbound request completes with its result and data
rule "inbound request completes"
  can_complete()
==>
var s: Seq;
    fresh: boolean;
begin
  s := in_done;
  if inbound[s].hitm then
    fresh := inbound[s].fresh;
    mem_fresh := fresh;
  elsif inbound[s].cmd = IN_INVALIDATE | out_phys != C_I then
    fresh := out_fresh;
  else
    fresh := mem_fresh;
  end;
  assert fresh "inbound request answered with stale data";
  out_fresh := fresh;
  if cl_state = C_E | cl_state = C_M then
    error "another agent takes a copy while the cluster owns the line";
  end;
  clear_inbound(s);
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
    if out_state = C_I & !waits_for_outside() then
      undefine out_fresh;
    end;
  end;
end;

rule "other agent writes"
  out_phys = C_M & out_state = C_M & !inbound_pending()
==>
begin
  stale_all();
  out_fresh := true;
end;

rule "other agents drop a clean copy"
  out_phys = C_S & out_state = C_S & !inbound_pending() & !waits_for_outside()
==>
begin
  out_state := C_I;
  out_phys := C_I;
  undefine out_fresh;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate
begin
  cl_state := C_I;
  undefine cl_fresh;
  read_open := false;
  wb_owed := 0;
  wb_offered := false;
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
    wfree[w] := false;
  end;
  undefine req_q;
  req_n := 0;
  undefine wbt_q;
  wbt_n := 0;
  undefine wbp_q;
  wbp_n := 0;
  undefine rdp;
  rdp.valid := false;
  undefine wbdata_q;
  wbdata_n := 0;
  undefine copy_q;
  copy_n := 0;
  undefine lr_q;
  lr_n := 0;
  undefine snoop_q;
  snoop_n := 0;
  for p: ProbeSlot do clear_probe(p); end;
  undefine core_q;
  core_n := 0;
  undefine prs_q;
  prs_n := 0;
  undefine pdata_q;
  pdata_n := 0;
  undefine pwait_q;
  pwait_n := 0;
  for t: Tag do clear_tag(t); end;
  undefine resp_q;
  resp_n := 0;
  undefine retry_q;
  retry_n := 0;
  mem_fresh := true;
  out_state := C_I;
  out_phys := C_I;
  undefine out_fresh;
  for s: Seq do clear_inbound(s); end;
  in_next := 0;
  in_result := 0;
  in_done := 0;
  credits := NCRED;
  reserve_slots();
end;

invariant "one owner"
  !((cl_state = C_E | cl_state = C_M) & out_phys != C_I) &
  !(cl_state = C_S & out_phys = C_M);

invariant "owned copy is fresh"
  ((cl_state = C_E | cl_state = C_M) -> cl_fresh) &
  (out_phys = C_M & !inbound_pending() -> out_fresh);

invariant "memory is fresh when nobody owns the line"
  (cl_state != C_M & out_state != C_M & out_phys != C_M &
   !inbound_pending() & req_n = 0 & core_n = 0 & snoop_n = 0 &
   !(exists r: ReadSlot do rs[r].life = L_HELD & rs[r].allocated end) &
   !(exists w: WriteSlot do ws[w].life = L_HELD end))
  -> mem_fresh;

-- Deadlock: work is left and no step of the unit, the fabric or the
-- cluster's obligations can be taken
function drained(): boolean;
begin
  return req_n = 0 & wbt_n = 0 & wbp_n = 0 & !rdp.valid & !wb_offered &
         !inbound_pending() & snoop_n = 0 & core_n = 0 &
         prs_n = 0 & pdata_n = 0 & wb_owed = 0 & copy_n = 0 & lr_n = 0 &
         (forall p: ProbeSlot do !pslot[p].busy end) &
         (forall r: ReadSlot do rs[r].life != L_HELD end) &
         (forall w: WriteSlot do ws[w].life != L_HELD end) &
         (forall t: Tag do !tag[t].busy end);
end;

function can_progress(): boolean;
begin
  return
    (exists r: ReadSlot do can_deliver(r) end) |
    (exists p: ProbeSlot do can_compare(p) end) |
    can_take_marker() |
    prs_n > 0 |
    (pdata_n > 0 & pwait_n > 0) |
    can_copy() |
    lr_n > 0 |
    can_take_writeback() |
    can_pop() | can_move() | can_drop_placed() |
    can_issue_new() | can_issue_retried() |
    (exists w: WriteSlot do
       ws[w].life = L_HELD & !ws[w].forward & ws[w].fabric = F_PRESENTED
     end) |
    (exists code: Code do can_answer(code) end) |
    (exists t: Tag do can_defer_reply(t) | can_send_beats(t) end) |
    can_write_marker() |
    can_leave() |
    (exists p: ProbeSlot do probe_can_send(p) end) |
    (exists w: WriteSlot do write_can_send(w) end) |
    (SLOT_FREED_BY_MARKER & snoop_n < SNOOP_DEPTH &
     exists p: ProbeSlot do pslot[p].busy & pslot[p].freeing end) |
    (exists w: WriteSlot do wfree[w] end) |
    can_complete() |
    cluster_can_take() |
    wb_owed > 0;
end;

invariant "no deadlock"
  drained() | can_progress();
