-- ----------------------------------------------------------------------------
-- messages.m
-- Coherence messages of cluster, unit and fabric
-- ----------------------------------------------------------------------------

-- Data is abstracted to one freshness bit per copy. A write by the owner
-- makes every other copy stale, and a copy that is installed or handed to
-- another agent must be fresh.

const
  NTAG        : 2;
  NSLOT       : 2;
  NCRED       : 2;
  SNOOP_DEPTH : 3;
  SKID_DEPTH  : 2;
  CORE_DEPTH  : 2;
  NSEQ        : 3;

  -- Settlements of open points; the opposite value is the literal reading
  RETRY_BLOCKS_NEW    : true;
  RETRY_CLEARS_STAMP  : true;
  SPENT_FORWARD_SHARED: true;
  MARKER_KEEPS_ROOM   : true;
  SLOT_FREED_BY_MARKER: false;
  LATE_COMPARE_HOLDS  : true;
  HOLD_BEHIND_WB      : true;

type
  Tag      : scalarset(NTAG);
  Slot     : scalarset(NSLOT);
  Pos      : 0..NTAG-1;
  SlotPos  : 0..NSLOT-1;
  Seq      : 0..NSEQ-1;
  TagCount : 0..NTAG;
  Cmd      : enum {RS, RFO, WB};
  Cache    : enum {C_I, C_S, C_E, C_M};
  Phase    : enum {P_QUEUED, P_ISSUED, P_RETRY, P_DEFER, P_ORDERED, P_FILLED,
                   P_DELIVERED, P_DONE, P_CANCELLED};
  Life     : enum {E_FREE, E_ALIVE, E_QUAR};
  Cap      : enum {CAP_NONE, CAP_SHARED, CAP_INV};
  Inbound  : enum {IN_READ_LINE, IN_READ_OWN, IN_INVALIDATE};
  Probe    : enum {PR_MISS, PR_CLEAN, PR_MOD};
  Source   : enum {SRC_MEM, SRC_OUT};
  DataJob  : enum {J_NONE, J_PROBE, J_FORWARD, J_CANCEL};

  Entry : record
    life      : Life;
    cmd       : Cmd;
    phase     : Phase;
    excl      : boolean;
    err       : boolean;
    fresh     : boolean;
    wb_data   : boolean;
    cancel    : boolean;
    cancel_seq: Seq;
    started   : boolean;
    cap       : Cap;
    forward   : boolean;
    fwd_slot  : Slot;
    ahead     : boolean;
    source    : Source;
    blocked   : array [Seq] of boolean;
  end;

  SkidItem : record
    cmd        : Cmd;
    fresh      : boolean;
    wb_data    : boolean;
    cancel     : boolean;
    cancel_seq : Seq;
  end;

  SnoopWord : record
    marker     : boolean;
    seq        : Seq;
    own        : boolean;
    stamp      : array [Tag] of boolean;
    tags       : array [Tag] of boolean;
    slots      : array [Slot] of boolean;
  end;

  CoreMsg : record
    probe      : boolean;
    own        : boolean;
    slot       : Slot;
    state      : Cache;
    fresh      : boolean;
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
    freeing    : boolean;
  end;

  InReq : record
    live       : boolean;
    cmd        : Inbound;
    result     : boolean;
    hit        : boolean;
    hitm       : boolean;
    data       : boolean;
    fresh      : boolean;
    credit     : boolean;
  end;

