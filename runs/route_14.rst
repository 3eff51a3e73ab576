=============================
route-14: Release Run of 1.1
=============================

1. Run
======

route-14 is the release run of release 1.1. It is one uninterrupted
``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` in a clean clone at
commit 1c4431b, with the locked limits beside it and an empty build
folder. No stage was restarted or restamped by hand. Its RTL is that of
commit 7f8d01c and its flow that of commit 9cc5441, as in route-13. The run
started at 10:36:43, reached GDS at 12:08:18 and ended at 14:08:53, so it
took 3 hours 32 minutes. A continuous-integration run of commit 68fadcb
shared the machine with it until 12:41.

The stage times, in seconds, are listed below with route-13's.

======================  ========  ========
Stage                   route-14  route-13
======================  ========  ========
synth                   93        94
floorplan, pdn, scan    91        82
place                   322       316
cts                     344       375
cts_shift_hold          99        130
cts reports             261       338
route_global            604       883
route_shift_hold        167       239
route                   1,929     2,225
eco_extract, eco        1,400     1,691
final, gds              93        127
handoff                 272       380
sign-off                6,945     about 6,600
======================  ========  ========

2. Layout and Timing
====================

route-14 repeats route-13. Synthesis gave 107,426 cells (107,418 without
the macros, as the sign-off counts them) and the L of side 217.08 um
(47,124 um2). Global route ended with no overflow and worst slack
+15.85 ps (setup) and +8.90 ps (hold). The router ended with 0 violations,
and the ECO stage with 0 violations and no pin without access point.

The insertion and skew check of ``make flow-final-reports`` passed in every
mode and corner with route-13's figures to the tenth of a picosecond. The
latest sink and the skew of each domain are listed below, in ps, against
350 and 80.

=========  ===================  ===================
Mode       SS core / fab        FF core / fab
=========  ===================  ===================
func       300.7 / 320.1        213.1 / 218.3
capture    315.2 / 335.4        222.2 / 227.8
shift      297.5 / 320.6        220.3 / 230.3
skew       61.6 / 50.7          56.9 / 39.3
=========  ===================  ===================

The worst slacks of the final reports, in ps, after the uncertainties, are
those of route-13.

=======  ==============================  ================================
Mode     SS setup / hold (core, fab)     FF setup / hold (core, fab)
=======  ==============================  ================================
func     +7.8 / +28.0, +17.4 / +25.1     +209.5 / +2.4, +165.8 / +1.0
capture  +7.8 / +18.7, +17.4 / +25.1     +209.5 / +2.4, +165.8 / +1.0
shift    +86.4 / +36.5, +65.8 / +36.3    +193.3 / +15.1, +182.9 / +15.1
=======  ==============================  ================================

The routed layout drawn by ``make flow-route-image`` from route-14's final
DEF is byte-identical to route-13's, ``route_13.png``.

3. Sign-off
===========

The sign-off took 1 hour 56 minutes and ended with the line below.

.. code-block:: text

   SIGNOFF OPEN kamacite_biu (not signed off): 28 passed; open: goals; not
   applicable: frozen, antenna, levels, faults, record

Every check of the layout and function passed: lock, rebuilt (13 of 13),
size, structure, placement, design, equivalence, crossings, lvs, grid,
bench (17 of 17), rtl, parasitics, electrical (19 of 19), slack (63 of 63),
corners, macros, coverage, gatesim, drc, mutants, power, ir, exceptions,
constrained, clocks, sdc and routing. The rebuilt check compared the
hand-off views committed from route-13 (commit eca634b) with those that
route-14 built, and found all 13 equal. The goals check was open on its two
listed rows.

.. code-block:: text

   fail bench_fab_clocks_per_line_out: 2.002 (at most 2)
   fail die_area_um2: 47124 (at most 34710)

The record check wrote its 23 figures to ``signoff.csv``, which replaces
release 1.0's row with this run's. The sign-off's figures were setup slack
+7.76 ps, hold slack +0.97 ps, 153,572 timed endpoints, 869,050 um of wire
and 103.01 mW.

4. Own Checks
=============

All eight own checks passed inside the run. ``make signoff`` still ends
with exit status 1, because its last line asks for SIGNOFF PASS.

.. code-block:: text

   PASS  handoff_views  (272 s)
   PASS  insertion_skew  (748 s)
   PASS  floorplan_final  (40 s)
   PASS  scan_shift  (239 s)
   PASS  four_state  (49 s)
   PASS  handoff_check  (586 s)
   PASS  occ_positions  (13 s)
   PASS  occ_netlist  (128 s)

5. Open
=======

Release 1.1 is not signed off. The line-out goal (2.002 at the default
seed, 2.000 to 2.005 over seeds 1 to 16) and the outline goal stay open in
``signoff/pending``, as do the depth-32 line-out figure and the snoop_lines
run of ``make bench``, which ``make test`` reports as listed misses.
