===========================
Route-6: Uninterrupted Run
===========================

1. Run
======

route-6 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone at commit 13c5044 (RTL with the merged registers removed, flow of
commit a115f01), started from an empty build folder with the lock beside
the checkout. No commit was pulled in and no stage was restarted or
restamped during it. It is the RTL before the separation of slots, entries
and tags (specification 15.5), so it decides the flow and the rtl check, not
the changed design.

The stage times below are wall-clock seconds, with other work sharing the
machine.

==================  =======  ==================  =======
Stage               Seconds  Stage               Seconds
==================  =======  ==================  =======
synth               256      route_global        1,053
floorplan           26       route_shift_hold    322
pdn                 133      route               5,684
scan                20       eco_extract         85
place               580      eco                 5,712
cts                 619      final               135
cts corner reports  824      gds                 31
==================  =======  ==================  =======

2. Sign-off
===========

The lock check passed (2 of 2 items), which route-5's clean checkout could
not show. Every layout, timing and function check that had finished when
this record was written passed: size, structure, design, placement, grid,
equiv, crossings, bench, lvs, coverage, macros, power, parasitics,
electrical, corners, slack (63 of 63), gatesim (22 of 22), ir, drc, routing
and mutants. The rtl check was open on its pending row:

::

   OPEN  rtl          5 of 6 items passed, 2802 s
         fail registers: 20 of 15529 registers' next states differ from the RTL:
         fab_arb_req_out, fab_req_valid, u_fab_side.drop_valid,
         u_fab_side.u_fab_request.behind[0], u_fab_side.u_fab_request.behind[1] and 15 more

The table compares the rtl check with route-5's.

==============================  ========  ========
Registers' next states          route-5   route-6
==============================  ========  ========
Differ                          105       20
Undecided                       14        10
Unmatched                       292       0
RTL registers with no partner   14        0
==============================  ========  ========

The fourteen registers that synthesis had merged are gone from the RTL, and
with them every unmatched register. The 20 that still differ all lie in
fab_request's issue logic and the arbiter's request output (behind,
presented_group, new_head, pick, retry_valid, data_waited, drop_valid,
fab_req_valid, fab_arb_req_out, the arbiter's count). The changed RTL
replaces that logic, so their cause was not traced further on this RTL.

3. Own Checks
=============

insertion_skew, scan_shift and four_state passed. floorplan_final failed on
one of 120 items:

::

   FAIL  cells_in_core                    2 cells outside the core, first ['_121886_', '_121887_']

The sign-off's placement check passed on the same database, so both cells
are placed legally on rows, but outside the L that the floorplan check takes
as the core. Their origin (a repair in the ECO stage is likely, since
route-5 passed this check) has not been traced.

4. Verdict
==========

The run ended on the line below. The timing group passed (clocks 21 of 21,
sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3), and goals failed on
four of seven items: the three throughput figures of this RTL, which stand
in ``signoff/pending``, and the outline, which did not.

::

   FAIL  goals        3 of 7 items passed, 0 s
         fail die_area_um2: 35111 (at most 34710)
   SIGNOFF FAIL kamacite_biu (not signed off): 26 passed; failed: goals; open: rtl;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The L of this netlist at 53% has a side of 187.38 um, 1.2% over the goal,
where route-5's gave 186.30 um. The record check wrote 19 figures to the
clone's runs/signoff.csv; they belong to the RTL before the change and were
not copied here. The hand-off views were not part of this commit's run.