var
  -- Cluster
  cl_state    : Cache;
  cl_fresh    : boolean;
  read_open    : boolean;
  wb_owed     : 0..NTAG+SKID_DEPTH;

  -- Unit: request pin register and skid, queue, issue order
  skid        : array [0..SKID_DEPTH-1] of SkidItem;
  skid_n      : 0..SKID_DEPTH;
  entry       : array [Tag] of Entry;
  alloc_order : array [Pos] of Tag;
  alloc_n     : TagCount;
  issue_q     : array [Pos] of Tag;
  issue_n     : TagCount;
  retry_q     : array [Pos] of Tag;
  retry_n     : TagCount;
  resp_q      : array [Pos] of Tag;
  resp_n      : TagCount;

  -- Unit: snoop FIFO, release masks, probe slots
  snoop_q     : array [0..SNOOP_DEPTH-1] of SnoopWord;
  snoop_n     : 0..SNOOP_DEPTH;
  rel_tags    : array [Tag] of boolean;
  rel_slots   : array [Slot] of boolean;
  slot        : array [Slot] of ProbeSlot;

  -- Unit to cluster (core_rd fills and core_prb probes in presentation order)
  core_q      : array [0..CORE_DEPTH-1] of CoreMsg;
  core_n      : 0..CORE_DEPTH;

  -- Cluster to unit: probe responses and their modified data
  prs_q       : array [SlotPos] of CoreMsg;
  prs_n       : 0..NSLOT;
  pdata_q     : array [SlotPos] of boolean;
  pdata_n     : 0..NSLOT;
  pwait_q     : array [SlotPos] of Slot;
  pwait_n     : 0..NSLOT;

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

function free_tag_count(): TagCount;
var n: TagCount;
begin
  n := 0;
  for t: Tag do
    if entry[t].life = E_FREE then n := n + 1; end;
  end;
  return n;
end;

function deferred_open(): boolean;
begin
  return exists t: Tag do entry[t].life = E_ALIVE & entry[t].phase = P_DEFER end;
end;

-- Every copy except the writer's becomes stale
procedure stale_all();
begin
  cl_fresh  := false;
  mem_fresh := false;
  out_fresh := false;
  for t: Tag do
    if !isundefined(entry[t].fresh) then entry[t].fresh := false; end;
  end;
  for i: 0..SKID_DEPTH-1 do
    if i < skid_n then
      if skid[i].cmd = WB then skid[i].fresh := false; end;
    end;
  end;
  for i: 0..CORE_DEPTH-1 do
    if i < core_n & !core_q[i].probe then core_q[i].fresh := false; end;
  end;
  for i: SlotPos do
    if i < pdata_n then pdata_q[i] := false; end;
  end;
  for i: Slot do
    if slot[i].busy & slot[i].data_ready then slot[i].fresh := false; end;
  end;
  for s: Seq do
    if inbound[s].live & inbound[s].data then inbound[s].fresh := false; end;
  end;
end;

procedure clear_entry(t: Tag);
begin
  entry[t].life := E_FREE;
  undefine entry[t].cmd;
  undefine entry[t].phase;
  undefine entry[t].excl;
  undefine entry[t].err;
  undefine entry[t].fresh;
  undefine entry[t].wb_data;
  undefine entry[t].cancel;
  undefine entry[t].cancel_seq;
  undefine entry[t].started;
  undefine entry[t].cap;
  undefine entry[t].forward;
  undefine entry[t].fwd_slot;
  entry[t].ahead := false;
  undefine entry[t].source;
  for s: Seq do entry[t].blocked[s] := false; end;
end;

procedure clear_slot(i: Slot);
begin
  undefine slot[i];
  slot[i].busy := false;
end;

procedure clear_inbound(s: Seq);
begin
  undefine inbound[s];
  inbound[s].live := false;
end;

procedure drop_alloc(t: Tag);
var j: TagCount;
begin
  j := 0;
  for i: Pos do
    if i < alloc_n & alloc_order[i] != t then
      alloc_order[j] := alloc_order[i];
      j := j + 1;
    end;
  end;
  alloc_n := j;
  for i: Pos do
    if i >= alloc_n then undefine alloc_order[i]; end;
  end;
end;

-- The core side returns a tag, the fabric side gathers it for a marker
procedure release(t: Tag);
begin
  entry[t].life := E_QUAR;
  drop_alloc(t);
  rel_tags[t] := true;
