=============================================
route-12: Writeback Change with the New Trees
=============================================

1. Run
======

route-12 is ``make signoff THREADS=10`` in a clean clone, without
``--record``, run to see every check on the CTS stage of
``cts_insertion.rst`` before a release run. It started at 22:44 at commit
919d946. The first CTS fix broke the slew limit at five OCC pins in a trial
beside the run, so the run was stopped in its CTS stage, the clone was
moved to commit a8e60ba, and ``make signoff`` was started again at 22:59.
It went on from the CTS stage, since the stamps of synthesis to placement
still matched. Later commits pulled into the clone during routing changed
only documents and ``signoff/pending``. The flow's inputs are those of
commit a8e60ba, with the RTL of commit 7f8d01c. Its placement database is
byte-identical to route-11's.

The stage times, in seconds, are listed below. Bench runs of RTL trials and a
continuous-integration run shared the machine with it.

======================  ======
Stage                   Time
======================  ======
synth                   109
floorplan, pdn, scan    101
place                   411
cts                     447
cts_shift_hold          134
cts reports             328
route_global            1,007
route_shift_hold        288
route                   2,468
eco_extract, eco        1,767
final, gds              117
handoff                 378
======================  ======

2. Layout and Timing
====================

Synthesis gave 107,426 cells, as in route-11. Global route ended with no
overflow and worst slack +5.11 ps (setup) and +8.90 ps (hold). The router
ended with 0 violations. The ECO stage repaired slew at 502 pins, setup at
9 endpoints and hold at 14, changed 679 instances, routed 1,021 nets again
and ended with 0 violations and no pin without access point
(``eco.txt``).

The insertion and skew check of ``make flow-final-reports`` passed in every
mode and corner. The latest sink and the skew of each domain are listed
below, in ps, against 350 and 80.

=========  ==========================  ==========================
Mode       SS core / fab               FF core / fab
=========  ==========================  ==========================
func       307.7 / 321.4               225.2 / 224.2
capture    320.9 / 335.3               234.6 / 233.6
shift      283.4 / 306.8               207.9 / 216.6
skew       60.6 / 51.6                 57.7 / 40.3
=========  ==========================  ==========================

Worst slacks of the final reports, in ps, after the uncertainties:

=======  ==============================  ================================
Mode     SS setup / hold (core, fab)     FF setup / hold (core, fab)
=======  ==============================  ================================
func     +5.5 / +28.9, +25.2 / +27.9     +208.9 / +3.2, +165.6 / +1.7
capture  +5.5 / +28.9, +25.2 / +27.9     +208.9 / +3.2, +165.6 / +1.7
shift    +89.0 / +36.0, +67.1 / +36.4    +195.2 / +15.1, +182.2 / +15.3
=======  ==============================  ================================

The routed layout is ``route_12.png``.

3. Sign-off
===========

The sign-off took 1 hour 39 minutes beside a continuous-integration run
and ended with the line below.

.. code-block:: text

   SIGNOFF FAIL kamacite_biu (not signed off): 27 passed; failed: rebuilt,
   record; open: goals; not applicable: frozen, antenna, levels, faults

Every check of the layout and function passed: structure, placement,
design, grid, equivalence, rtl, crossings, bench (17 of 17), lvs,
parasitics, electrical (19 of 19), corners, slack (63 of 63), coverage,
macros, drc, gatesim, mutants, power, ir, exceptions, constrained, clocks,
sdc and routing. The goals check was open on its two listed rows, line out
(2.002) and the outline (47,124 um2). The two failures were expected of a
run of this kind.

- rebuilt, 1 of 13: the committed views were route-11's, built with the
  old trees. Only the LEF was equal. route-12's views are committed in
  ``handoff/`` with this record.
- record, 15 of 25: without ``--record`` the figures are compared with
  release 1.0's row of ``signoff.csv``, and the changed RTL differs by
  more than 2% in cells (1.0742e+05 against 100,025), timed endpoints, wire
  length (869,610 against 812,730 um) and power (103.05 against 106.11
  mW).

4. Own Checks
=============

Seven of the eight own checks passed: the hand-off views, insertion and
skew, the final floorplan, scan shift, the four-state simulation, the
hand-off check and the OCC positions. The OCC netlist simulation failed at
SS only. It passed at FF, and each of its four planted faults was found.

.. code-block:: text

   7760.525 ns  core_leaf  ERROR  low phase 0.522 ns, glitch
   OCC NETLIST FAIL: 1 failures in 5 runs, 33 s

The low phase of the core clock at a tree leaf came out 0.522 ns at SS,
against the bench's floor of half the PLL period less 30 ps (0.526 ns).
The failures come one core PLL period apart (1.112 ns), so they are of the
functional clock, whose high phase is widened by the rise and fall delays
of the clock path differing by 33 ps, where the bench allows 30 (Scan and
At-Speed Test, section 5.2). route-9 left 0.535 ns at the same net. The likely source is the new CTS stage, which hangs the
pulse gate at the end of the long wire from the clock pin and gives the
leaf buffers up to 30 sinks, but this was not traced. One candidate is the slew at the bypass mux,
which the port buffer now reaches over about 108 um of wire. Nothing was changed
for it in this session. The check's allowance stays as it is.

5. Open
=======

route-12 is not a release. The OCC netlist miss must be traced and fixed
in the flow, the views then built again, and one uninterrupted ``make
signoff THREADS=10 SIGNOFF_FLAGS=--record`` run from a clean clone of the
commit that carries them.
