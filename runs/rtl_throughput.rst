================================
Sustained Throughput at Depth 24
================================

1. Failure
==========

The workload run at depth 24 on the RTL of commit 0bd9685 gave 2.001
fabric clocks per line in, 2.028 per line out, 1.140 per request out and
2.000 per request in, and with every line returned dirty (``+own_pct=100
+modify_pct=100``) 2.008 and 2.016. Counters added to a copy of the bench
(kept outside the repository, hierarchical references into the unit) gave
the figures below for the default seed. The window is 3,000 fabric clocks
and 3,376 core clocks.

==========================================  ================  ================
Counter                                     Default mix       Every line dirty
==========================================  ================  ================
core_req_ready low, request waiting         722               727
of which read slots (read_ok low) only      492               471
of which write slots (write_ok low) only    61                81
of which both slots                         18                13
of which request FIFO room only             141               148
of which FIFO room and a slot               10                14
read slots in use, average                  30.7              30.5
write slots in use, average                 15.8              16.2
request FIFO, core view and true average    4.3 and 2.7       4.3 and 2.7
fab_din idle clocks                         0                 15
fab_dout idle clocks                        42                24
fab_req without a request: no tag           110               92
fab_req without a request: no entry         53                78
fab_req without a request: writeback data   141               144
fab_req without a request: writeback gate   31                32
tags in use, reads and writebacks           20.0 and 8.5      19.7 and 8.6
entries in use, average and largest         19.9 and 24       20.1 and 24
==========================================  ================  ================

With fab_din never idle the default seed counted 1,499 finished lines, since
reads interleave on the channel. The bench now counts beats (commit
5036c96), which gives 2.000 for that run.

2. Cause
========

Every idle clock of fab_din over seeds 1 to 16 (85 in the default mix, 354
with every line dirty) followed within 30 clocks a read whose 20-clock
response time had passed but whose DATA waited behind a writeback with no
DONE. The fabric answers in request order and answers a writeback only after
its two beats, and before each such idle clock 4 to 10 writeback lines
stood in the queue for fab_dout. A burst of writebacks and snoop lines on
fab_dout thus holds back the reads presented after them.

The lines offered out are the writebacks accepted and the snoop lines, less
the cancelled writebacks, which appear in both. Over seeds 1 to 16 they were
0.969 to 0.987 of the lines in with the default mix and 0.996 to 1.003 with
every line dirty, and the unit sent within 7 lines of that number in the
window.
Line out is therefore set by the mix. With every line dirty both channels
are fully loaded, and a writeback that waits anywhere holds a write slot,
a place or, once presented, the responses of the reads behind it.

Each resource's demand at 0.5 reads and 0.39 writebacks per fabric clock,
with the lifetimes measured in the dirty run, is given below.

===============  =====  ==============================  =================  ========
Resource         Count  Held for (fabric clocks)        Demand             Measured
===============  =====  ==============================  =================  ========
Read slot        32     58.0: 8.7 to presentation,      29.0, and 1.4      30.5
                        21.5 to DATA, 16.1 to beat 1,   held for ready
                        5.0 to the fill word, 4.8 to
                        delivery, 2.0 to the marker
Write slot       20     36.8: 3.5 to data, 6.8 to       14.4, 0.4 snoop    16.2
                        presentation, 20.8 to DONE,     lines, 1.5 held
                        5.6 to the marker               for ready
Tag              32     read 38.6, writeback 21.8       27.8               28.3
Entry            24     read 22.1, writeback 21.8       19.5               20.1
Request FIFO     8      about 3 (crossing)              2.7                2.7
===============  =====  ==============================  =================  ========

A read's 16.1 clocks from DATA to beat 1 include 11 of queueing on fab_din,
which its read slot and tag pay for. core_req_ready asks for a read slot
and a write slot whatever the command. Over seeds 1 to 16 of the default mix
a request waited in 11,487 of 54,016 core clocks, a writeback in 5,411 of
them, and read slots were short in 8,537, write slots in 1,322 and FIFO room
in 2,075.

3. Variants
===========

Each variant was built in a copy of the tree and run over seeds 1 to 16 at
depth 24. The table gives the idle clocks of fab_din and fab_dout summed
over the seeds.

====================================  ==============  ================
Variant                               Default mix     Every line dirty
====================================  ==============  ================
RTL of commit 0bd9685                 85 and 1,190    354 and 433
ready needs only the waiting          69 and 1,183    309 and 382
request's slot
request FIFO of 16                    42 and 1,127    274 and 355
at most 4 writebacks queued           316 and 1,451   956 and 1,021
for fab_dout
at most 6                             122 and 1,161   346 and 396
at most 8                             62 and 1,203    264 and 316
eight places                          68 and 1,151    259 and 316
ten places                            22 and 1,173    320 and 410
ten places, at most 6 queued          105 and 1,143   284 and 349
waiting slot, at most 6 queued        88 and 1,167    364 and 421
waiting slot, at most 6, ten places   35 and 1,197    211 and 299
====================================  ==============  ================