end;

procedure pop_snoop();
begin
  for i: 0..SNOOP_DEPTH-2 do
    snoop_q[i] := snoop_q[i+1];
  end;
  undefine snoop_q[SNOOP_DEPTH-1];
  snoop_n := snoop_n - 1;
end;

procedure push_core(m: CoreMsg);
begin
  assert core_n < CORE_DEPTH "core channel overflow";
  core_q[core_n] := m;
  core_n := core_n + 1;
end;

procedure pop_issue();
begin
  for i: 0..NTAG-2 do
    if i + 1 < issue_n then issue_q[i] := issue_q[i+1]; end;
  end;
  undefine issue_q[issue_n-1];
  issue_n := issue_n - 1;
end;

procedure pop_retry();
begin
  for i: 0..NTAG-2 do
    if i + 1 < retry_n then retry_q[i] := retry_q[i+1]; end;
  end;
  undefine retry_q[retry_n-1];
  retry_n := retry_n - 1;
end;

procedure pop_resp();
begin
  for i: 0..NTAG-2 do
    if i + 1 < resp_n then resp_q[i] := resp_q[i+1]; end;
  end;
  undefine resp_q[resp_n-1];
  resp_n := resp_n - 1;
end;

-- The data of a read is the line's value once every earlier inbound
-- request to the line has completed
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

function waits_for_outside(): boolean;
begin
  return exists t: Tag do
    entry[t].life = E_ALIVE & entry[t].phase = P_ORDERED & entry[t].source = SRC_OUT &
    isundefined(entry[t].fresh)
  end;
end;

-- Ordering point of a read: the other agents answer at once
procedure order_read(t: Tag);
begin
  entry[t].phase := P_ORDERED;
  entry[t].ahead := true;
  entry[t].started := false;
  entry[t].cap := CAP_NONE;
  entry[t].forward := false;
  if out_state = C_M then
    entry[t].source := SRC_OUT;
  else
    entry[t].source := SRC_MEM;
  end;
  -- Copies held by other agents answer the read's own snoop at once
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
  for s: Seq do
    entry[t].blocked[s] := inbound[s].live;
  end;
  if !inbound_pending() then sample_read(t); end;
end;

-- A writeback presented while a probe waits for the cluster is caught by the
-- oldest such probe, which the cluster applies after the writeback
procedure late_compare(i: 0..SKID_DEPTH-1);
var done: boolean;
    n: Slot;
begin
  done := false;
  for j: 0..CORE_DEPTH-1 do
    if !done & j < core_n then
      if core_q[j].probe then
        n := core_q[j].slot;
        if slot[n].job = J_NONE then
          skid[i].cancel := true;
          skid[i].cancel_seq := slot[n].seq;
          slot[n].hitm := true;
          slot[n].job := J_CANCEL;
        end;
        done := true;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Cluster
-- ----------------------------------------------------------------------------

ruleset c: Cmd do
  rule "cluster presents a request"
    skid_n < SKID_DEPTH &
    ((c = RS & cl_state = C_I & !read_open) |
     (c = RFO & (cl_state = C_I | cl_state = C_S) & !read_open) |
     (c = WB & cl_state = C_M))
  ==>
  begin
    skid[skid_n].cmd := c;
    if c != WB then read_open := true; end;
    if c = WB then
      skid[skid_n].fresh := cl_fresh;
      skid[skid_n].wb_data := false;
      skid[skid_n].cancel := false;
      if LATE_COMPARE_HOLDS then
        late_compare(skid_n);
      end;
      wb_owed := wb_owed + 1;
      cl_state := C_I;
      undefine cl_fresh;
    end;
    skid_n := skid_n + 1;
  end;
end;

rule "cluster writes"
  cl_state = C_E | cl_state = C_M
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
  for i: 0..SKID_DEPTH-1 do
    if !done & i < skid_n then
      if skid[i].cmd = WB & !skid[i].wb_data then
        skid[i].wb_data := true;
        done := true;
      end;
    end;
  end;
  assert done "writeback data without a writeback";
  wb_owed := wb_owed - 1;
