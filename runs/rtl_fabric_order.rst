==========================================
Separated Slots: Fabric-Side Request Order
==========================================

1. Change
=========

The workload run of specification 10.3 missed the goal of 2.0 fabric clocks
per line on the merged RTL of commit 1cccaf1. The core side found
core_req_ready low mostly for room in the request FIFO, so the fabric side
did not present requests as fast as the workload offered them. Counters
added to a copy of the bench named the cause. fab_request presented from a
ring of four places strictly in order, and the head of the ring was most
often a writeback whose data had not yet reached the write buffer. The
cluster sends writeback data on core_wd after the request and behind the
lines of modified probe responses, so the data trails its request by a
varying number of clocks. Every read behind such a writeback waited with it.

Commit 22e8cc2 lets a read pass older writebacks of other lines that wait
for their data, in the writeback gate or for a cancel. Reads keep their
order among themselves and so do writebacks, and a read never passes a
writeback of its own line. The places are no longer a ring. Each of six
places records the places older than itself in the clock after it lands,
and the lowest free place takes the next request. Specification 4.3 and
interface 4.3 give the new order. Two assertions in fab_request check that
no writeback leaves ahead of an older place and that no request leaves
ahead of an older writeback of its line.

Commit 37714da holds back the inbound credits after a fabric reset until
the core side's hold has fallen (specification 8.3, interface 4.5 and 7.1).
Before it, the first inbound request after the reset was answered as a miss
while the core side drained, although the cluster still held the line.

2. Bench Copy
=============

The runs below used a copy of the bench kept outside the repository. It has
the three changes listed in ``rtl_slots_core.rst`` (four-bit probe ids, any
of 32 tags at depth 24, the core_wd_ready check of forward copies) and two
more for the new order. The fabric model's check that each new request is
the oldest accepted one lets a read pass older writebacks of other lines,
and its guess of the request that the unit may present next, which it uses
to keep inbound requests off that line, covers every read behind
writebacks only. Without these two the workload run fails at 532 ns with
``new request ... is not the oldest accepted one``. Counters in the copy
classify every fabric clock of the window by the first reason that no
request was presented.

3. Causes
=========

The table below counts the 3,000 clocks of the workload window at depth 32
(default seed). The first column is the RTL of commit 1cccaf1 with the
credit change of 37714da, which alters only the start of the run, and the
second is commit 22e8cc2.

=========================================  ===========  ===========
Clock                                      Before       After
=========================================  ===========  ===========
Read presented                             1,473        1,496
of which ahead of an older writeback       0            537
Writeback presented                        1,114        1,111
Oldest place a writeback without data      275          153
Oldest place a writeback in the gate       96           39
Cancelled writeback dropped                22           25
No free entry or tag                       20           154
Only a just-landed place                   0            17
No place filled                            0            4
No grant                                   0            1
=========================================  ===========  ===========

Arbitration cost nothing in either run, since the workload has no other
agent. After the change every one of the 154 clocks was short of a tag, not
of an entry. fab_din was idle in 8 clocks of the window, so the reads keep
the fabric's read channel full, and the tags run out only because the unit
is ahead of it. In 138 of the 153 clocks with a writeback waiting for its
data, the next request was being popped into a free place, and in 15 the
request FIFO was empty, so the supply of requests from the core side is the
next limit, not the places.

4. Figures
==========

The figures below are in fabric clocks per line or request, from the
workload run of the bench copy, against the goal of 2.0.

=====  ===================  ========  ========  ===========  ==========
Depth  RTL                  Line in   Line out  Request out  Request in
=====  ===================  ========  ========  ===========  ==========
32     1cccaf1              2.092     2.135     1.186        2.000
32     22e8cc2              2.005     2.055     1.150        2.000
24     1cccaf1              2.096     2.146     1.190        2.000
24     22e8cc2              2.001     2.058     1.146        2.000
=====  ===================  ========  ========  ===========  ==========

Over seeds 1 to 16 at commit 22e8cc2, line in lay between 1.999 and 2.007 at
depth 32 and between 1.999 and 2.012 at depth 24. Line out lay between 2.028
and 2.069, request out between 1.123 and 1.150 and request in at 2.000. Every
seed passed, and in every seed the largest probe latency was 5.13 core
clocks and the largest result latency 4.89 fabric clocks.

Line out still misses the goal, and the cause lies in the workload. The
window of the default seed holds 1,495 reads, 1,135 writebacks (0.759 per
read) and 346 lines of snoop data. With fab_din full at 1,500 reads, the
same mix supplies at most 1,500 x 0.759 + 346 = 1,485 lines, which is 2.021
clocks per line, so fab_dout must be idle in part of the window whatever the
unit does. It was idle in 80 clocks. The goal of 2.0 out needs at least
(1,500 - 346) / 1,500 = 0.77 writebacks per read at this snoop rate, and the
workload's own check allows 0.7 to 0.9. Line in misses by up to 0.012 in
some seeds while fab_din is idle in about 8 clocks of the window, which
was not traced further.

5. Other Runs
=============

The twelve runs of the bench copy at depth 32 on commit 22e8cc2 passed
except writeback and fab_reset. writeback fails on R4 as before (every
request needs a read-slot reservation). fab_reset now gives 11 errors
instead of 16. The errors of the first inbound request after the reset
(a result without a probe, and a line kept owned by a core after the
requester read it) are gone. The run still misses the kept modified line of
a probe open at the reset and expects 24 writebacks waiting for their data
where fourteen can wait (eight in the request FIFO and six places).

A copy of the RTL in which a read could also pass an older writeback of its
own line stopped the collide run at 333 ns on the assertion of fab_request
that no request leaves ahead of an older writeback of its line. The
workload run of that copy passed, since its reads never follow a writeback
of their line. The assertion that no writeback leaves ahead of an older
place was not tried on a faulty copy.

Verilator lint of design.json's files with tb/models and tb/cells, top
kamacite_biu, gives the same seven warnings of the top and the package at
REQ_QUEUE_DEPTH 24 and 32.

6. Not Run
==========

Synthesis was not run. The six places add about 300 flops at depth 32
(two more places and the age records), and the choice of the oldest place
that may go now selects the request fields in the same clock, where the
earlier ring used a registered one-hot head. The timing of that path at
1.25 ns is not checked. The reset runs with a slow clock, bench-seeds of
collide and the sign-off were not run.
