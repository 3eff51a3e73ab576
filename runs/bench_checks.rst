===================================================
Bench Run: Snoop Bounds, Sustained Workload, Resets
===================================================

1. Runs
=======

The bench of commit 1175ff4 was run on the RTL of commit 13c5044 with
``make bench``, ``make bench-seeds``, ``make bench-resets`` and ``make
bench-depth24``. It times both snoop bounds on every probe and result but
those that the rule of interface section 5.6 leaves out, runs the sustained
workload of spec section 10.3 in its workload run, and resets each domain
with one clock at one eighth of its rate. The results are listed below.

==================  ========================  ==============================================
Run or target       Result                    Figures and cause
==================  ========================  ==============================================
workload            fail                      0.672 writebacks per read against at least
                                              0.7; snoop bounds 5.13 core and 4.89 fabric
                                              clocks at most over 1,742 probes and results
fab_reset           fail                      first inbound request after the reset
                                              answered as a miss without a probe; kept line
                                              not written back (review S5)
ten other runs      pass                      collide 3.106, 3.593, 2.168 and 2.000 fabric
                                              clocks per line in, line out, request out
                                              and request in
bench-seeds         29 of 32 runs fail        workload seeds: 13 of 16 below 0.7 writebacks
                                              per read (0.669 to 0.718); collide seeds 5,
                                              11 and 13: probe bound 9.21, 8.21 and 16.21
                                              core clocks
bench-resets        12 of 16 runs fail        core_reset with fab_clk slow: RTL assertion
                                              at every seed; fab_reset at every seed and
                                              clock, as fab_reset
bench-depth24       fail                      3.774, 3.896, 2.358 and 2.000 fabric clocks;
                                              0.648 writebacks per read
==================  ========================  ==============================================

2. Causes
=========

The workload's bounds hold on every seed, but its mix does not. The
sustained workload assumes reads at one per two fabric clocks. The unit of
commit 13c5044 accepts 0.29 per clock, so each line stays longer in the
cluster, more of them are taken by snoops before they are displaced, and
fewer displaced lines are modified. The check of spec section 10.3 therefore
fails with the throughput goals and should pass with them.

In fab_reset the inbound request sent with the first credit after the
reset goes to a line that a core holds modified. The unit answers it as a
miss, without a probe, while the core side is out of reset:

::

   BENCH ERROR at 1164.388 ns: fabric: result of seq 0 (line 47 (0x5a3c0bc0)) without a probe while the core side is up
   BENCH ERROR at 1164.388 ns: fabric: core 2 keeps line 47 (0x5a3c0bc0) owned after seq 0 read it
   BENCH ERROR at 1801.788 ns: kept line: the modified line 46 returned for probe seq 3, sent before the fabric reset, was not written back after it

The fabric reset runs before this bench judged every snoop of the window up
to the drain as lax, so the first case was not seen.

The collide runs that fail find seven probe slots held at about 150 ns into
the traffic, four or five of them by forwarded fills waiting for their
fills:

::

   BENCH ERROR at 164.900 ns: probe bound: seq 7 cmd 1 to line 5 (0x5a3c0140) presented 10 core clocks after its capture (9.46), the bound is 7; ... 7 probes open: 0 wait for the cluster's response, 3 for a forwarded fill, ...

With fab_clk at one eighth of its rate a core reset stops the run on the
assertion of probe_ctrl at every seed, which is the crossing reset of spec
8.2 at commit 13c5044 losing a probe slot's toggle:

::

   [1407000] %Error: probe_ctrl.sv:602: Assertion failed in kamacite_tb.dut.u_core_side.u_probe_ctrl.unnamedblk11: probe_ctrl: toggle releases probe slot 0 not in use

A single reset of each domain at the default seed passed with either clock
slow. The fault showed only with seeds 1 to 5, which is why bench-resets
runs four seeds and each run resets five times.

3. RTL of the Reset Change
==========================

