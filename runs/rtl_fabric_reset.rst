==========================================
Fabric Reset and Inbound Credits: RTL 1.2
==========================================

1. Faults
=========

Three faults of the RTL of commit 7f8d01c against the interface
specification were worked through as cases. Each is listed below with its
rule and what the RTL did.

=====================  ==========================================  ==========================================
Fault                  Rule                                        RTL of commit 7f8d01c
=====================  ==========================================  ==========================================
Early inbound credit   Interface 4.5: the credit that admits       snoop_result cleared the owed flag of a
                       inbound request P is held while the snoop   sequence number when fab_data_out started
                       data of request P - 32 has not been sent    its job, two clocks before beat 1 reached
                                                                   the pins. With the fill of a forwarded
                                                                   read held 400 fabric clocks, the credit
                                                                   that admits request 32 came at edge 503,
                                                                   beat 0 of request 0 at 504 and beat 1 at
                                                                   505.
Split reset            Interface 7.1: a probe line is kept unless  reset_sync's output, set asynchronously,
assertion              beat 1 of its snoop data was presented, so  went straight into the D inputs of the
                       it reaches the fabric exactly once          request, active and hold flops of
                                                                   crossing_reset and the enables of the 32
                                                                   slot-release toggles of fab_side. Near an
                                                                   edge some could take the reset and others
                                                                   not, so a line could be lost (toggle
                                                                   flipped, beat 1 never presented) or sent
                                                                   twice (toggle still, beat 1 presented).
Lines lost at a        Requirement 1 and interface 7.1: a line     Writebacks not yet done were dropped, a
fabric reset           that may be the only current copy is kept   kept line that found no write slot was
                                                                   dropped, and complete fills were
                                                                   completed with core_rd_error. The
                                                                   reset_lines run lost 21 of 40 lines in
                                                                   case 1b (the 20 writebacks whose data
                                                                   was owed and one forward), the
                                                                   writeback of each form of case 1a, the
                                                                   fill of a read for ownership when the
                                                                   fall came 0.5 to 2.5 fabric clocks after
                                                                   its beat 1, and a probe line at a second
                                                                   reset.
=====================  ==========================================  ==========================================

2. Fixes
========

The commits below carry the fixes with the specification.