None reaches zero idle clocks with every line dirty. Capping the writebacks
on the fabric removes the held responses, but the writebacks then fill the
places and the write slots, and reads stall at core_req_ready instead. The
request FIFO of 16 adds 488 core-domain flops, which takes the core to
fabric ratio above 0.500. A ready that needs only the waiting request's
slot assumes that a request left waiting stays, which interface 5.1 does not
give for writebacks.

4. Eight Places, Not Taken
==========================

A copy of the RTL with eight candidate places in fab_request instead of
six was run with the bench of commit 5036c96 (beats counted, two to a
line). A run meets a goal when its channel is never idle in the window.

=====================================  ==============  ==============
Workload run                           Six places      Eight places
=====================================  ==============  ==============
default seed, depth 24, in and out     2.000 / 2.028   2.008 / 2.034
default seed, depth 32, in and out     2.001 / 2.043   2.004 / 2.051
seeds 1-48, depth 24, fab_din idle     262, 19 runs    168, 24 runs
clocks, runs never idle                never idle      never idle
seeds 1-48, depth 32, the same         175, 18 runs    176, 27 runs
seeds 1-48, dirty, depth 24            973, 1 run      814, 1 run
seeds 1-48, dirty, depth 32            762, 2 runs     760, 1 run
=====================================  ==============  ==============

Line out stays above 2.0 in every run, and the default seed is worse with
eight places. The synthesis of ``make unit-cells`` gives fab_request 12,615
cells and 1,543 flops against 10,663 and 1,275, and ``make bench-resets``
failed fab_reset with core_clk slow at seeds 1 and 3, which pass with six
places. The change was therefore not taken, and the RTL keeps six places.

5. Open
=======

The goals are not met at either depth. Line in is met in a run only when
fab_din is never idle in the window, and line out cannot be met by the
default mix, which offers 0.969 to 0.987 lines out per line in. With every
line dirty both channels must be busy in every clock of the window, and the
variants of section 3 still left reads' DATA held behind writebacks without
DONE. What the variants point to is writeback buffering that reads do not
depend on (more write-buffer lines, a ready per kind of request) and
keeping writebacks from holding the reads' responses on the fabric, which is
an architecture change. With every line dirty the mix check can read 0.257
lines of snoop data per inbound request, above its bound of 0.25.

6. Workload with a Store of Modified Lines
==========================================

The workload of section 1 offered fewer lines out than in, about 0.47 lines
per fabric clock from the writebacks accepted and the modified probe lines
over seeds 1 to 16, so its line-out figure measured the offer and not the
unit. The bench of commit 5fa5237 gives the cluster a store of 1,024
modified lines before the traffic starts. Every fill displaces the oldest
modified line, and snoops take further modified lines on top (spec 10.3).
The run counts the offer of each direction on the cluster's side and its
mix check fails below 0.5 lines per fabric clock in either direction. The
bench fabric is unchanged. ``make bench-seeds`` and ``make bench-depth32``
now fail every workload seed of 1 to 16 with a goal figure above 2.0.

The former bounds of the mix check, 0.7 to 0.9 writebacks per read and 0.15
to 0.25 snoop lines per inbound request, fitted a cluster of 128 lines with
some clean victims. With every victim modified the cluster makes 1.000
writebacks per read in every seed, and the modified lines of the store
raise the snoop lines to 0.23 to 0.27 per inbound request, so the bounds are
now 0.95 to 1.0 and 0.20 to 0.32 (spec 10.3).

The figures below come from ``build/bench/obj/bench +test=workload
+period_ns=1.111 +seed=N`` with seeds 1 to 16, and at depth 32 from the
depth-32 build with ``+depth=32``, with the RTL at commit 5fa5237. The old
mix was run with the bench of commit f180261. The worst seed is given for
each figure on its own, so a row may mix seeds.

=================================  ==================  ==================
Figure                             Old mix             Store of modified
                                   (f180261)           lines (5fa5237)