end;

-- Fills and probes are taken in presentation order
rule "cluster takes a fill or probe"
  core_n > 0 & (!core_q[0].probe | prs_n < NSLOT)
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
    undefine r;
    r.probe := true;
    r.slot := m.slot;
    if cl_state = C_I then
      r.state := C_I;
    elsif cl_state = C_M then
      r.state := C_M;
      assert pdata_n < NSLOT "probe data overflow";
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

ruleset t: Tag do
  rule "allocate"
    skid_n > 0 & entry[t].life = E_FREE
  ==>
  begin
    entry[t].life := E_ALIVE;
    entry[t].cmd := skid[0].cmd;
    entry[t].phase := P_QUEUED;
    entry[t].ahead := false;
    if skid[0].cmd = WB then
      entry[t].fresh := skid[0].fresh;
      entry[t].wb_data := skid[0].wb_data;
      entry[t].cancel := skid[0].cancel;
      if skid[0].cancel then
        entry[t].cancel_seq := skid[0].cancel_seq;
        for i: Slot do
          if slot[i].busy & slot[i].job = J_CANCEL & slot[i].seq = skid[0].cancel_seq then
            slot[i].cancel_tag := t;
          end;
        end;
      end;
    else
      entry[t].wb_data := false;
      entry[t].cancel := false;
    end;
    alloc_order[alloc_n] := t;
    alloc_n := alloc_n + 1;
    issue_q[issue_n] := t;
    issue_n := issue_n + 1;
    for i: 0..SKID_DEPTH-2 do skid[i] := skid[i+1]; end;
    undefine skid[SKID_DEPTH-1];
    skid_n := skid_n - 1;
  end;

  rule "deliver fill"
    entry[t].life = E_ALIVE & entry[t].phase = P_FILLED & core_n < CORE_DEPTH
  ==>
  var m: CoreMsg;
  begin
    undefine m;
    m.probe := false;
    m.fresh := entry[t].fresh;
    if entry[t].err | entry[t].cap = CAP_INV then
      m.state := C_I;
    elsif entry[t].cap = CAP_SHARED | !entry[t].excl then
      m.state := C_S;
    elsif entry[t].cmd = RFO then
      -- A line owned through a read for ownership is held modified
      m.state := C_M;
    else
      m.state := C_E;
    end;
    push_core(m);
    entry[t].started := true;
    if entry[t].forward then
      slot[entry[t].fwd_slot].data_ready := true;
      slot[entry[t].fwd_slot].fresh := entry[t].fresh;
    end;
    entry[t].phase := P_DELIVERED;
    release(t);
  end;
end;

