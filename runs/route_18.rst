===========================================
route-18: Release Run of Release 1.2
===========================================

1. Run
======

route-18 is the release run of release 1.2. ``make signoff THREADS=10
SIGNOFF_FLAGS=--record`` ran in a clean clone at commit cf35296 with an
empty build folder, from 03:14 to 07:17. Commit cf35296 holds the RTL
frozen at commit 9d62f68, the flow of commit 29d8287 and the hand-off
views of route-17. It built every stage to GDS, wrote the hand-off views
and ran the own checks beside the sign-off.

The synthesised netlist, the placement DEF, the database after the
tree's shift-hold stage (``7_2_shift_hold.odb``), the routed database
(``7_route.odb``) and the final database (``8_final.odb``) of route-18 are
byte-identical to route-17's. The tree database (``6_cts.odb``) differs in
its bytes, and what differs in it was not read. The 13 views
that ``make handoff`` wrote equal those committed in ``handoff/`` byte for
byte. The layout figures of ``runs/route_17.rst``, section 2, therefore
hold for route-18. The layout picture is ``runs/route_17.png``.

The stage times, in seconds, are listed below.

======================  ========  ========
Stage                   route-18  route-17
======================  ========  ========
synth                   99        150
floorplan, pdn, scan    91        112
place                   321       367
cts                     452       454
cts_shift_hold          131       108
route_global            865       802
route_shift_hold        163       173
route                   2,117     2,300
eco_extract, eco        1,456     1,596
final, gds              108       114
handoff                 303       330
======================  ========  ========

The run took 1 hour 47 minutes to GDS, 5 minutes of views and 2 hours 9
minutes of sign-off. A function sign-off of a later commit ran beside it
on four threads.

2. Own Checks
=============

All eight own checks passed inside the run.

.. code-block:: text

   PASS  handoff_views  (303 s)
   PASS  insertion_skew  (962 s)
   PASS  floorplan_final  (63 s)
   PASS  scan_shift  (329 s)
   PASS  four_state  (69 s)
   PASS  handoff_check  (644 s)
   PASS  occ_positions  (21 s)
   PASS  occ_netlist  (171 s)

Their figures equal route-17's where route-17's checks finished. The
hand-off check, which route-17 did not finish, passed LEF 17 of 17, SDC 84
of 84 and Liberty 171 of 171.

3. Sign-off
===========

The sign-off ended with the line below.

.. code-block:: text

   SIGNOFF FAIL kamacite_biu (not signed off): 25 passed; failed: gatesim,
   slack, clocks; open: goals; not applicable: frozen, antenna, levels,
   faults, record

Every other check passed: lock, rebuilt (13 of 13 on the views committed at
cf35296), size, structure, design, placement, equiv, crossings (17 of 17),
lvs, bench (17 of 17), coverage (99.6% of lines, 98.6% of branches), grid,
rtl, macros, parasitics, electrical (19 of 19), corners, drc, mutants (26
of 30 and 18 of 20), power (103.2 mW at TT), ir (1.21% on each rail),
exceptions, constrained, sdc and routing. The goals check was open on its
two listed rows, line out at 2.002 and the die at 47,358 um2. The record
check wrote 23 figures to ``signoff.csv``, with setup slack -2.7 ps and
hold slack +1.6 ps.

The three failures are listed below.

===========  ==============================================================
Check        Failure
===========  ==============================================================
slack        setup -2.712 ps in func and capture at SS, one of 43,379
             endpoints: core_clear into
             ``u_core_side.u_probe_ctrl.rec_wb_hit[9]``
clocks       slew 66.572 ps against 60 ps at TT, in every mode, at the clock
             pin of ``u_write_free_sync.first_stage[17]``, one of 21,436
             pins
gatesim      final netlist, scan run, every seed and the all-ones start:
             "fabric-domain outputs not idle after a capture with pulse
             count 2 and the fabric reset set"
===========  ==============================================================

The setup miss is in the flow's own final reports as well, which give the
same path at -2.7 ps. The ECO's repair ended at +8.6 ps on its own timing,
on route-17's extracted parasitics with the new nets estimated. route-17's
record gave that estimate and did not read the final reports. The path
runs from core_clear through the buffer tree of its fanout and four OR
gates. An OpenSTA session on the final database with the slow corner alone
and one with both corners gave the same -2.7 ps. The same session on the
routed database before the ECO (``7_route.odb`` with its SPEF) gave
+39.2 ps on that endpoint, with two buffers fewer on core_clear's fanout.
Those two buffers (``wire26492`` and ``load_slew26491``) come from the
ECO's slew repair, which works on placement wires, and they make the path
42 ps slower. The ECO's setup repair then times their new nets on the same
estimate, and it saw the path at least 18 ps better than the final
extraction does (see the trial below). The fix has to time or route the new
nets before the setup repair trusts them, and it was not written here.

The clock slew miss is at a synchroniser flop that the tree builder hung on
a net of its fourth level (``clknet_4_5_0_core_gclk``, 14 pins, driven by
a BUFx12f cell) in place of a leaf, from the tree stage on. Why the builder
put it there, and why route-16's tree did not, was not traced.

The ECO was run again on a copy of route-18's build with a setup margin of
15 ps in place of 5. Its repair ended at +15.2 ps on its own timing, with
685 instances changed and 1,024 nets routed again, and the final reports
gave the same path, cell for cell, at -2.7 ps. The change was not taken.

The gate-level scan run loads pulse count 2 with both resets asserted
before the last two shift edges. The run expects those edges to set each
reset synchroniser's output, so that each domain takes its reset at the
first pulse and is idle from the second. The last stage of each
synchroniser (``core_rst_sync`` and ``fab_rst_sync``) is named after the
net it drives, outside the synchroniser's scope, so the scan stage's
pattern missed it and put it on a chain. Its value in the capture was then
chain data, and the fabric domain had not taken its reset by the second
pulse. route-16's netlist passed the same run, on other chain data. The
synthesised netlist, which has no chains, passed. Commit a1fc8f1 keeps
both stages off the chains, as spec 12.1 requires, and adds the floorplan
check's item reset_sync_off_chain.

.. code-block:: text

   route-18 final database:
   FAIL  reset_sync_off_chain  8 reset synchroniser flops (expected 8), 2 of
         them scan flops or chained, first ['core_rst_sync$_DFF_P_',
         'fab_rst_sync$_DFF_P_']
   commit a1fc8f1, placement at THREADS=8:
   PASS  reset_sync_off_chain  8 reset synchroniser flops (expected 8), 0 of
         them scan flops or chained, first []

4. Open
=======

Release 1.2 needs a new layout at a commit after a1fc8f1, with the setup
and clock-slew misses mended, and a full sign-off at one commit. The
netlist of commit a1fc8f1 has not been simulated at gate level, and the
placement of that commit was the only stage run.