=================================  ==================  ==================
depth 24, seed 7: line in, line    2.008, 2.056,       2.648, 2.000,
out, request out, request in       1.149, 2.000        1.348, 2.000
depth 24, worst of seeds 1 to 16:  2.010 (3), 2.071    2.648 (7), 2.000
line in, line out                  (3)                 (every seed)
depth 24, idle clocks of fab_din   0 to 15, 42 to 103  624 to 734, 0
and fab_dout, seeds 1 to 16
depth 24, offer in and out,        not counted, about  1.125, 0.492 to
seeds 1 to 16                      0.46 to 0.48 out    0.498
depth 32, seed 7: line in, line    2.006, 2.050,       2.664, 2.000,
out, request out, request in       1.145, 2.000        1.345, 2.000
depth 32, worst of seeds 1 to 16:  2.010 (4 and 12),   2.685 (4), 2.000
line in, line out                  2.076 (14)          (every seed)
depth 32, idle clocks of fab_din   0 to 15, 53 to 110  660 to 765, 0
and fab_dout, seeds 1 to 16
depth 32, offer in and out,        not counted, about  1.125, 0.492 to
seeds 1 to 16                      0.46 to 0.47 out    0.497
=================================  ==================  ==================

The old mix's offer out is the writebacks accepted and the modified probe
lines of its report, divided by the 3,000 clocks of the window. Its idle
clocks are the window less the beats on each channel.

The report of the default seed at depth 24 reads as follows.

.. code-block:: text

   offer: 1.125 lines in per fabric clock (a read ready in 3375 of 3375 core clocks), 0.495 lines out (1132 writebacks made, 0 withdrawn, 354 modified probe lines)
   at the start and end of the window: 0 and 0 writebacks not yet accepted, 920 and 527 modified lines held
   BENCH ERROR at 4659.288 ns: workload mix: 0.495 lines offered out per fabric clock, the workload needs 0.5
   workload mix: 1.000 writebacks made per read, 0.270 lines of snoop data per inbound request, 0.964 of inbound requests snooped
   core requests: 2264 accepted, 1111 stalled on core_req_ready, 0 clocks with nothing to send
   beats in the window: 2266 on fab_din, 3000 on fab_dout; idle clocks 734 on fab_din, 0 on fab_dout

fab_dout is never idle in the window, and line in falls to 2.5 to 2.7
fabric clocks. core_req_ready was low in 1,111 of the 3,375 core clocks
while a request waited. Every read is followed by the writeback of its
displaced line, and with a single core_req_ready the read behind a
writeback that the unit cannot take waits with it. This is the fault of
section 2, now with every line dirty and the snoop lines on top. The unit
accepts 0.37 to 0.40 reads per fabric clock, and since the cluster makes a
writeback only for an accepted read, its offer out is that rate plus the
probe lines, 0.492 to 0.498. The mix check therefore fails every seed at
both depths, and the workload run ends in ``BENCH FAIL``. The cluster's queue
of writebacks not yet accepted holds 0 or 1 at both ends of the window and
does not grow. It can grow only once reads are accepted while a writeback
waits. The store holds 912 to 937 lines at the start of the window and 523
to 599 at its end, over both depths.

Each new check was seen to fail once on the inputs below, with the bench of
commit 5fa5237 at depth 24 and seed 7 unless stated.

===========================================  ===========================================
Input                                        Result
===========================================  ===========================================
``+req_pct=20``                              0.262 lines offered in, 0.330 out,
                                             two BENCH ERROR lines
``+cache_lines=0`` (no store)                0.924 writebacks made per read,
                                             0.467 offered out, 0.191 snoop lines
                                             per inbound request
``+collide=0``                               0.111 snoop lines per inbound request
``+collide=60``                              0.439 snoop lines per inbound request,
                                             0.492 offered out
``make bench-seeds`` with the binary of      every run passes, every workload seed
commit f180261 copied into a separate        fails above 2.0 (seed 1 line out
build directory                              2.063)
a log with fab_clocks_per_line_out           both figures reported as missing
``nan`` and no request-out figure
===========================================  ===========================================

``make bench`` passes every run but the workload at commit 5fa5237. The
sign-off was not run on this bench. Its bench check runs the workload of the
design file, which now ends in ``BENCH FAIL`` on this RTL. No RTL with a
second ready for writebacks was available, so the growth of the writeback
queue and the offer out at the full read rate (0.60 to 0.62 by spec 10.3)
have not been seen in a run.

7. Writeback Path
=================

With the store of section 6 the single core_req_ready held reads behind
writebacks that the write slots could not take, and line in fell to 2.648.
The change of spec 15.5 ("Writeback path") gives writebacks a ready of
their own (core_req_wb_ready), keeps them in a table of one row per write
slot on the fabric side, so that they never hold the pop of the request
FIFO, and presents one only while fewer than three writeback data jobs are
queued, so that its DONE no longer holds the DATA of the reads presented
after it. It was reviewed before its RTL (design review, section 1.4) and
built in three steps, each run over seeds 1 to 16 at depth 24 with
``build/bench/obj/bench +test=workload +period_ns=1.111 +seed=N``.

