===========================================
route-13: OCC Clock Repeaters and New Views
===========================================

1. Run
======

route-13 is ``make signoff THREADS=10`` in a clean clone at commit
9cc5441, without ``--record``, run to build the views of the CTS stage with
the OCC clock repeaters (``cts_insertion.rst``, section 5) and to see every
check on them before a release run. It started at 05:26 and was not
stopped or restarted. Its RTL is that of commit 7f8d01c. Synthesis to
placement gave databases byte-identical to route-12's.

The stage times, in seconds, are listed below. Two continuous-integration
runs and the bench runs of the refill trials (Sustained Throughput at Depth
24, section 8) shared the machine with it.

======================  ======
Stage                   Time
======================  ======
synth                   94
floorplan, pdn, scan    82
place                   316
cts                     375
cts_shift_hold          130
cts reports             338
route_global            883
route_shift_hold        239
route                   2,225
eco_extract, eco        1,691
final, gds              127
handoff                 380
======================  ======

2. Layout and Timing
====================

Synthesis gave 107,426 cells, as in route-11 and route-12. The CTS stage
placed the repeaters at (46.5, 54.8) um (core) and (111.4, 54.1) um (fab),
halfway between each clock port buffer and its OCC. Global route ended with
no overflow and worst slack +15.85 ps (setup) and +8.90 ps (hold), against
+5.11 and +8.90 ps in route-12. The router ended with 0 violations. The ECO
stage changed 703 instances, routed 1,054 nets again and ended with 0
violations and no pin without access point (``eco.txt``).

The insertion and skew check of ``make flow-final-reports`` passed in every
mode and corner. The latest sink and the skew of each domain are listed
below, in ps, against 350 and 80, with route-12's figures in parentheses.

=========  ==================================  ==========================
Mode       SS core / fab                       FF core / fab
=========  ==================================  ==========================
func       300.7 / 320.1 (307.7 / 321.4)       213.1 / 218.3
capture    315.2 / 335.4 (320.9 / 335.3)       222.2 / 227.8
shift      297.5 / 320.6 (283.4 / 306.8)       220.3 / 230.3
skew       61.6 / 50.7 (60.6 / 51.6)           56.9 / 39.3
=========  ==================================  ==========================

The shift mode's sinks came 14 ps later than in route-12. Its clock does
not pass the repeaters, and the rebuilt trees differ from route-12's after
the tree stage, which the run did not trace.

Worst slacks of the final reports, in ps, after the uncertainties:

=======  ==============================  ================================
Mode     SS setup / hold (core, fab)     FF setup / hold (core, fab)
=======  ==============================  ================================
func     +7.8 / +28.0, +17.4 / +25.1     +209.5 / +2.4, +165.8 / +1.0
capture  +7.8 / +18.7, +17.4 / +25.1     +209.5 / +2.4, +165.8 / +1.0
shift    +86.4 / +36.5, +65.8 / +36.3    +193.3 / +15.1, +182.9 / +15.1
=======  ==============================  ================================

The routed layout is ``route_13.png``.

3. Sign-off
===========

The sign-off took 1 hour 50 minutes beside two continuous-integration runs
and ended with the line below. The whole run took 3 hours 43 minutes.

.. code-block:: text

   SIGNOFF FAIL kamacite_biu (not signed off): 27 passed; failed: rebuilt,
   record; open: goals; not applicable: frozen, antenna, levels, faults

Every check of the layout and function passed, as in route-12: structure,
placement, design, grid, equivalence, rtl, crossings, bench, lvs,
parasitics, electrical (19 of 19), corners, slack (63 of 63), coverage,
macros, drc, gatesim, mutants, power, ir, exceptions, constrained, clocks,
sdc and routing. The goals check was open on its two listed rows, line out
(2.002) and the outline (47,124 um2). The two failures were expected of a
run of this kind.

- rebuilt, 1 of 13: the committed views at commit 9cc5441 were route-12's.
  Only the LEF was equal. The first Liberty entries that differ are the
  core clock pin's arcs (slow capture model, 20.77 against 16.48 ps). route-13's
  views are committed in ``handoff/`` with this record (commit eca634b).
- record, 15 of 25: without ``--record`` the figures are compared with
  release 1.0's row of ``signoff.csv``. The changed RTL differs by more
  than 2% in cells (1.0742e+05 against 100,025), timed and excepted
  endpoints, areas, wire length (869,050 against 812,730 um) and power
  (103.01 against 106.11 mW).

The sign-off's figures were setup slack +7.76 ps and hold slack +0.97 ps.

4. Own Checks
=============

Six of the eight own checks passed inside the run: the hand-off views,
insertion and skew, the final floorplan, scan shift, the four-state
simulation and the hand-off check. The OCC positions and the OCC netlist
simulation failed, both with the same message:

.. code-block:: text

   OCC POSITIONS FAIL: OCC core: expected one scan_en register on scan_clk,
   found ['u_occ_core.pulse_count[0]$_SDFFE_PP0P_', ...]

The scripts of commit 9cc5441 took a flop to step with the PLL clock only
when its clock pin was on the same net as the pulse gate's. The repeater
puts the gate on a net of its own, so the counter's flops were taken for
registers of scan_clk. The scripts now follow buffers between the two
nets (commit 70dcd66). With the repeater drawn as an inverter in a copy of
route-13's netlist, occ_positions still fails with the message above.

The fixed scripts were run by hand on route-13's final database
(``make occ-test-netlist CHECK_ODB=.../8_final.odb``, 2 minutes 32 seconds)
and passed at SS and FF, with all four planted faults found:

.. code-block:: text

   occ_netlist_tb: corner slow, 128 capture runs, 6825 checks, 0 failed
   occ_netlist_tb: corner fast, 128 capture runs, 6823 checks, 0 failed
   OCC NETLIST PASS: slow, fast, fault control_order, fault free_running,
   fault early_scan_en, fault swapped_code, 23 s

No phase at either leaf fell below its nominal width less 30 ps. The bench
prints the smallest low phase only for capture (0.535 ns at the core leaf
and 0.607 ns at the fabric leaf, at SS).

5. Open
=======

route-13 is not a release. The release run is one uninterrupted ``make
signoff THREADS=10 SIGNOFF_FLAGS=--record`` from a clean clone of a commit
that carries route-13's views, which takes about 3 hours 45 minutes on this
machine. The goals stay open on line out and the outline, each listed in
``signoff/pending``.
