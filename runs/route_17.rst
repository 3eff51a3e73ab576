=======================================
route-17: Layout of the Release 1.2 RTL
=======================================

1. Run
======

route-17 lays out the RTL of release 1.2 as frozen at commit 9d62f68, with
the credit job of ``runs/rtl_credit_job.rst``, and the flow of commit
29d8287. ``make gds FLOW_OUT=build/flow THREADS=10`` ran in a clean clone
with an empty build folder from 22:47 to 00:41. The clone was then moved to
commit f5ac5fb, which changes only documents, tests and records, and ``make
signoff THREADS=10 SIGNOFF_FLAGS=--record`` started at 00:42. It found every
stage up to GDS unchanged and went on to the hand-off views, the own checks
and the sign-off.

A first start at commit bf6764e (RTL 1bb9097) reached the ECO stage and was
stopped at 22:40, when ``make bench-credit-seeds`` showed ten workload runs
stopping on RTL assertions. Its placement gave -51.7 ps, its trees +5.6 ps
and its global routing +10.1 ps with no overflow, and detailed routing
ended with 0 violations.

The stage times, in seconds, are listed below.

======================  ========
Stage                   route-17
======================  ========
synth                   150
floorplan, pdn, scan    112
place                   367
cts                     454
cts_shift_hold          108
route_global            802
route_shift_hold        173
route                   2,300
eco_extract, eco        1,596
final, gds              114
handoff                 330
======================  ========

2. Layout and Timing
====================

Synthesis gave 109,069 cells with the eight macros. The floorplan is the L
of side 217.62 um (47,358 um2 bounding box, 34,583 um2 of core) at 52.95%
starting utilisation. The side follows from the synthesised area, which
grew by 684 cells over route-16.

Each stage's worst setup slack in func at SS is listed below, in ps.

=====================  ==============  =======================================
Stage                  Setup           Note
=====================  ==============  =======================================
place                  -130.3 core,    core_clear into the line FIFO's
                       -76.8 fab       storage, the path of route-15's miss
cts                    +2.9 core,      after the tree's repair
                       +21.4 fab
route_global           -3.03           no overflow, -43.4 before the repair
eco, before repair     -14.4           extracted parasitics
eco, after repair      +8.6            669 instances changed, 985 nets
                                       routed again, 0 violations
=====================  ==============  =======================================

Detailed routing ended with 0 violations, and the ECO's routing of the
touched nets found no pin without access.

The insertion delay and skew of the final database (``make
flow-final-reports``, own check insertion_skew) are listed below, in ps.

=========  ======  ========  ========  ======  ========  ========  ======
Mode       Corner  core      core      core    fab       fab       fab
                   earliest  latest    skew    earliest  latest    skew
=========  ======  ========  ========  ======  ========  ========  ======
func       SS      233.9     294.9     61.0    277.2     321.3     44.1
func       FF      160.0     210.2     50.2    184.0     217.4     33.5
capture    SS      248.2     309.2     61.0    293.0     337.1     44.1
capture    FF      169.1     219.3     50.2    193.7     227.2     33.5
shift      SS      205.1     266.1     61.0    262.1     306.3     44.1
shift      FF      143.1     193.3     50.2    179.1     212.6     33.5
=========  ======  ========  ========  ======  ========  ========  ======

The largest insertion is 337.1 ps (capture, fab, SS) and the largest skew
61.0 ps (core), against 350 and 80 ps. The core skew at FF is 50.2 ps,
where route-16's ECO had raised it to 79.2 ps. The final floorplan check
passed (120 of 120): 877 of 123,434 cells are SLVT (0.7%), the
utilisation is 0.5296 and the chains hold 1,289 to 1,353 flops.

3. Sign-off
===========

The hand-off views were written in 330 s. The checks that the sign-off and
the own checks had finished when this record was written are listed below.
The rest of the sign-off and of the own checks was still running, and its
verdict is not known.

================  ======  ====================================================
Check             Result  Note
================  ======  ====================================================
lock              pass    2 of 2
rebuilt           fail    0 of 13: the committed views are route-16's
size              pass    2 of 2
structure         pass    7 of 7
design            pass    14 of 14
equiv             pass    6 of 6, 690 s
insertion_skew    pass    own check, 932 s
floorplan_final   pass    own check, 51 s
scan_shift        pass    own check, 309 s
four_state        pass    own check, 57 s
occ_positions     pass    own check, 14 s
occ_netlist       pass    own check, 169 s
handoff_check     fail    own check, stopped by hand in the synthesis that
                          the stamps of the flow-check below asked for
================  ======  ====================================================

``signoff run --early`` on route-17's placed database, the check that
``make test`` runs after placement, passed lock, placement, exceptions,
constrained and sdc.

The views of route-17 are not committed, so ``handoff/``, the datasheets
and the rebuilt check still refer to route-16. Release 1.2 needs one full
``make signoff`` at one commit that holds route-17's views and the
datasheet figures taken from them.

While the sign-off ran, ``make flow-check THREADS=2`` was started in the
same build folder at 01:01 to stand in for the CI step. The stage stamps
hold the thread count, so it ran synthesis, floorplan and power grid again
and rewrote ``1_synth.v``, ``2_floorplan.odb`` and ``3_pdn.odb`` before it
was stopped at 01:05. The own check handoff_check, which started then,
saw the changed stamps and began synthesis again, and it was stopped too,
so it failed and the hand-off check of route-17's views was not run. The
placed, routed and final databases were not
touched, and the equivalence check had passed before, but the sign-off
checks that finished after 01:03 ran beside a synthesised netlist written
with another thread count. A repeat of synthesis at one thread count was
not compared.

The layout picture is ``runs/route_17.png`` (``make flow-route-image``).