==========================================  ===========  ===============  ==============
RTL                                         Line in      Line out         fab_dout idle
                                                                          clocks
==========================================  ===========  ===============  ==============
commit 67e7de0, store of section 6          2.648 (7)    2.000            0
two writeback places, writebacks in         2.000        2.014 to 2.038   21 to 56
acceptance order
two places, writebacks pass gated ones      2.000        2.005 to 2.026   7 to 39
three places (RTL of commit 7f8d01c)        2.000        2.000 to 2.005   0 to 8
==========================================  ===========  ===============  ==============

fab_din was busy in every clock of every window from the first step on. At
depth 32 line in was 2.000 in every run, and line out 2.015 to 2.039 in the
first step and 2.005 to 2.024 in the second. Counters on a copy of the bench
that is not kept (hierarchical references into fab_request, three seeds for
each of the first two steps and every seed for the third) gave the causes
below.

- Before the first step, the FIFO pop was the limit: a writeback moving
  from the table took the landing from a read in 882 of 3,000 clocks, the
  request FIFO filled and core_req_ready was low in 1,257 of 3,375 core
  clocks (line in 2.483). Reads now land first unless no place holds a
  writeback.
- In the first step, nearly every clock in which no writeback data job was
  queued came while the oldest writeback place waited in the writeback gate
  for an inbound request to its line (25 of 26 clocks for seed 7, 64 of 65
  for seed 3). Writebacks kept their order, so the gate held all of them.
  In the second step a writeback may pass a gated writeback of another line
  (design review W7 to W11), and the remaining clocks came where both
  writeback places were gated.
- With three places such clocks were 0 to 5 per seed. The idle clocks of
  fab_dout themselves were traced one by one (section 7.1).

With three places the write slots are held by writebacks nearly all the
time, as spec 10.2 expects at an offer of about 0.61 lines out per fabric
clock: with two places, for the default seed, 19.6 of the 20 write slots
were in use on average, the table held 7.4 writebacks and the places 1.2,
core_req_wb_ready was low in 2,312 of 3,375 core clocks and core_req_ready
in 1,226. The snoop lines per inbound request rose to 0.28 to 0.34, since
snoops now also cancel writebacks that wait in the table, and the mix
check's upper bound moved from 0.32 to 0.40 (spec 10.3).

At commit e4638d3 (RTL of 7f8d01c) ``make bench`` passed its twelve runs,
``make bench-resets`` its sixteen, and ``make bench-seeds`` and ``make
bench-depth32`` failed every workload seed but seed 14 at depth 24 and seed
12 at depth 32 on line out alone (2.001 to 2.005 and 2.001 to 2.004), with
line in 2.000, both snoop bounds met (largest 5.13 core and 4.89 fabric
clocks) and every collide seed passing.

Synthesis of commit a8eaff1 (two places) gave 107,550 cells against 100,025
at commit 67e7de0, and the floorplan's side grew from 210.06 um to
217.08 um. The line-out goal stays open. Its best figure is 2.000 on seed
14, the default seed gives 2.002 and the worst 2.005.

7.1 Idle Clocks of fab_dout
---------------------------

A writeback chosen in fabric clock t is on fab_req in t+1, its data job can
start in t+2 and its first beat is on fab_dout in t+5. A snoop data job that
becomes ready in clock t is picked into a register in t+1 and starts there.
An idle clock k of fab_dout therefore means that in clock k-3 no writeback
job was queued and no snoop job was picked, and that no writeback was
chosen in clock k-5.

Every idle clock in the window of seeds 7 and 16 at depth 24 was traced back
to those clocks, on the RTL of commit 7f8d01c with the bench of commit
4a49983. A copy of the bench printed the state of fab_request,
fab_data_out, req_queue and the bench fabric in every fabric clock, through
hierarchical references into the unit, when run with ``+idle_trace``. It was
built in a build folder of its own and run as ``bench +test=workload
+period_ns=1.111 +seed=N +idle_trace``, and its figures and idle clocks equal
those of the bench (2.002 and 3 idle clocks for seed 7, 2.005 and 8 for seed
16). The copy was not kept, since the bench does not look inside the unit.
It was also run on seeds 1 to 16, which gives the last column of the table.

The table below gives the idle clocks by the state of the writeback places
in clock k-5. A place is held in the clock after it lands, in which it makes
its compares (spec 4.3), so a writeback in its first clock cannot be chosen.
Clocks are counted from the start of the window.

