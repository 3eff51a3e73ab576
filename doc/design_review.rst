=============================
Kamacite-BIU Design Review
=============================

1. Findings
===========

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it, working concrete cases through it. A
second set of cases was raised later by reading the plan and the
requirements. Each finding below held for the plan as first written, and the
specification was changed for each. The last column names the test or run
that covers it. Runs of the bench are named by their ``+test`` value.

1.1 First Review
----------------

The findings of the first review are listed below.

====  ==========  ==========================================  ==========================================  =========================================
ID    Severity    Failing case                                Fix                                         Covered by
====  ==========  ==========================================  ==========================================  =========================================
R1    serious     A snoop ordered before and one ordered      Each inbound request is stamped at the      bench run order (cases A and B), Murphi
                  after the unit's own read for ownership of  fabric pin with the tags ordered ahead of   message model
                  the same line look the same to the core     it, and the compare acts only on those
                  side, so one gets a wrong result or waits
                  for a fill ordered after it
R2    serious     A re-snoop on the probe channel, or         The probe channel carries first probes      bench run order (A/B re-snoop case),
                  results held in order behind it, breaks     only. A fill that crosses after its probe   FIGURE goals of the workload run,
                  both snoop bounds (7.13 core clocks and     left gets the probe's outcome applied       Murphi pipeline model
                  8.6 fabric clocks)                          before delivery
R3    serious     At depth 24 a binary-to-Gray pointer        Entries come from a free list and every     pointer assertion in async_fifo in every
                  wraps from 23 to 32 and changes three bits  crossing FIFO is a power of two deep        run at depth 24, make bench-depth32
                  at once
R4    serious     A writeback held in the request pin         The compare covers the pin register and     bench run writeback
                  register or skid buffer with the queue      skid entries, and one clock later the pin
                  full escapes the compare, and the snooper   register again against the probe just
                  reads stale data                            sent
R5    serious     A reset of one domain clears a Gray         A reset of either domain clears both ends   bench runs core_reset and fab_reset,
                  pointer in one edge and the other side      of every crossing through the handshake     make bench-resets, pointer assertion
                  reads phantom entries                       of spec section 8
R6    serious     A configuration packet sent through the     Configuration packets are decoded at the    bench run core_reset
                  core domain is never answered during a      fabric pin and answered in the fabric
                  core reset                                  domain
R7    moderate    In-order freeing lets one deferred          Entries are freed one by one from a free    bench runs workload and responses
                  transaction stall allocation (8.3 clocks    list
                  per request against 2.0)
R8    moderate    scan_en into the OCC synchronisers fails    scan_en is registered on scan_clk before    shift-mode timing, crossing entry of
                  setup by about 4 ns in shift mode           the synchroniser                            the OCC synchronisers
R9    moderate    The probe bound counted two registers in    The compare loads the probe pin register    FIGURE probe_latency_core_clocks,
                  one clock and came to 7.25 core clocks      directly; both bounds restated per          spec section 10.1
                                                              register
R10   moderate    Sixteen chains within 10% exist only for    The chain split and the queue depth are     floorplan and scan check in CI
                  some core-to-fabric flop ratios             chosen together from synthesis
====  ==========  ==========================================  ==========================================  =========================================

1.2 Second Review
-----------------

The cases of the second review are listed below. Each held for the plan.

====  ==========  ==========================================  ==========================================  =========================================
ID    Severity    Failing case                                Fix                                         Covered by
====  ==========  ==========================================  ==========================================  =========================================
S1    serious     A snoop misses a writeback that waits in    The compare covers every allocated          bench run writeback
                  the queue and is not yet issued, and the    writeback not yet issued. A hit cancels it
                  writeback later overwrites newer data       and its line goes to the snooper. The
                                                              fabric side issues no writeback while a
                                                              snoop to its line awaits a result
S2    serious     A snoop behind the unit's own read for      The hit is recorded in the entry. The       bench run order, Murphi message model
                  ownership arrives before the fill, and the  result is hitm, and the fill is forwarded
                  fill is delivered as owned or the only      after it arrives and delivered shared or
                  current copy is dropped                     invalid