-- Compare a snoop against the unit and send its probe
ruleset n: Slot do
rule "compare and probe"
  snoop_n > 0 & !snoop_q[0].marker & core_n < CORE_DEPTH & !slot[n].busy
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
  undefine slot[n];
  slot[n].busy := true;
  slot[n].seq := w.seq;
  slot[n].own := w.own;
  slot[n].answered := false;
  slot[n].data_ready := false;
  slot[n].freeing := false;

  for t: Tag do
    if w.stamp[t] then
      assert entry[t].life = E_QUAR | (entry[t].life = E_ALIVE & entry[t].ahead) "stamp matched a reused tag";
    end;
    -- Reads ordered ahead, not started, not capped invalid
    if w.stamp[t] & entry[t].cmd != WB & !entry[t].started & entry[t].cap != CAP_INV &
       (entry[t].phase = P_ORDERED | entry[t].phase = P_FILLED) then
      if entry[t].cmd = RFO & !entry[t].forward then
        entry[t].forward := true;
        entry[t].fwd_slot := n;
        hitm := true;
        assert job = J_NONE "two data sources for one snoop";
        job := J_FORWARD;
        if !w.own then hit := true; end;
      elsif entry[t].cmd = RFO & !SPENT_FORWARD_SHARED then
        hitm := true;
        if !w.own then hit := true; end;
      else
        if !w.own then hit := true; end;
      end;
      if w.own then
        entry[t].cap := CAP_INV;
      elsif entry[t].cap = CAP_NONE then
        entry[t].cap := CAP_SHARED;
      end;
    end;
    -- Writebacks not ordered ahead and not cancelled
    if entry[t].life = E_ALIVE & entry[t].cmd = WB & !w.stamp[t] & !entry[t].cancel &
       (entry[t].phase = P_QUEUED | entry[t].phase = P_RETRY | entry[t].phase = P_ISSUED) then
      entry[t].cancel := true;
      entry[t].cancel_seq := w.seq;
      hitm := true;
      assert job = J_NONE "two data sources for one snoop";
      job := J_CANCEL;
      slot[n].cancel_tag := t;
    end;
  end;
  -- Request pin register and skid
  for i: 0..SKID_DEPTH-1 do
    if i < skid_n then
      if skid[i].cmd = WB & !skid[i].cancel then
        skid[i].cancel := true;
        skid[i].cancel_seq := w.seq;
        hitm := true;
        assert job = J_NONE "two data sources for one snoop";
        job := J_CANCEL;
      end;
    end;
  end;

  slot[n].hit := hit;
  slot[n].hitm := hitm;
  slot[n].job := job;
  undefine m;
  m.probe := true;
  m.own := w.own;
  m.slot := n;
  push_core(m);
end;
end;

rule "take a marker"
  snoop_n > 0 & snoop_q[0].marker
==>
begin
  for t: Tag do
    if snoop_q[0].tags[t] then
      assert entry[t].life = E_QUAR "marker for a tag that is not released";
      clear_entry(t);
    end;
  end;
  for i: Slot do
    if snoop_q[0].slots[i] then
      assert slot[i].busy & slot[i].freeing "marker for a slot that is not released";
      clear_slot(i);
    end;
  end;
  pop_snoop();
end;

-- Probe response combined with the slot's record into a result
rule "take a probe response"
  prs_n > 0
==>
var r: CoreMsg;
    n: Slot;
    s: Seq;
begin
  r := prs_q[0];
  for i: 0..NSLOT-2 do
    if i + 1 < prs_n then prs_q[i] := prs_q[i+1]; end;
  end;
  undefine prs_q[NSLOT-1];
  prs_n := prs_n - 1;
  n := r.slot;
  assert slot[n].busy & !slot[n].answered "probe response for an idle slot";
  s := slot[n].seq;
  assert inbound[s].live & !inbound[s].result "result for an inbound request that has one";
  slot[n].answered := true;
  if r.state = C_M then
    assert slot[n].job = J_NONE "two data sources for one snoop";
    slot[n].job := J_PROBE;
    slot[n].hitm := true;
    pwait_q[pwait_n] := n;
    pwait_n := pwait_n + 1;
  end;
  if r.state != C_I & !slot[n].own then
    slot[n].hit := true;
  end;
  inbound[s].result := true;
  inbound[s].hit := slot[n].hit;
  inbound[s].hitm := slot[n].hitm;
  if slot[n].job = J_NONE then
    clear_slot(n);
  end;
end;

-- The cluster presents a modified response no later than its data
rule "take probe data"
  pdata_n > 0 & pwait_n > 0
==>
var n: Slot;
begin
  -- Probe data goes to the oldest modified response still waiting
  n := pwait_q[0];
  assert slot[n].busy & slot[n].job = J_PROBE & !slot[n].data_ready "probe data without a modified response";
  slot[n].data_ready := true;
  slot[n].fresh := pdata_q[0];
  for i: 0..NSLOT-2 do
    if i + 1 < pwait_n then pwait_q[i] := pwait_q[i+1]; end;
  end;
  undefine pwait_q[pwait_n-1];
  pwait_n := pwait_n - 1;
  for i: 0..NSLOT-2 do
    if i + 1 < pdata_n then pdata_q[i] := pdata_q[i+1]; end;
  end;
  undefine pdata_q[pdata_n-1];
  pdata_n := pdata_n - 1;