=============================================  ===============  ===============  ===========
State in clock k-5                             Seed 7           Seed 16          Seeds 1 to
                                                                                 16
=============================================  ===============  ===============  ===========
The only writeback in a place in its first     2 (237, 1901)    1 (1675)         22
clock, after the one before it was presented
The same, after a cancelled writeback was      1 (1606)         2 (1824, 2845)   6
dropped from its place
Every writeback in a place held by the         0                3 (1330, 2842,   7
writeback gate                                                  2940)
One writeback held by the gate, the other in   0                1 (2941)         7
its first clock
A writeback free to go, but no fabric tag      0                1 (2839)         5
No writeback in a place, the next moving in    0                0                1
Total                                          3                8                48
=============================================  ===============  ===============  ===========

No other cause was seen in clocks k-6 and k-5 of the 48. The data-out check
was never low, no forward or cancelled-writeback job waited for queued
writeback jobs, the bus was granted, no retry waited and no cancelled
writeback held a place behind an older one (design review W9). The table
held 4 to 9 accepted writebacks and the cluster's queue at least 81 more.
Each writeback held by the gate in these clocks (12 writebacks) was
cancelled by the inbound request that it waited for, and its line went out
as a cancelled-writeback job. Where no tag was free, every one of the 32 had been in use a clock
before, 8 to 10 of them by writebacks presented and not yet answered, and 2
to 6 entries were free. In 13 of the 48 idle clocks (all 3 of seed 7 and 2
of seed 16) a snoop data job became ready in clock k-3 and started a clock
later through the registered pick.

The cause is the refill of the writeback places. A read that can land goes
ahead of a move from the table unless no place holds a writeback, so while
reads keep landing a row moves in only once no writeback is left in a place.
The next writeback is then chosen three clocks after the last one at best,
and a writeback held by the gate keeps its place without going. In every idle clock a landing read
had kept a waiting row out of a free place in 1 to 5 of the clocks k-10 to
k-5, and fab_dout idled where that gap met a moment with the data-out
check's three jobs sent and no snoop line ready.

A fix would be to move the oldest row in ahead of a landing read while
fewer than two places hold writebacks, so that a second writeback has passed
its first clock when the first is chosen, gated or dropped. It was neither
built nor run. It takes landings from reads, which cost line in when moves
went first (the first item of the list above), so line in must be measured again, and it
leaves the 5 clocks without a tag. No idle clock of the 48 remains
unexplained.

8. Refill of the Writeback Places, Not Taken
============================================

The refill of section 7.1 was built as commit 751c269: a row moves from
the table into a free place ahead of a read that can land while fewer than
two places hold writebacks, where before it did so only while no place held
one. The bench was that of commit cd0f368, unchanged. The figures of the
RTL before the change come from a build of commit cd0f368 in a build folder
of its own. Each run is one of the targets below, with THREADS set to 1 to 3.

.. code-block:: text

   make bench-seeds
   make bench-depth32
   make bench
   make bench-resets

The table gives line in and line out in fabric clocks for every workload
seed. The last two columns are those of commit 9f40127, the best variant of
section 8.2.

====  ============  ============  ============  ============  ============  ============
Seed  cd0f368,      cd0f368,      751c269,      751c269,      9f40127,      9f40127,
      depth 24      depth 32      depth 24      depth 32      depth 24      depth 32
====  ============  ============  ============  ============  ============  ============
1     2.000, 2.001  2.000, 2.001  2.000, 2.000  2.000, 2.000  2.000, 2.000  2.000, 2.000
2     2.000, 2.004  2.000, 2.004  2.000, 2.000  2.000, 2.000  2.000, 2.001  2.000, 2.001
3     2.000, 2.001  2.000, 2.001  2.000, 2.000  2.000, 2.000  2.000, 2.000  2.000, 2.000
4     2.000, 2.002  2.000, 2.002  2.003, 2.000  2.003, 2.000  2.000, 2.001  2.000, 2.000
5     2.000, 2.001  2.000, 2.001  2.000, 2.001  2.000, 2.001  2.000, 2.000  2.000, 2.000
6     2.000, 2.001  2.000, 2.001  2.000, 2.000  2.000, 2.000  2.000, 2.000  2.000, 2.000
7     2.000, 2.002  2.000, 2.001  2.000, 2.000  2.000, 2.000  2.000, 2.000  2.000, 2.000
8     2.000, 2.002  2.000, 2.002  2.000, 2.001  2.000, 2.001  2.000, 2.000  2.000, 2.000
9     2.000, 2.004  2.000, 2.001  2.000, 2.000  2.000, 2.000  2.000, 2.000  2.000, 2.000
10    2.000, 2.003  2.000, 2.003  2.072, 2.007  2.072, 2.007  2.000, 2.000  2.000, 2.001
11    2.000, 2.003  2.000, 2.003  2.000, 2.000  2.000, 2.000  2.000, 2.000  2.000, 2.000
12    2.000, 2.001  2.000, 2.000  2.000, 2.000  2.000, 2.000  2.000, 2.000  2.000, 2.000
13    2.000, 2.001  2.000, 2.003  2.000, 2.000  2.000, 2.000  2.000, 2.001  2.000, 2.001
14    2.000, 2.000  2.000, 2.002  2.000, 2.001  2.000, 2.001  2.000, 2.000  2.000, 2.000
15    2.000, 2.001  2.000, 2.001  2.000, 2.001  2.000, 2.001  2.000, 2.001  2.000, 2.000
16    2.000, 2.005  2.000, 2.004  2.000, 2.000  2.000, 2.000  2.000, 2.000  2.000, 2.000
====  ============  ============  ============  ============  ============  ============