S3    serious     An asynchronous reset of the far end of a   Reset assertion is synchronised and         bench runs core_reset and fab_reset
                  crossing changes pointers under live        handshaken. Each side clears its own ends
                  logic, which can issue a stale tag          only after the other side has stopped
                                                              using them
S4    serious     A waiting snoop's stamp names a tag that    A released tag returns to the free list     bench run order (tag reuse case)
                  is freed and reused for a new request to    through a marker in the snoop FIFO, after
                  the snooped line                            every snoop stamped before its release
S5    moderate    After a fabric reset, responses and data    Open probes are tracked. Their responses    bench run fab_reset (kept-line check);
                  of open probes are taken as answers to new  and data are taken, and no new probe        pinned lines, kept forwards and a write
                  snoops or block the drain, and a modified   starts until all have ended. A modified     slot shortage have no directed case
                  line returned for such a probe, which can   line that the fabric side has not read,     (``runs/rtl_reset_lines.rst``)
                  be the only current copy, is dropped        and a forwarded fill that it has not sent,
                                                              is kept in a write slot or pinned in its
                                                              probe slot under a write slot's name,
                                                              compared there and written back after the
                                                              drain, ahead of any new request (spec 8.3)
S6    serious     Inbound requests have no flow control, so   Inbound requests need credits, 16 after     bench run credits
                  a stalled probe channel overflows the       reset, one returned per result
                  snoop FIFO
====  ==========  ==========================================  ==========================================  =========================================

1.3 Third Review
----------------

The change of section 15.5 that separates read-buffer slots, write slots,
in-order entries and fabric tags, and gives twelve probe slots, was reviewed
before its RTL was written, against the requirements, the specification and
a note of the change. The findings are listed below with what was done.

====  ==========  ==========================================  ==========================================  =========================================
ID    Severity    Failing case                                Fix                                         Covered by
====  ==========  ==========================================  ==========================================  =========================================
T1    serious     A writeback that the cluster presents       A writeback belongs to the unit only once   every bench run (the cluster model
                  while core_req_ready is low is not          it has been transferred; until then the     answers probes from writebacks not yet
                  compared, the cluster answers the probe     cluster answers probes from its own copy    transferred)
                  miss, and the snooper reads stale memory    (interface 5.1)
T2    serious     core_req_ready is registered, so two        core_req_ready keeps request-FIFO room for  the FIFO-full assertion of async_fifo in
                  captures are undecided when it is formed,   both undecided captures                     every run; it fires in the workload run
                  and a ninth word enters the 8-deep                                                      with the old rule
                  request FIFO
T3    serious     A forwarded or cancelled line has no time   The credit that admits inbound request P    make snoop-data-test, and bench run
                  bound, so inbound request P + 32 can owe a  is held back while the line of request      credits (credit hold case, through a
                  second line under the same fab_dout_tag     P - 32 is owed                              cancelled writeback with late data)