The same bench was built on a copy of the RTL of commit b2b11b3 (the
acknowledged handshake and the kept lines), kept outside the repository.
The kept lines passed: two or three lines per fabric reset were written back
with the cluster's data and attributes 0, ahead of every new request. The
first inbound request after a fabric reset was still answered as a miss
without a probe, in fab_reset and in all eight fab_reset runs of
bench-resets. core_reset with fab_clk slow passed at seeds 1 to 4. core_reset
with core_clk slow failed at seed 4 on the probe bound (7.32 core clocks),
in the traffic after a reset, with four probe slots held by forwarded fills.

4. Checks Seen to Fail
======================

Each new check was run once on an input that it must reject. The faults in
the RTL were made in a copy outside the repository and selected by a plusarg
of that copy, and run with the bench of commit 5c1e236 (core_req_ready with
that of 3c31e5b). The mix was run with the bench of commit c8742f3.

==============================  ============================================  ==========================================
Check                           Bad input                                     Result
==============================  ============================================  ==========================================
Probe bound                     the core side sees the snoop FIFO's write     collide, config, arbiter and order fail,
                                pointer two core clocks late                  with 192, 39, 53 and 3 errors, up to
                                                                              9.96 core clocks
Result bound                    the fabric side sees the result FIFO's        collide, config, arbiter and order fail,
                                write pointer three fabric clocks late        up to 7.89 fabric clocks
core_req_ready in a fabric      core_req_ready ignores the fabric side's      fab_reset fails, and with fab_clk slow
reset                           hold                                          (62 lines)
First inbound request at the    the bench fabric sends it one clock late      fab_reset fails on this check
first credit
Kept lines, first inbound       RTL of commit 13c5044                         fab_reset fails (section 2)
request probed
Bounds over sixteen seeds       RTL of commit 13c5044                         bench-seeds fails (section 1)
Reset with a slow clock         RTL of commit 13c5044                         bench-resets fails (section 1)
Workload mix                    +collide=60 and +collide=5                    0.404 and 0.051 lines of snoop data per
                                                                              request, 0.457 and 0.906 writebacks per
                                                                              read
bench-depth24 above 2.0         RTL of commit 13c5044                         fails on three figures
bench-depth24 on a failed       the depth-24 run's mix check                  reported after a fix to the target,
run                                                                           which had passed the failed run
==============================  ============================================  ==========================================

With the result fault of two fabric clocks the largest result came to 6.89
fabric clocks and no run failed, so the bound leaves about one fabric clock
of margin on this RTL.

5. Sign-off
===========

The twelve runs of ``design.json`` take 4.3 s of wall time together, for
55 us of simulated time. With workload and fab_reset failing, the
sign-off's bench check on commit 0e4585f was open on its two pending rows,
and its coverage and mutants checks ended in an error, because they need
every run to pass without a mutant:

::

   OPEN  bench        15 of 17 items passed, 354 s
   ERROR coverage     1 of 2 items passed, 355 s
   ERROR mutants      0 of 1 items passed, 356 s

To measure them, the sign-off was run on a copy of the repository outside
it, in which the mix check and the two fab_reset checks that fail on commit
13c5044 only print. On the bench of commit 0e4585f the copy covered 1,216 of
1,224 lines and 482 of 486 branches, missing the path of spec 5.1 in which a
snoop finds the snoop FIFO full. The new stimulus no longer filled that FIFO,
so model_cases now fills it on purpose (commit 19b2598), and the copy of
that commit covered all 1,224 lines and 486 branches. Mutants on the copies
of both commits were caught as before, 26 of 30 and 18 of 20, with the same
six survivors.

6. Not Checked
==============

The runs of section 1 use the reset limits and kept-line rules of interface
section 7.3 as written on the reset change, which is not merged. The timing
rule of interface 5.6 is that of the probe-slot analysis. The cluster holds
a probe slot of a forwarded fill until its snoop data has left, as the RTL
of commit 13c5044 does. With core_clk slow the fabric reset ends before the
core side can see it, so the check of core_req_ready during it is not
reached there. The snoop bounds are not judged while a clock runs below its
rate.