=========  ==================================================================
Commit     Change
=========  ==================================================================
7aa9eb9    The owed flag of a sequence number clears at the edge that loads
           beat 1 of its snoop data into the fab_dout pin register
           (fab_data_out's snoop_sent), so the credit for request P comes at
           least one fabric clock after beat 1 of request P - 32 (spec 5.5,
           interface 4.5).
ea7e65a    reset_sync re-times the asynchronous assertion through two plain
           flops. Its output changes only at a clock edge, the second after
           the reset pin falls, and it is the only register that takes the
           reset from the pin, so every flop of the domain takes a reset at
           the same edge, the third after the fall (spec 8.1, interface
           7.1). The reset bound in common.sdc and the reset crossing entry
           name what they cover.
d9d8621    Every held write slot whose write-free toggle has not moved since
           it was taken is kept at a fabric reset, a writeback whose data is
           still owed included. Kept lines that find no write slot wait after
           the flush with the readies and credits closed. At most 18
           writebacks owe their data. Fills already in the fill FIFO are
           delivered before its read end is cleared (spec 8.3, interface
           2.9 and 7.1).
d708e43    Fixes of the design review, sixth set: owed kept writebacks are
           not pushed while kept lines wait, the write-free toggle flips when
           the line has left (K2), and read slots in use during a flush owe
           no marker (K3).
00b1f78    Credits also wait until every kept request word is in the request
           FIFO, so no snoop cancels a kept writeback that the fabric side
           has not yet received.
791dee9    An owed kept writeback is pushed only after every kept line whose
           line is in. The kept_credits run showed a pinned probe line that
           took its write slot during the flush queued behind three owed
           writebacks, which held the credits for good.
7639e76    Whether the head writeback's slot is kept is registered a clock
           ahead of its beat 1. In the placement of commit b983fbd (RTL
           791dee9) the write-order list read through the kept flag into the
           line-ready push missed setup by 147.9 ps at SS in func, with 429
           endpoints of the line FIFO's storage failing on core_clk.
=========  ==================================================================

No simulation can show the race of the split assertion, because every flop
sees the same value in a zero-delay run. ``make reset-check`` stands in for
it (the checks README, section 8). On the RTL of commit 239abd2 it failed
with 3 receivers of the asynchronous flops on core_rst_n and 35 on
fab_rst_n; on commit ea7e65a it passes with one receiver in each domain.

3. Bench
========

The bench was built at -O0 from commit 105e96d on, because the runs compile
into one C++ function of about 29 MB. The build took 25 minutes 39 s at -Os
and 1 minute 55 s at -O0, and the workload run 2.7 s. The workload figures
at commit 105e96d, over seeds 1 to 16 (``make bench-seeds`` and ``make
bench-depth32``), are given below against those of commit 7f8d01c.

===========================  =====================  =====================
Figure                       Commit 7f8d01c         Commit 105e96d
===========================  =====================  =====================
Line in, depth 24            2.000 on every seed    2.000 on every seed
Line out, depth 24           2.000 to 2.005         2.001 to 2.005
Line out, default seed       2.002                  2.001
Line in, depth 32            2.000 on every seed    2.000 on every seed
Line out, depth 32           2.000 to 2.004         2.000 to 2.007
Request in, depth 32         2.000 on every seed    2.000, and 2.001 on seed 13
Snoop bounds                 6 and 5                6 and 5
===========================  =====================  =====================

The credit now waits two clocks longer behind an owed line, which costs one
inbound request in the window of seed 13 at depth 32. Line out keeps the
cause of ``rtl_throughput.rst``, section 7.1. Both stay listed in
``signoff/pending``.

The run fab_reset of make bench failed on commit ea7e65a, because its
directed cases aimed at the reset edge of the old RTL: 16 errors that a kept
line was not written back before an inbound credit (lines with one beat out
at the reset, now sent) and 7 scenarios not reached.
The bench was then brought to the new reset edge (commit c4efca3), and
fab_reset passed again on commit ea7e65a with every other run but
snoop_lines.

4. Kept Lines
=============

The reset_lines run (commit 1c856fa) works the cases of section 1 through
the bench: a writeback presented just before the fall, one accepted and not
presented, one accepted after the fall while core_req_wb_ready was still
high, the fill of a read for ownership with the fall 1 to 10 fabric clock
edges after its beat 1, 18 writebacks owing their data with 12 late probe
lines and 10 waiting forwards (case 1b), and a second reset. The
kept_credits run (commit 1a9983c) holds the data of 0 to 4 kept writebacks
until an inbound request after the reset has been captured, behind a probe
line kept in its probe slot's rows. The results on each RTL are given
below.

==========================  =====================  =====================  =====================
Run                         RTL ea7e65a            RTL e34d4e8            RTL 791dee9
==========================  =====================  =====================  =====================
reset_lines, case 1b        21 of 40 lines lost    40 of 40 written back  40 of 40 written back
reset_lines, case 1a        each form lost         passes                 passes
reset_lines, fills          lost at 0.5 to 2.5     delivered from the     delivered from the
                            clocks after beat 1    third edge before the  third edge before the
                                                   fall                   fall
reset_lines, second reset   probe line lost        passes                 passes
kept_credits                not run                no credit with 3 or 4  credits with 0 to 4
                                                   owing writebacks       owing writebacks
==========================  =====================  =====================  =====================

On RTL 791dee9 and on RTL 7639e76, which changes only the timing of that
flag, every run of ``make bench`` passes except snoop_lines (69
reads held at seed 7, 42 to 108 over seeds 1 to 16, listed), and so do
``make bench-resets`` (16 of 16), ``make reset-test``, ``make
snoop-data-test`` and ``make reset-check``. The workload figures over
seeds 1 to 16 equal those of commit 105e96d in section 3 at both depths.
The new checks of the bench were seen to fail on copies of the RTL that
admit a 19th owed writeback, release a held write slot whose line is still
owed, or drop the fill FIFO at a fabric reset.

route-15 took this RTL up to global routing and stopped on a setup miss
(``route_15.rst``). Its sign-off has not run.
