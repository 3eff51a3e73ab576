================================
Core Reset With a Slow Clock
================================

1. Failure
==========

On the tree of commit 554e7f1, ``make bench-resets`` failed six of the
eight core_reset runs (core_clk slow at seeds 1, 3 and 4, fab_clk slow at
seeds 1, 2 and 4). Every fab_reset run passed. Five of the six failures
began with the fabric model's report of a request that the cluster never
gave the unit, followed by the first access after the reset never
completing.

::

   BENCH ERROR at 1333.763 ns: fabric: request cmd 1 addr 0x5a3c006f tag 3 was never accepted from the cluster
   BENCH ERROR at 1343.763 ns: fabric: request cmd 1 addr 0x5a3c096d tag 7 was never accepted from the cluster
   BENCH ERROR at 1353.763 ns: fabric: request cmd 1 addr 0x5a3c09de tag 10 was never accepted from the cluster
   BENCH ERROR at 16343.663 ns: core reset: request of line 42 did not complete

2. Cause
========

The fault is in the bench. At the first core clock with core_rst_n low the
cluster model marks every accepted request as one that the unit may drop.
Commit ad91fa8 rewrote the fabric model's order check, and the new
match_accepted pops such requests from the head of the accepted list
before it looks for the presented one. The old check first compared the
head with the presented request and took it even when marked. The fabric
side, however, goes on presenting what it has fetched until the core reset
has crossed to it, which takes the core's reset synchroniser, one core
clock and a fabric synchroniser. A request presented in that time is a
presented transaction, which specification 8.3 requires the unit to
complete. The model found no record for it, answered nothing, and the tag
stayed open. The fabric side's drain therefore never ended, and
core_req_ready stayed low as interface 7.1 requires while the old session
is not drained.

Signals from a copy of the bench that printed the crossing reset state at
every clock (kept outside the repository) give the sequence below for
core_reset, fab_clk slow, seed 1. The table lists the events in order.

============  ==============================================================
Time (ns)     Event
============  ==============================================================
1128.0        core port accepts RD_OWN 0x5a3c006f (request FIFO holds 7)
1138.0        core port accepts RD_OWN 0x5a3c096d
1148.0        core port accepts RD_OWN 0x5a3c09de
1333.663      core_rst_n falls, the FIFO still holds the three words
1333.7        0x5a3c006f presented with tag 3, fence low
1343.7        0x5a3c096d presented with tag 7, fence low
1351.348      core_rst_n rises (16 core clocks)
1353.7        0x5a3c09de presented with tag 10, fence low
1363.663      fabric side sees the core's hold, fence high, nothing presented
1373.663      fabric side sees the request, ends cleared
============  ==============================================================

With core_clk slow at seed 3, RD_OWN 0x5a3c00ba was accepted at 4486.0 ns,
core_rst_n fell at 4494.9 ns, the request was presented with tag 0 at
4501.9 ns and the fence rose at 4506.8 ns. In the windows printed for
core_clk slow at seeds 1 and 3 and fab_clk slow at seed 1, the fabric side
presented no request of the old session after its fence rose. The other
failing runs (core_clk slow at seed 4, fab_clk slow at seeds 2 and 4)
report the same error and were not traced.

3. Fix
======

match_accepted no longer pops requests marked at a reset. It matches a
presented request against the unmarked requests first and falls back to
a marked one of the same kind and address, which the fabric side fetched
before it saw the reset. Cancelled writebacks are still popped from the
head as before. Marked requests that the unit dropped stay in the list
until resync_all removes them after the drain, and the order check already
skips them.

4. Results
==========

The table below gives the runs before and after the fix.

=============================  =====================  =====================
Run                            Before (554e7f1)       After
=============================  =====================  =====================
make bench                     order, model_cases     order, model_cases
                               fail, rest not run     fail, 10 pass
core_reset, core_clk slow      fail at 1, 3, 4        fail at 1
core_reset, fab_clk slow       fail at 1, 2, 4        4 of 4 pass
fab_reset, both clocks slow    8 of 8 pass            8 of 8 pass
=============================  =====================  =====================

5. Open
=======

``make bench`` fails the order and model_cases runs on the tree of commit
554e7f1 as well as with the fix, on the same lines. Both directed cases
free tag 23 and expect the next read to take it, but the unit gives tag 24,
so the scenario is not reached. That tree set REQ_QUEUE_DEPTH to 24, and
both cases hold depth - 1 reads on the assumption that fabric tags lie
below the depth, which the separation of tags and entries no longer gives.
With REQ_QUEUE_DEPTH back at 32 (commit 3a20abe) both runs pass.

::

   BENCH ERROR at 845.538 ns: tag reuse: scenario not reached, the new read took tag 24, the freed one was 23
   BENCH ERROR at 4123.038 ns: P3: scenario not reached, the new read took tag 24, the released one was 23

core_reset with core_clk slow at seed 1 fails on another gap of the fabric
model. RD_SHARED 0x5a3c04f9 (line 19) was presented with tag 4 at about
1273 ns and answered RETRY at fabric step 1039, after the fence rose at
1296.8 ns. The unit dropped the retried request as specification 8.3
requires, and tag 4 was never presented again. The model keeps it on its
retry list, so the first new request at 1691.9 ns and the drain check
fail.

::

   BENCH ERROR at 1691.888 ns: fabric: new request issued while tag 4, retried 315 clocks ago, waits
   BENCH ERROR at 5549.288 ns: core reset: the unit did not drain in 3000 fabric clocks (fabric:  retry:4/0/line19@1039 ...)

The model must release a retried request marked at a core reset when a new
request is issued or its tag returns with another request. This is not
done here.
