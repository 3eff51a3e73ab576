==============================================
Inbound Credits Behind Owed Lines: RTL 1.2
==============================================

1. Cause
========

The credit that admits inbound request P is held while the snoop data of
request P - 32 is owed (interface specification, section 4.5). In the RTL of
commit 03836ac the owed flag cleared when beat 1 of the snoop data was loaded
into the fab_dout pin register, two clocks after the job start at which the
RTL of commit 7f8d01c cleared it. A forwarded fill whose line came late held
the credits for those two clocks more, and the workload gave above 2.0 fabric
clocks per request in on some seeds at both depths.

Restoring the clear at the job start (commit 8cc6514) was not enough. The
workload runs were traced with display statements in a scratch copy of
snoop_result and fab_data_out. In the run of seed 238 at depth 24 every hold
began 41 or 42 fabric clocks after the result of request P - 32 had left, and
the longest lasted 28 clocks. Its line was a forwarded fill, whose copy's
line-ready word came 55 clocks after the result. The job then waited another
15 clocks behind three writebacks queued before it and three probe-line
jobs, as the job order of spec 6.2 required.

2. Fix
======

Three commits carry the fix with the specification (interface 4.5, spec 5.5
and 6.2).

=========  ==================================================================
Commit     Change
=========  ==================================================================
8cc6514    The owed flag clears when fab_data_out starts the job. The credit
           that admits request P comes at most two fab_clk edges before beat 1
           of request P - 32.
1bb9097    snoop_result gives fab_data_out the sequence number that the next
           credit waits for. The forward or cancelled-writeback job with that
           number starts once no probe-line job is ready, ahead of the other
           write-slot jobs and the writebacks queued before it. Probe-line
           jobs keep their order, which the probe slot count of spec 10.1
           needs.
9d62f68    The credit job leaves out a write slot in the clock after its owed
           flag is set, because the slot's sequence number is written a clock
           later. With the stale number, 10 of the 512 runs of 1bb9097
           stopped on the RTL assertions "started but not owed" and "two
           snoop data jobs picked".
=========  ==================================================================

3. Figures
==========

The workload was run on seeds 1 to 256 at depth 24 (``build/bench/obj/bench
+test=workload +seed=N +period_ns=1.111``) and at depth 32 (the depth-32
build, with ``+depth=32``). The first four rows used the testbench of commit
909df6c, whose credit check follows the rule of commit 03836ac. Every run of
8cc6514 and 1bb9097 therefore reported credits that came before beat 1, and
the runs of 7f8d01c failed that check and the reset checks that its RTL
predates. Those errors do not change the traffic. The rows of 9d62f68 come
from ``make bench-credit-seeds`` with the testbench that checks the rule of
interface 4.5 as it now stands, in which every run passed. The table gives
the seeds above 2.0 fabric clocks per request in and the largest figure of
each goal.

==============  =====  ======================  ==========  =========  ========
RTL             Depth  Requests in above 2.0   Requests    Lines in   Lines
                                               in, max     max        out max
==============  =====  ======================  ==========  =========  ========
7f8d01c         24     42, 91, 137             2.001       2.001      2.009
7f8d01c         32     42, 91, 137, 168        2.003       2.000      2.009
03836ac         24     94, 175, 195, 227, 238  2.005       2.003      2.009
03836ac         32     13, 29, 94, 158, 177,   2.005       2.000      2.009
                       195, 227, 238
8cc6514         24     195, 238                2.003       2.003      2.009
8cc6514         32     158, 177, 195, 238      2.003       2.000      2.009
9d62f68         24     none                    2.000       2.001      2.011
9d62f68         32     none                    2.000       2.000      2.009
==============  =====  ======================  ==========  =========  ========

The runs of 1bb9097 are left out of the table. Ten of them (seeds 37, 43,
69, 124 and 139 at each depth) stopped on the RTL assertions, which the
figures of the first sweep missed because a stopped run prints none. The
mean of each goal over the 256 seeds moved by less than 0.001 from 03836ac
to 9d62f68, and the largest probe and result latencies stayed at 6 core and
5 fabric clocks (rounded up).

4. Open
=======

Lines in is above 2.0 on seed 101 at depth 24 with the fix (2.001), as it
was on seeds 51 and 101 with the RTL of commit 03836ac. Lines out stays above
2.0 on about 230 of 256 seeds at each depth, the open goal of the README.
The largest line-out figure rose from 2.009 to 2.011, on one seed at
depth 24. These were not traced.

The credit job goes ahead of the writebacks queued before it, whose DONE
holds the DATA of later reads. In the snoop_lines run of ``make bench``,
which carries twice the workload's snoop lines, the reads held that way rose
from 69 at seed 7 and 42 to 108 over seeds 1 to 16 (RTL 03836ac) to 125 and
78 to 146 (RTL 9d62f68). That run was already a listed miss (design review
W5). A credit job started only while a credit is actually due, and not as
soon as its sequence number comes round, was tried in a scratch copy of
snoop_result. It also gave 2.000 per request in on all 512 runs of ``make
bench-credit-seeds``, and 103 held reads at seed 7 but 71 to 197 over seeds
1 to 16 in snoop_lines, so it was not taken.