At commit 751c269 fab_dout idled in 15 clocks over the sixteen windows at
either depth, against 48 at depth 24 and 43 at depth 32 before, and line
out met the goal on 11 seeds. fab_din, never idle before, idled in 108
clocks, 104 of them on seed 10 (line in 2.072) and 4 on seed 4 (2.003).
Both goals were met on 10 seeds, and seeds 4, 5, 8, 10, 14 and 15 missed
one or both.

8.1 Cause of the Line-In Loss
-----------------------------

The request FIFO pops one word per fabric clock, and one place lands per
clock. With a writeback behind every read, reads at one per two clocks need
every pop. A move costs no pop only in a clock in which the head of the FIFO
is a writeback, since that is popped into the table beside it. A writeback
popped into the empty table can move in the next clock at the earliest, in
which the next read is at the head, so a move that goes first there delays
that read by a clock.

The idle trace of section 7.1 was built again on commit 751c269 in a build
folder of its own, and its figures equal those of the bench. On seed 10 the
unit ran in a cycle of three clocks from the first clocks of traffic to
clock 273 of the window: a move ahead of a read, the read landing, and the
moved writeback presented while the next one was popped. No place was left
holding a writeback, reads and writebacks were each presented once every
three clocks, and the places held 1.5 requests on average, so line in was
3.0 fabric clocks per line in that stretch, which holds all 104 idle clocks
of fab_din of the seed. Over the window 252 moves went ahead of a read. The
cycle needs only that no writeback stays in a place, so the RTL before the
change can run in it too, but fab_din was never idle in its windows.

8.2 Variants
------------

Each variant was built in a copy of the tree with the same bench and run
with the targets above. The table gives the idle clocks summed over seeds
1 to 16 at depth 24, the seeds that meet both line goals and the reads
held in the snoop_lines run of ``make bench``. Only commits 751c269 and
9f40127 and the variant that lands a popped writeback at once were built at
depth 32.

==========================================  ========  =========  ==========  ============
Variant (move ahead of a landing read)      fab_din   fab_dout   Seeds met   snoop_lines,
                                            idle      idle                   reads held
==========================================  ========  =========  ==========  ============
while no place holds a writeback            0         48         1           57
(cd0f368)
while fewer than two places hold            108       15         10          90
writebacks (751c269)
while fewer than two places hold            442       79         8           70
writebacks that the gate does not hold
as 751c269, and a popped writeback lands    3         17         10          82
in a free place at once when the table
is empty
while no place holds a writeback, or one    0         4          12          75
does and the table holds two rows or more
(9f40127)
while the table holds two rows or more      6,903     0          0           81
==========================================  ========  =========  ==========  ============

Leaving the writebacks that the gate holds out of the count moved more rows
in ahead of reads and lost more line in (2.144 on seed 16). Landing a popped writeback
at once removes the cycle of section 8.1, but moves ahead of reads while a
single row waits still cost pops. That variant also gave 2.003 fabric clocks
per request in on seed 7 at depth 24, with four inbound slots left without
a credit, and 2.000 to 2.003 per line out at depth 32.

Moving a row in whenever the table held two rows, up to the third place,
left fab_dout busy in every clock but took so many pops from reads that
line in fell to 2.269 to 2.412, and seed 4 also failed the mix check with
0.950 of inbound requests snooped.

Commit 9f40127 keeps the rule of commit cd0f368 and fills the second place
ahead of a read only while the table holds a backlog. The write slots are
then full and fewer writebacks than reads are popped, so the FIFO has pops
to spare. In the four windows traced below the table held two rows or more
in 2,957 to 2,990 of the 3,000 clocks, 1,047 to 1,083 writebacks and 1,483
to 1,498 reads were popped, no word was popped in 409 to 435 clocks, and
151 to 196 moves went ahead of a read. Line in was 2.000 on every seed at both depths and fab_din was
never idle. fab_dout idled in one clock on each of seeds 2, 4, 13 and 15
at depth 24 and on seeds 2, 10 and 13 at depth 32, which gives 2.001 there.