end;

-- ----------------------------------------------------------------------------
-- Unit, fabric side
-- ----------------------------------------------------------------------------

function wb_unanswered(): boolean;
begin
  return exists t: Tag do
    entry[t].life = E_ALIVE & entry[t].cmd = WB & entry[t].phase = P_ISSUED
  end;
end;

function head_ready(t: Tag): boolean;
begin
  return entry[t].cmd != WB | entry[t].cancel | (entry[t].wb_data & !result_pending());
end;

function can_issue_retried(): boolean;
begin
  return retry_n > 0 & head_ready(retry_q[0]);
end;

function can_issue_new(): boolean;
begin
  return issue_n > 0 & (retry_n = 0 | !RETRY_BLOCKS_NEW) &
         (!HOLD_BEHIND_WB | !wb_unanswered()) & head_ready(issue_q[0]);
end;

procedure issue(t: Tag);
begin
  if entry[t].cmd = WB & entry[t].cancel then
    -- A cancelled writeback is never issued
    entry[t].phase := P_CANCELLED;
  else
    entry[t].phase := P_ISSUED;
    if entry[t].cmd = WB then entry[t].ahead := true; end;
    resp_q[resp_n] := t;
    resp_n := resp_n + 1;
  end;
end;

rule "issue a retried request"
  can_issue_retried()
==>
var t: Tag;
begin
  t := retry_q[0];
  pop_retry();
  issue(t);
end;

rule "issue a new request"
  can_issue_new()
==>
var t: Tag;
begin
  t := issue_q[0];
  pop_issue();
  issue(t);
end;
ruleset code: enum {R_DATA, R_RETRY, R_DEFER, R_ERROR} do
  rule "fabric answers the oldest request"
    resp_n > 0 &
    (entry[resp_q[0]].cmd != WB | code = R_DATA | code = R_RETRY)
  ==>
  var t: Tag;
  begin
    t := resp_q[0];
    pop_resp();
    if entry[t].cmd = WB then
      if code = R_DATA then
        -- DONE: memory has the writeback
        mem_fresh := entry[t].fresh;
        entry[t].phase := P_DONE;
        release(t);
      else
        entry[t].phase := P_RETRY;
        if RETRY_CLEARS_STAMP then entry[t].ahead := false; end;
        retry_q[retry_n] := t;
        retry_n := retry_n + 1;
      end;
    else
      switch code
        case R_DATA:
          order_read(t);
        case R_RETRY:
          entry[t].phase := P_RETRY;
          retry_q[retry_n] := t;
          retry_n := retry_n + 1;
        case R_DEFER:
          entry[t].phase := P_DEFER;
        case R_ERROR:
          -- The read completes with core_rd_error and state invalid
          entry[t].phase := P_FILLED;
          entry[t].err := true;
          entry[t].excl := false;
          entry[t].started := false;
          entry[t].cap := CAP_NONE;
          entry[t].forward := false;
          entry[t].fresh := false;
      end;
    end;
  end;
end;

ruleset t: Tag do
  rule "fabric sends DEFER_REPLY"
    entry[t].life = E_ALIVE & entry[t].phase = P_DEFER
  ==>
  begin
    order_read(t);
  end;

  -- The beats of a read follow every earlier inbound request to the line
  rule "fabric sends the two beats"
    entry[t].life = E_ALIVE & entry[t].phase = P_ORDERED &
    forall s: Seq do !entry[t].blocked[s] end
  ==>
  begin
    entry[t].err := false;
    entry[t].phase := P_FILLED;
  end;
