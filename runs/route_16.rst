=======================================
route-16: Layout of the Release 1.2 RTL
=======================================

1. Run
======

route-16 lays out the RTL of release 1.2 as frozen at commit 03836ac, in
which the pick of the next kept line-ready word is registered a clock
ahead (``runs/route_15.rst``). It ran ``make signoff THREADS=10
SIGNOFF_FLAGS=--record`` in a clean clone with an empty build folder.

The first start, at commit 03836ac (10:46), met setup after detailed
routing and stopped in the ECO stage at 12:06. The setup repair's first
move, buffer removal, merges the routes of two nets under incremental
global routing, and OpenROAD stopped there with GRT-0703 ("No segment was
found in the routing that connects to the pin position"). Commit 29d8287
leaves buffer removal out of the ECO's setup repair. The clone was moved
to that commit and ``make signoff`` started again at 12:11. Every stage up
to detailed routing found its inputs unchanged and was kept, so the layout
is that of the first start up to the ECO. GDS was written at 13:02, the
hand-off views at 13:06, and the sign-off then started.

The stage times, in seconds, are listed below.

======================  ========
Stage                   route-16
======================  ========
synth                   124
floorplan, pdn, scan    97
place                   325
cts                     406
cts_shift_hold          113
cts reports             314
route_global            838
route_shift_hold        174
route                   1,903
eco_extract, eco        2,977
final, gds              103
handoff                 241
======================  ========

The ECO stage took 49 minutes, of which the routing of 950 touched nets
took most. Twice a pin had no access point (DRT-1231), and the ECO routed
that pin's net again, as it is written to.

2. Layout and Timing
====================

Synthesis gave 108,385 cells with 21,436 flops (6,512 core, 14,912 fab)
and the eight macros. The floorplan is the L of side 217.08 um (47,124 um2
bounding box, 35,343 um2 of L) at 53.0% starting utilisation, as in
route-14.

Each stage's worst setup slack in func at SS is listed below, in ps.

=====================  ==============  =======================================
Stage                  Setup           Worst path or note
=====================  ==============  =======================================
place                  -50.3 core,     probe_free_sync into the write slot's
                       -30.7 fab       line address (write_line)
tree, after repair     +2.35           hold +6.79
global route, after    +1.05           hold +9.58, no overflow, 1,093,928 um
repair                                 of wire
detailed route         +2.99           0 violations, 878,731 um of wire
                                       (extracted parasitics)
ECO                    +10.0           slew repair 451 cells resized and 178
                                       buffers, setup repair one cell resized,
                                       six hold buffers, 0 violations
=====================  ==============  =======================================

In the final reports, the worst func paths at SS run into fab_request's
age table (+9.3 ps) and a write slot's line address (+11.3 ps). The line
FIFO's worst is +13.5 ps, from the probe-line order list, so the kept
line-ready pick that stopped route-15 no longer limits it. The worst slacks of the final reports, after the
uncertainties, are listed below in ps.

=======  ==============================  ================================
Mode     SS setup / hold (core, fab)     FF setup / hold (core, fab)
=======  ==============================  ================================
func     +11.3 / +26.5, +9.3 / +28.5     +207.2 / +3.4, +165.6 / +3.1
capture  +11.3 / +26.5, +9.3 / +28.5     +207.2 / +2.2, +165.6 / +3.1
shift    +60.8 / +36.8, +92.1 / +36.7    +183.9 / +15.1, +194.7 / +15.1
=======  ==============================  ================================

The latest sink and the skew of each domain from ``make flow-final-reports``
are listed below, in ps, against 350 and 80. Every domain, mode and corner
is within both.

=========  ===================  ===================
Mode       SS core / fab        FF core / fab
=========  ===================  ===================
func       321.6 / 318.8        238.4 / 221.3
capture    336.2 / 334.4        247.6 / 230.9
shift      292.1 / 299.8        221.0 / 213.3
skew       73.4 / 45.4          79.2 / 43.0
=========  ===================  ===================

The core domain's skew rose from 42.0 ps after the tree to 73.4 ps at SS
and 79.2 ps at FF in the final database, the latest sink being a write
slot's line-address flop (``write_line[289]``). This was not traced, and at
FF it is 0.8 ps inside the limit.

The final database holds 123,308 cells, 884 of them SLVT (0.7%), at 53.0%
utilisation of the L (``make flow-check-final``). The routed layout is
``route_16.png``, drawn by ``make flow-route-image`` from the final DEF.

3. Hand-off Views
=================

``make handoff`` wrote the 13 views from route-16's final database, and
they are committed in ``handoff/`` at commit ef80f38. The abstract keeps
the outline and core_clk at x 39.888 to 39.912 um, and fab_clk moves to
x 114.816 to 114.840 um. ``make handoff-check`` passed (LEF 17 of 17, SDC
84 of 84, Liberty 171 of 171).

4. Own Checks
=============

All eight own checks passed inside the run.

.. code-block:: text

   PASS  handoff_views  (241 s)
   PASS  insertion_skew  (678 s)
   PASS  floorplan_final  (34 s)
   PASS  scan_shift  (196 s)
   PASS  four_state  (37 s)
   PASS  handoff_check  (451 s)
   PASS  occ_positions  (11 s)
   PASS  occ_netlist  (107 s)

The chains are 1,289 to 1,353 flops (4.7% apart), and a load takes 1,353
shift cycles. The OCC control bits stand at unload positions 1,289 and
1,288 of chain 0 (core) and 1,353 and 1,352 of chain 15 (fab).

5. Sign-off
===========

The sign-off started at 13:06 on commit 29d8287, whose committed hand-off
views were still those of release 1.1, and ended with the line below.

.. code-block:: text

   SIGNOFF FAIL kamacite_biu (not signed off): 25 passed; failed:
   crossings, rebuilt; open: goals; not applicable: lock, frozen, antenna,
   levels, faults, record

The run took 3 hours 34 minutes from its second start, 2 hours 45 minutes
of it the sign-off, which shared the machine with a gate-level run and the
hand-off fault test. The lock check was not applicable, since the clone had
no locked limits beside it. The goals check was open on its two listed
rows, line out at 2.001 against 2.0 and the die at 47,124 against 34,710
um2. Every other check of the layout and function passed: size, structure,
design, equivalence, grid, bench (17 of 17), parasitics, electrical (19 of
19), slack (63 of 63), corners, macros, rtl, coverage (99.6% of lines,
98.6% of branches), gatesim (24 of 24), drc, mutants, power (103.3 mW at
TT), ir (1.17% on VDD, 1.19% on VSS), lvs, exceptions, constrained, clocks,
sdc and routing. The record check wrote its 23 figures to ``signoff.csv``,
with setup slack +9.3 ps and hold slack +3.1 ps.

Two checks failed. The rebuilt check found all 13 committed views unlike
route-16's, since they were release 1.1's. route-16's views are committed
at ef80f38, and ``signoff run --only rebuilt`` on route-16's build at
commit 97e9622 passed 13 of 13. The crossings check failed 15 of 16 on the
fill FIFO's write-pointer synchroniser, whose clear since the kept-line
changes also takes the core side's wait for the fill FIFO to drain. Commit
97e9622 gives that synchroniser a crossing entry of its own with those
signals under gated_by, and ``signoff run --only crossings`` on route-16's
netlist then passed 17 of 17.

The mutation check drew 30 mutants over all modules and 20 in control
logic and passed both bars with 26 of 30 and 18 of 20, on the bench of
commit 29d8287. The survivors are listed below.

======  =========  ============================================================
Number  Draw       Mutant
======  =========  ============================================================
4       all        snoop_result ``waiting[1]`` stuck at 1 in the result pop
12      all        fab_data_in ``fence`` stuck at 0 in ``line_done``
23      all        the clock of the core OCC's pulse-gate ICG inverted
26      all        the line FIFO's ``wr_gray[1]`` stuck at 1 in the full compare
108     control    slot_table ``copy_take_onehot[0]`` stuck at 0 in
                   ``write_line_q``
109     control    fab_data_out ``write_behind`` reset value inverted
======  =========  ============================================================

Survivor 23 fails the scan run of the bench of commit f7491a4 when made by
hand (Top-Level Testbench, section 3.2), which this sign-off did not use.
Survivors 26, 108 and 109 are new and have no test that fails on them yet.

The gate-level check of the later bench, at commit 97e9622 with the new
scan run, was run on route-16's netlists by ``signoff run --only
gatesim`` and passed 24 of 24 in 72 minutes.

6. Open
=======

No full run at one commit has yet repeated route-16 with its views
committed and the fill FIFO's crossing entry, so release 1.2 has no
release run. The rise of the core domain's skew in the ECO and mutants
26, 108 and 109 are open.