The idle trace was built on commit 9f40127 as well and run on the four
seeds at depth 24. By the state of the writeback places five clocks before
each idle clock (section 7.1), the four clocks fall as listed below. None
came from a place that the refill had left empty. The three clocks at depth
32 were not traced.

======  ==============  ===================================================
Seed    Idle clock k    State in clock k-5
        of the window
======  ==============  ===================================================
2       1939            three writebacks in places, two held by the gate
                        and the third in its first clock
4       2593            two writebacks in places, both cancelled by inbound
                        requests (one of them after the gate had held it)
                        and dropped
13      1919            three writebacks in places and no fabric tag free
15      2609            three writebacks in places, two held by the gate
                        and the third in its first clock
======  ==============  ===================================================

8.3 Four Writeback Places
-------------------------

The idle clocks that commit 9f40127 leaves come from writebacks that stand
in places but cannot go (section 8.2). A fourth writeback place was tried so
that another writeback can be chosen while the others are gated, dropped or
in their first clock. WRITEBACK_PLACES was set to 4 in the RTL of main
(variant P4, commit 00df31f) and in that of commit 9f40127 (variant P4R,
commit 132254b). Reads then keep two of the six places for new requests.
Nothing else in the RTL was changed.

The parameter is used only in the compare that stops a move while the
places are full, a count over the six places for new requests. The place of
the retried request, the 3-bit index of the chosen place, the age records
and the same-line hold are sized by the seven places and not by the limit,
and no assertion of fab_request names a count of places. The limit of three
writeback data jobs in the data-out check counts jobs and not places. Only
the comment above the parameter named three places, and it was changed with
it. The specification (sections 4.3 and 10.2) still describes three places,
which is the RTL of main.

Each variant was built in a copy of the tree in a build folder of its own,
with the bench of commit 401cba1 (unchanged since commit cd0f368), and run
with the targets below and THREADS set to 1.

.. code-block:: text

   make bench-seeds
   make bench-depth32
   make bench
   make bench-resets

The table gives line in and line out in fabric clocks for every workload
seed.

====  ============  ============  ============  ============
Seed  P4,           P4,           P4R,          P4R,
      depth 24      depth 32      depth 24      depth 32
====  ============  ============  ============  ============
1     2.000, 2.002  2.000, 2.002  2.000, 2.000  2.000, 2.000
2     2.000, 2.002  2.000, 2.002  2.000, 2.000  2.000, 2.000
3     2.000, 2.005  2.000, 2.005  2.000, 2.000  2.000, 2.000
4     2.000, 2.002  2.000, 2.003  2.000, 2.000  2.000, 2.000
5     2.000, 2.002  2.000, 2.003  2.000, 2.000  2.000, 2.000
6     2.000, 2.001  2.000, 2.001  2.000, 2.000  2.000, 2.000
7     2.000, 2.001  2.000, 2.001  2.000, 2.000  2.000, 2.000
8     2.000, 2.003  2.000, 2.003  2.000, 2.001  2.000, 2.001
9     2.000, 2.003  2.000, 2.003  2.000, 2.000  2.000, 2.000
10    2.000, 2.003  2.000, 2.002  2.000, 2.001  2.000, 2.000
11    2.000, 2.001  2.000, 2.001  2.000, 2.000  2.000, 2.000
12    2.000, 2.001  2.000, 2.001  2.000, 2.000  2.000, 2.001
13    2.000, 2.000  2.000, 2.002  2.000, 2.000  2.000, 2.000
14    2.000, 2.002  2.000, 2.002  2.000, 2.000  2.000, 2.000
15    2.000, 2.001  2.000, 2.001  2.000, 2.000  2.000, 2.000
16    2.000, 2.001  2.000, 2.001  2.000, 2.000  2.000, 2.000
====  ============  ============  ============  ============

Line in and request in were 2.000 on every seed of both variants at both
depths, and fab_din was never idle. Every collide seed passed, and the
largest snoop latencies stayed at 5.13 core clocks and 4.89 fabric clocks.
The next table sums the idle clocks of fab_dout that the bench prints over
seeds 1 to 16, and compares the variants with the RTL of main (commit
cd0f368) and with commit 9f40127, both from section 8.2.