T4    serious     Forward copies close core_wd for two of     No copy starts while a modified probe       spec 5.4 and 10.1 (argument), and bench
                  every eight core clocks, so a run of        line is owed, which keeps core_wd open for  run credits (copies among probe lines,
                  modified probes at the highest inbound      the cluster's obligation                    at the highest inbound rate)
                  rate breaks the cluster's 6-clock
                  obligation
T5    moderate    Copies re-read the read buffer through the  see spec 10.2                               see spec 10.2
                  port that fill delivery loads to about 89%
                  at the goal
T6    moderate    A slot freed by its toggle is picked one    The RTL takes a toggle-freed slot at the    make bench-seeds (largest probe latency
                  clock ahead of the compare, so the release  compare edge without the pick clock, so     over sixteen seeds)
                  chain is one clock longer and needs 13      the chain of spec 10.1 holds with twelve
                  slots                                       slots (spec 5.3)
====  ==========  ==========================================  ==========================================  =========================================

The protocol models were rerun on the change (section 14.1 of the
specification). They found one counterexample, a reuse of a read slot's
forward entry in fab_data_out before the old copy had been matched, which
the RTL now handles by holding the later of the two until the old pair has
matched (specification 5.5).

1.4 Fourth Review
-----------------

The change of section 15.5 that gives writebacks a ready of their own, a
table on the fabric side and the data-out check ("Writeback path") was
reviewed before its RTL was written, against the requirements, the
specification, the interface specification and a note of the change. The
review stopped at four serious faults. The findings are listed below with
what was done.

====  ==========  ==========================================  ==========================================  =========================================
ID    Severity    Failing case                                Fix                                         Covered by
====  ==========  ==========================================  ==========================================  =========================================
W1    serious     With the write slots full, the cluster      Cluster obligation (interface 5.1): no      every workload run (the cluster model
                  presents writeback W of line X, which is    read of a line while a writeback of it is   fails a read presented while its line's
                  not taken, and then a read of X in W's      presented and not transferred, so the       writeback waits untransferred)
                  place. The read is issued first and gets    order of the two is the order of their
                  memory's stale copy; W then overwrites      transfers
                  memory and the update is lost
W2    serious     A table row keeps the places of reads       A place leaves every row's set when its     assertions in every run (one place
                  popped before it. If a place stays in the   read is presented or dropped, as it leaves  first, no read ahead of a waiting
                  set after its read leaves, a later read of  the places' age records; a moved writeback  writeback of its line); collide run;
                  the writeback's line that reuses the place  is recorded as older by every other live    message model (table hold, case M13)
                  is ordered ahead of the writeback while     place in the same clock, so the places
                  held for it, and all requests stop          keep one order
W3    serious     Cleared only at a fabric reset, the table   The table and its order list are cleared    core_reset runs of make bench and make
                  keeps rows over a core reset. A writeback   with the places whenever the fabric side    bench-resets
                  accepted after the reset reuses write slot  drops unpresented requests (a reset of
                  0 while the stale row 0 is listed, and the  either domain)
                  stale row is presented with the new data
W4    serious     The kept-line rule of section 8.3 gives up  The rule is keyed to core_req_wb_ready,     fab_reset run, case of the first flush
                  the write reservation when the reserve is   on which the write reservation moves        clock (Top-Level Testbench, section 4.1):
                  taken while core_req_ready is high. The                                                 both combinations of the readies with
                  write reservation now moves with                                                        kept lines, the write slots counted
                  core_req_wb_ready, so one slot can go to                                                beside the kept lines and after the
                  two kept lines, or a slot leaks                                                         drain; it fails with the rule keyed to
                                                                                                          core_req_ready
W5    moderate    The data-out check counts writeback jobs    A forward or cancelled-writeback job waits  workload runs of make bench-seeds and
                  only. Forward and cancelled-writeback jobs  for the writeback jobs queued when it       make bench-depth32; snoop_lines run of
                  that become ready later go first, and       became ready (section 6.2). Probe-line      make bench at 0.60 snoop lines per
                  above about 0.32 snoop lines per fabric     jobs still go first, so the limit stands    inbound request, 0.30 per fabric clock
                  clock a writeback's DONE again holds the    for probe lines alone (section 10.2)        with 0.11 probe lines: order, data and
                  next read's DATA                                                                        both snoop bounds hold, but 125 reads are
                                                                                                          held by a writeback's DONE (seed 7, RTL
                                                                                                          9d62f68), a miss (Top-Level Testbench,
                                                                                                          section 3.3)
W6    moderate    Interface 7.1 presents kept lines ahead of  Interface 7.1 and section 8.3 reworded:     fab_reset run (the kept-order check of
                  every request accepted after a fabric       ahead of every request of the kept line's   the bench fabric, per line)
                  reset, but reads of other lines now pass    own line accepted after the reset
                  them
====  ==========  ==========================================  ==========================================  =========================================

The workload run on the reviewed change left fab_dout idle in 20 to 55 of
3,000 clocks, nearly all while the oldest writeback in a place waited in the
writeback gate for an inbound request to its line and held the writebacks
behind it. The change was therefore refined so that a writeback, like a
read, may pass older waiting writebacks of other lines (section 4.3), and
the refinement was reviewed in the same way before it was taken. Its
findings are listed below. After that review the number of places that may
hold writebacks was raised from two to three, because with two a writeback
held by the gate often held the only other one. That count was
reviewed after its RTL (section 1.5).

====  ==========  ==========================================  ==========================================  =========================================
ID    Severity    Failing case                                Fix                                         Covered by
====  ==========  ==========================================  ==========================================  =========================================
W7    moderate    A writeback of another line accepted after  Interface 7.1 and section 8.3 name only     fab_reset run (the kept-order check of
                  a fabric reset passes a kept line that the  requests of the kept line's own line, as    the bench fabric, per line)
                  gate holds, against interface 7.1 and       in W6
                  section 8.3 as they stood
W8    moderate    A new writeback passes a retried writeback  Section 4.3 states that a retried request   the RTL presents no new request while a
                  that the gate holds, against interface 4.3  is never passed, since no new request is    retried one waits; the M2 check of the
                  and 5.4                                     presented while it waits                    bench fabric in the responses run
W9    low         A cancelled writeback that is not the       None taken; the stall lasts until the       not covered; stays open. The trace of
                  oldest place keeps a writeback place until  older writeback's gate opens, about 10      fab_dout's idle clocks (throughput
                  it becomes the oldest and is dropped, so    clocks, and is rare in the workload         record, section 7.1) found it behind
                  writebacks behind it wait                                                               none of them
W10   low         Read literally, "every other live place     Section 4.3 worded as the RTL works: every  assertion that at most one place is first,
                  records it as older" makes a read and a     live place that the moved writeback did     in every run
                  moved writeback each older than the other,  not record as older records it as older
                  and neither can go
W11   low         The change's row of section 15.5 stood      Moved into the table                        documents parsed with docutils
                  after the table's closing rule
====  ==========  ==========================================  ==========================================  =========================================

The review found the request-FIFO room of two readies (three places while
either is high, two while both are low), the table size, the compare's
cover of writebacks in the table and the hand-over from the table hold to
the same-line hold sound. The message model was extended with the ready per
kind, the table and its read hold, and passes (section 14.1). With the read
hold taken out it finds case M13, a read of a line presented while the
writeback of that line waits for its data, which the directed case of the
writeback run covers.

1.5 Fifth Review
----------------

The raise from two to three writeback places (commit 7f8d01c) was reviewed
after its RTL was written. The review took only the requirements, the
specification, the interface specification and the change as input, and
read the RTL of fab_request and the units around it. No simulation was run. The
review found no serious fault. It worked cases clock by clock for the count
of writebacks in places, reads left without a place, the age order with
three writebacks, the same-line hold, the data-out check with three
writebacks issued back to back, retried requests, cancelled writebacks,
kept lines after a fabric reset, the request FIFO room, resets of either
domain and the use of slots, tags and entries, and found them sound. It did
not examine the timing and area of the move path, the throughput figures,
the bench fabric's rule for the unit's next request, the clock between the
writeback gate and a cancel inside snoop_result, or the core-side units
beyond the request readies and the kept-line push. W12 and W13 were in the
design before the change.

====  ==========  ==========================================  ==========================================  =========================================
ID    Severity    Failing case                                Fix                                         Covered by
====  ==========  ==========================================  ==========================================  =========================================
W12   moderate    Three writebacks are issued in three        Sections 4.3 and 6.2 reworded: the wait     not covered by a directed run
                  consecutive clocks, which only three        is six clocks plus two for each probe-line
                  places allow, while a modified probe line   job that starts in between, and a run of
                  is owed every two clocks. Probe-line jobs   modified probes holds the queued
                  go first, so the third writeback's beat 0   writebacks for as long as it lasts
                  comes 12 clocks after its request, and a
                  cancelled writeback's job waits 10,
                  against "about six" and "at most six" in
                  sections 4.3 and 6.2
W13   moderate    A read of line A is answered RETRY, and     Interface 5.1: the cluster presents no      the cluster model reads only lines that
                  the cluster writes back line A before the   writeback of a line while its read of that  no core owns and one read per line at a
                  retry lands. The retried read records the   line waits for its fill. The RTL is         time, so it never writes back a line with
                  writeback's table row, which was accepted   unchanged                                   a read outstanding; no run breaks the
                  after it. The retry is always picked and                                                obligation
                  never issued, the row is never picked,
                  and fab_req stops for good
W14   low         During a run of reads a writeback held by   Section 10.2 states when the third place    idle clocks of fab_dout in the throughput
                  the gate still holds the writebacks         is taken. The RTL comment on the places     record, section 7
                  behind it in the table, since a landing     claims more than the logic does and stays
                  read takes every freed place ahead of a     until the RTL is next opened
                  move, so the third place helps only in
                  clocks in which no read lands
W15   low         The figures of section 10.2 for two         Each row names its RTL commit and the       documents parsed with docutils
                  places changed from 20 to 55 to 7 to 39     command. The figures for two places in
                  idle clocks with no commit or command for   acceptance order came from a step that
                  either                                      was not committed, and are given as 20 to
                                                              55 in section 1.4 and 21 to 56 in the
                                                              throughput record, section 7
====  ==========  ==========================================  ==========================================  =========================================

1.6 Sixth Review
----------------

The change that keeps every line that may be the only current copy over a
fabric reset (kept writebacks, kept lines waiting for write slots after the
flush, the limit of 18 writebacks that owe their data and the fill FIFO
drained before its clear) was reviewed after its first RTL was written. The
review took only the requirements, the specification, the interface
specification and the change as input, and read the RTL of the core side,
the crossing reset and the units of the fabric side that release write
slots.
No simulation was run. The review worked cases for a writeback presented
just before the reset, one accepted after the fall, 18 held writebacks with
12 late probe lines and 10 waiting copies, a second fabric reset and a core
reset during the wait, a DONE taken just before the reset, a cancelled
writeback, the fill drain at clock ratios of 1:8 and 8:1, and operation
without a reset. It did not examine the timing of fab_data_in, the drain of
the fabric side after a core reset, the arithmetic of section 10.1 or the
testbench.

====  ==========  ==========================================  ==========================================  =========================================
ID    Severity    Failing case                                Fix                                         Covered by
====  ==========  ==========================================  ==========================================  =========================================
K1    serious     Three kept writebacks whose data the        A kept writeback whose line is owed is      reset_lines run, case 1b; kept_credits
                  cluster holds are pushed ahead of a         pushed only once its line is in, or once    run
                  pinned probe line. Their rows fill the      every other kept line has been pushed and
                  three writeback places on the fabric side   none waits for a write slot (section 8.3)
                  and wait for data, so the pinned line is
                  never presented, credit_hold stays high,
                  no probe is sent and the cluster never
                  sends the data
K2    serious     A cancelled writeback whose snoop data      The write-slot toggle flips when the        cancel_reset run; the fabric model's
                  has gone out waits behind an older read     line has left (DONE or ERROR taken, or      check on a writeback presented after a
                  for its drop, so its slot is not released   the second row of its snoop data read),     snoop cancelled it, in every run
                  and its toggle has not moved. A fabric      not at the release (section 7)
                  reset keeps it and writes it back again,
                  over what the snooper may have written
K3    moderate    A forwarded read whose marker was lost in   A read slot in use during a flush owes no   forward_slots run
                  the flush is copied after it. The slot      marker and is released once its copy is
                  waits for a marker that never comes and     done
                  is never freed
K4    low         The bound on leaving reset in section 8.2   Section 8.2 adds the fill drain, two core   documents parsed with docutils
                  leaves out the fill drain, which at a core  clocks a fill
                  clock eight times slower takes about 336
                  core clocks
K5    low         Section 15.5 still said that owed           Rows rewritten to the kept writebacks       documents parsed with docutils
                  writeback data is dropped by a count and
                  that the copy list is copied during the
                  flush only
K6    low         Interface 7.1 kept every writeback not      Interface 7.1 says DONE or ERROR            fab_reset run
                  answered DONE, but one answered ERROR
                  flips its toggle and is not kept, as
                  interface 5.4 requires
====  ==========  ==========================================  ==========================================  =========================================