end;

rule "write a marker"
  ((exists t: Tag do rel_tags[t] end) | (exists i: Slot do rel_slots[i] end)) &
  snoop_n < SNOOP_DEPTH &
  (!MARKER_KEEPS_ROOM | snoop_n + NCRED < SNOOP_DEPTH)
==>
begin
  undefine snoop_q[snoop_n];
  snoop_q[snoop_n].marker := true;
  for t: Tag do
    snoop_q[snoop_n].tags[t] := rel_tags[t];
    if rel_tags[t] then entry[t].ahead := false; end;
    rel_tags[t] := false;
  end;
  for i: Slot do
    snoop_q[snoop_n].slots[i] := rel_slots[i];
    rel_slots[i] := false;
  end;
  snoop_n := snoop_n + 1;
end;

-- Results leave in inbound order; snoop data may follow later
rule "result leaves"
  inbound[in_result].live & inbound[in_result].result & !inbound[in_result].credit
==>
begin
  inbound[in_result].credit := true;
  credits := credits + 1;
  in_result := (in_result + 1) % NSEQ;
end;

ruleset i: Slot do
  rule "snoop data leaves"
    slot[i].busy & slot[i].answered & !slot[i].freeing & inbound[slot[i].seq].credit &
    ((slot[i].job = J_PROBE & slot[i].data_ready) |
     (slot[i].job = J_FORWARD & slot[i].data_ready) |
     (slot[i].job = J_CANCEL & !isundefined(slot[i].cancel_tag) &
      entry[slot[i].cancel_tag].wb_data))
  ==>
  var s: Seq;
      t: Tag;
  begin
    s := slot[i].seq;
    assert inbound[s].live & inbound[s].hitm & !inbound[s].data "snoop data without a hitm result";
    inbound[s].data := true;
    if slot[i].job = J_CANCEL then
      t := slot[i].cancel_tag;
      inbound[s].fresh := entry[t].fresh;
      assert entry[t].phase != P_ISSUED & entry[t].phase != P_DONE "cancelled writeback was issued";
      clear_slot(i);
    else
      inbound[s].fresh := slot[i].fresh;
      if SLOT_FREED_BY_MARKER then
        slot[i].freeing := true;
        rel_slots[i] := true;
      else
        clear_slot(i);
      end;
    end;
  end;
end;

-- A cancelled writeback popped after its data went out is released at once
ruleset t: Tag do
  rule "release a sent cancelled writeback"
    entry[t].life = E_ALIVE & entry[t].cmd = WB & entry[t].phase = P_CANCELLED &
    !exists i: Slot do
      slot[i].busy & slot[i].job = J_CANCEL &
      (isundefined(slot[i].cancel_tag) | slot[i].cancel_tag = t)
    end
  ==>
  begin
    release(t);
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
    assert snoop_n < SNOOP_DEPTH "snoop FIFO full at an inbound request";
    undefine w;
    w.marker := false;
    w.seq := in_next;
    w.own := c != IN_READ_LINE;
    for t: Tag do w.stamp[t] := entry[t].ahead; end;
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

-- The oldest inbound request completes with its result and data
rule "inbound request completes"
  inbound[in_done].live & inbound[in_done].credit &
  (!inbound[in_done].hitm | inbound[in_done].data)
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
  for t: Tag do
    if entry[t].blocked[s] then
      entry[t].blocked[s] := false;
      if forall q: Seq do !entry[t].blocked[q] end then sample_read(t); end;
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
  undefine skid;
  skid_n := 0;
  for t: Tag do
    undefine entry[t];
    clear_entry(t);
    rel_tags[t] := false;
  end;
  undefine alloc_order;
  alloc_n := 0;
  undefine issue_q;
  issue_n := 0;
  undefine retry_q;
  retry_n := 0;
  undefine resp_q;
  resp_n := 0;
  undefine snoop_q;
  snoop_n := 0;
  for i: Slot do
    clear_slot(i);
    rel_slots[i] := false;
  end;
  undefine core_q;
  core_n := 0;
  undefine prs_q;
  prs_n := 0;
  undefine pdata_q;
  pdata_n := 0;
  undefine pwait_q;
  pwait_n := 0;
  mem_fresh := true;
  out_state := C_I;
  out_phys := C_I;
  undefine out_fresh;
  for s: Seq do clear_inbound(s); end;
  in_next := 0;
  in_result := 0;
  in_done := 0;
  credits := NCRED;
