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

5. Retried Request Dropped by the Core Reset
============================================

5.1 Failure
-----------

On the tree of commit 0bd9685 (REQ_QUEUE_DEPTH 24) ``make bench`` passed 12
of 12 runs, so the tag-reuse misses of the first fix are gone. ``make
bench-resets`` failed one of 16 runs, core_reset with core_clk slow at seed
1, on the lines below.

::

   BENCH ERROR at 1691.888 ns: fabric: new request issued while tag 4, retried 315 clocks ago, waits
   BENCH ERROR at 5549.288 ns: core reset: the unit did not drain in 3000 fabric clocks (fabric:  retry:4/0/line19@1039 ...)
   BENCH ERROR at 5566.888 ns: fabric: retried tag 4 comes back with another request

5.2 Cause
---------

The fault is in the bench. A copy of the bench that printed the fabric
side's fence, retry queue and response decode at every fabric clock (kept
outside the repository) gives the sequence below. The core clock period is
8.888 ns and the fabric clock period 1.25 ns.

============  ==============================================================
Time (ns)     Event
============  ==============================================================
1273.038      RD_SHARED 0x5a3c04f9 (line 19) presented with tag 4, its
              third presentation after two RETRY answers
1284.688      core_rst_n falls at a core clock edge
1293.576      next core clock edge
1295.538      fence high, at the second fabric edge after it
1299.288      RETRY for tag 4 captured, decoded in the next clock with the
              fence high and not pushed to the retry queue
1634.288      drain ends (flush)
1666.872      core_req_ready high
1691.788      first request of the new session presented with tag 0
============  ==============================================================

This is what specification 8.3 requires. During a core reset the fabric side
drops every request not yet presented, a retried one with its entry and tag,
and frees them when the drain ends. Tag 4 was never presented again. The
fabric model kept the request on its retry list and in its tag table for
ever, so it reported the first new request, the drain never found it idle,
and the reuse of tag 4 after the drain was taken for a wrong retry.

5.3 Fix
-------

The cluster model records the edge at which it sees core_rst_n low. The
fabric model takes the fabric side as fenced one core clock and four fabric
clocks later, which is the core side's reset request and a synchroniser of
three fabric clocks (specification 8.2) with one fabric clock of margin for
a request already in the output register. At that clock every request open
in its tag table is marked as presented before the fence. A marked request
that is waiting for its retry, or that is answered RETRY later, is dropped
from the retry list and its tag is freed. If the unit then presents it again
the model reports it, as the unit must not. Up to the fence a retried request
of the old session may still be presented and is matched as before. In the
traced run the bound fell at 1298.576 ns, 3.0 ns after the fence.

5.4 Fault Test
--------------

A copy of the RTL outside the repository was changed so that the fabric
side keeps its retry queue through the fence and pushes a RETRY decoded
while fenced (``fab_request`` and ``fab_response``, two lines). The fixed
bench caught it at core_reset with core_clk slow, seed 1, before an RTL
assertion stopped the run. The other 15 runs of ``make bench-resets`` and the
12 runs of ``make bench`` pass on it, because no other run has a retried
request open when the reset reaches the fabric side.

::

   BENCH ERROR at 1664.388 ns: fabric: retried tag 4 presented again after the core reset reached the fabric side
   %Error: req_queue.sv:209: Assertion failed in kamacite_tb.dut.u_fab_side.u_req_queue.unnamedblk11: req_queue: entry 3 freed twice

5.5 Results
-----------

The table below gives the runs on the tree of commit 0bd9685 and with the
fix of section 5.3.

=============================  =====================  =====================
Run                            Before (0bd9685)       After
=============================  =====================  =====================
make bench                     12 of 12 pass          12 of 12 pass
make bench-seeds               32 of 32 pass          32 of 32 pass
core_reset, core_clk slow      fail at 1              4 of 4 pass
core_reset, fab_clk slow       4 of 4 pass            4 of 4 pass
fab_reset, both clocks slow    8 of 8 pass            8 of 8 pass
Fault of section 5.4           not run                caught in 1 of 28 runs
=============================  =====================  =====================

6. Not Checked
==============

Only core_reset with core_clk slow at seed 1 drops a retried request. No
run of ``make bench``, which the sign-off's mutants use, reaches the case,
so the fault of section 5.4 would survive there. No run presents a retried
request of the old session between the fall of core_rst_n and the fence, so
the margin of the bound is checked only on the one trace above. A request of
the old session that was never retried is still matched when it is
presented after the fence.

Interface section 7.1 does not say that a retried request is dropped at a
core reset. In the trace core_req_ready was high from 1293.576 to 1302.464
ns, one core clock while core_rst_n was low. The bench allows four clocks
after a reset is asserted, but interface 7.1 gives no such allowance.