==========================================  =========  =========  ===========  ============
RTL                                         fab_dout   fab_dout   Seeds at     snoop_lines,
                                            idle,      idle,      2.0 line     reads held
                                            depth 24   depth 32   out, 24/32
==========================================  =========  =========  ===========  ============
three places, refill of main (cd0f368)      48         43         1 / 1        57
three places, refill of 9f40127             4          3          12 / 13      75
four places, refill of main (P4, 00df31f)   43         46         1 / 0        73
four places, refill of 9f40127 (P4R,        3          4          14 / 14      94
132254b)
==========================================  =========  =========  ===========  ============

With the refill of main a row moves ahead of a landing read only while no
place holds a writeback, so the third and fourth places fill only in clocks
in which no read lands. The fourth place made no difference there, and P4
idled about as often as the RTL of main. Its idle clocks were not traced.

P4R idled in two clocks on seed 8 and one on seed 10 at depth 24, and in two
on each of seeds 8 and 12 at depth 32, all at 2.001. These are not the seeds
that commit 9f40127 missed (2, 4, 13 and 15 at depth 24), so the fourth
place moves the idle clocks rather than removing them.
The idle trace of section 7.1 (the bench copy of commit 9f40127 with
``+idle_trace``, not kept) was built again on P4R in a build folder of its
own and run on seeds 8 and 10 at depth 24. Its figures and idle clocks equal
those of the bench. In every one of the three idle clocks the state in clock
k-5 was the one below. The clocks at depth 32 were not traced.

======  ==============  ===================================================
Seed    Idle clock k    State in clock k-5
        of the window
======  ==============  ===================================================
8       2335            two writebacks in places, one held by the gate and
                        the other in its first clock, 4 rows in the table
8       2338            the same, 4 rows in the table, and the gated
                        writeback cancelled and dropped two clocks later
10      1345            the same, 6 rows in the table, and the gated
                        writeback cancelled and dropped three clocks later
======  ==============  ===================================================

Reads held the other three live places, and the rule of commit 9f40127
moves a row ahead of a landing read only up to the second writeback place,
so the third and fourth stayed free while rows waited. Over the window the
places held four writebacks in 747 clocks of seed 8 and 753 of seed 10, and
three in 1,284 and 1,380, but only in stretches in which no read could
land. The fourth place therefore removes none of the causes of section 8.2.

``make bench`` passed 12 of its 13 runs on both variants. snoop_lines failed
as the listed miss, with 73 reads held behind a writeback's DONE on P4 and
94 on P4R, the most of any variant tried:

.. code-block:: text

   BENCH ERROR at 5990.538 ns: snoop_lines: 73 reads waited for the DONE of a writeback whose data had not left, over 99 fabric clocks
   BENCH ERROR at 5950.538 ns: snoop_lines: 94 reads waited for the DONE of a writeback whose data had not left, over 130 fabric clocks

``make bench-resets`` passed 16 of 16 on both. Neither variant was
synthesised, and ``make model`` was not run, since the message model lets
one writeback place stand for the limit on writeback places
(Kamacite-BIU Reference and Protocol Models, section 4.6), so a change of
the limit changes no state of the model. Neither variant meets 2.0 per
line out on every seed at either depth, so the RTL stays that of commit
cd0f368, and commit a417926 puts its fab_request back.

8.4 Other Runs
--------------

``make bench`` passed 12 of its 13 runs on commit cd0f368 and on each
variant of section 8.2. snoop_lines failed as the listed miss, and every
variant held more reads behind a writeback's DONE at seed 7 than the 57 of
commit cd0f368, as the table of section 8.2 gives. ``make bench-resets`` passed 16
of 16 on commits cd0f368, 751c269 and 9f40127 and on the variant that lands
a popped writeback at once. It was not run on the other two variants. The
collide seeds passed on every variant, and the largest snoop latencies were
5.13 core clocks and 4.89 fabric clocks throughout.

The change alters only the clock in which a row moves into a place. It does
not touch writeback ownership, the answer order or the release of slots,
and the message model already lets a move and a landing read happen in
either order, so ``make model`` was not run.

8.5 Result
----------

No variant meets 2.0 in both directions on every seed, so the RTL stays at
that of commit 7f8d01c (commit 56a5803 takes the changes back), and the
line-out goal stays open. The best variant, commit 9f40127, misses by one
idle clock of fab_dout on four seeds at depth 24 and three at depth 32. Its
remaining idle clocks come from the writeback gate, cancels and tags, which
no refill order reaches. It was not synthesised, and it holds more reads
behind a writeback's DONE in snoop_lines than the RTL of main. A fourth
writeback place (section 8.3) leaves 3 and 4 idle clocks with that refill,
still 2.001 on two seeds at each depth.