end;

invariant "one owner"
  !((cl_state = C_E | cl_state = C_M) & out_phys != C_I) &
  !(cl_state = C_S & out_phys = C_M);

invariant "owned copy is fresh"
  ((cl_state = C_E | cl_state = C_M) -> cl_fresh) &
  (out_phys = C_M & !inbound_pending() -> out_fresh);

invariant "memory is fresh when nobody owns the line"
  (cl_state != C_M & out_state != C_M & out_phys != C_M &
   !inbound_pending() & skid_n = 0 & alloc_n = 0 & core_n = 0 & snoop_n = 0)
  -> mem_fresh;

-- Deadlock: work is left and no step of the unit, the fabric or the
-- cluster's obligations can be taken
function drained(): boolean;
begin
  return skid_n = 0 & alloc_n = 0 & !inbound_pending() & snoop_n = 0 & core_n = 0 &
         prs_n = 0 & pdata_n = 0 & (forall i: Slot do !slot[i].busy end);
end;

function slot_can_send(i: Slot): boolean;
begin
  return slot[i].busy & slot[i].answered & !slot[i].freeing & inbound[slot[i].seq].credit &
         ((slot[i].job = J_PROBE & slot[i].data_ready) |
          (slot[i].job = J_FORWARD & slot[i].data_ready) |
          (slot[i].job = J_CANCEL & !isundefined(slot[i].cancel_tag) &
           entry[slot[i].cancel_tag].wb_data));
end;

function can_progress(): boolean;
begin
  return
    (skid_n > 0 & exists t: Tag do entry[t].life = E_FREE end) |
    (core_n < CORE_DEPTH & exists t: Tag do entry[t].life = E_ALIVE & entry[t].phase = P_FILLED end) |
    (snoop_n > 0 & snoop_q[0].marker) |
    (snoop_n > 0 & !snoop_q[0].marker & core_n < CORE_DEPTH & exists i: Slot do !slot[i].busy end) |
    prs_n > 0 |
    (pdata_n > 0 & pwait_n > 0) |
    can_issue_retried() | can_issue_new() |
    resp_n > 0 |
    (exists t: Tag do
       entry[t].life = E_ALIVE &
       (entry[t].phase = P_DEFER |
        (entry[t].phase = P_ORDERED & forall q: Seq do !entry[t].blocked[q] end) |
        (entry[t].cmd = WB & entry[t].phase = P_CANCELLED &
         !exists i: Slot do
           slot[i].busy & slot[i].job = J_CANCEL &
           (isundefined(slot[i].cancel_tag) | slot[i].cancel_tag = t)
         end))
     end) |
    (((exists t: Tag do rel_tags[t] end) | (exists i: Slot do rel_slots[i] end)) &
     snoop_n < SNOOP_DEPTH & (!MARKER_KEEPS_ROOM | snoop_n + NCRED < SNOOP_DEPTH)) |
    (inbound[in_result].live & inbound[in_result].result & !inbound[in_result].credit) |
    (exists i: Slot do slot_can_send(i) end) |
    (inbound[in_done].live & inbound[in_done].credit &
     (!inbound[in_done].hitm | inbound[in_done].data)) |
    (core_n > 0 & (!core_q[0].probe | prs_n < NSLOT)) |
    wb_owed > 0;
end;

invariant "no deadlock"
  drained() | can_progress();
