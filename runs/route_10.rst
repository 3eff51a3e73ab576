=======================================
Route-10: Release Run at Commit 7e464ab
=======================================

1. Run
======

route-10 is one ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` in a
clean clone at commit 7e464ab (release 1.0), started from an
empty build folder with the lock beside the checkout. Its RTL, constraints
and flow are those of route-9 (RTL of commit 67e7de0, flow of commit
1ea3250). The commits between 1ea3250 and 7e464ab add the committed views
in ``handoff/``, their ``[[rebuilt]]`` entries in
``signoff/kamacite_biu.toml``, and documents. No commit was pulled in and
no stage was restarted or restamped during the run.

The run was made so that the rebuilt check, which compares the committed
views with those built from the layout being judged, runs inside one full
sign-off. In route-9 it was not applicable, because the views were
committed after that run.

The stage times below are wall-clock seconds.

==================  =======  ==================  =======
Stage               Seconds  Stage               Seconds
==================  =======  ==================  =======
synth               100      route_global        495
floorplan           10       route_shift_hold    153
pdn                 62       route               1,692
scan                9        eco_extract         52
place               267      eco                 1,910
cts                 304      final               66
cts corner reports  266      gds                 15
==================  =======  ==================  =======

The flow took 1 hour 33 minutes to GDS, and ``make -j 6 handoff`` another
241 s. The machine carried less other load than during route-9, which took
2 hours 21 minutes for the same stages.

2. Against Route-9
==================

Synthesis, floorplan, power grid, scan and placement gave databases
byte-identical to route-9's. From the tree stage on the databases differ,
because the detailed placement after tree repair mirrored one instance
fewer:

::

   route-9:   [INFO DPL-0020] Mirrored 46240 instances
   route-10:  [INFO DPL-0020] Mirrored 46239 instances

The difference is not visible in any figure that the flow reports. The
global-route repair, the detailed routing (812,445 um of wire, 1,298,386
vias, 0 violations), the ECO report, every report of
``make flow-final-reports`` at the three corners and the routed picture
are byte-identical to route-9's. The ECO stage met the same pin without
access point and routed clean on its second attempt:

::

   pins without access point, their nets routed again: 1 {u_snoop_fifo.storage\[21\]\[4\]$_DFFE_PP_/SE}
   detailed route violations: 0

``make handoff`` wrote the LEF abstract, the three SDC files and the nine
Liberty models byte-identical to those committed in ``handoff/`` from
route-9. The timing figures of route-9's record, sections 4 and 6, are
therefore also route-10's.

3. Sign-off
===========

The sign-off ran with the run's flow output after ``make -j 6 handoff``,
with the own checks beside it, and took 1 hour 17 minutes. The whole run
took 2 hours 54 minutes. It gave:

::

   SIGNOFF OPEN kamacite_biu (not signed off): 28 passed; open: goals; not
   applicable: frozen, antenna, levels, faults, record

The rebuilt check passed inside the run:

::

   PASS  rebuilt      13 of 13 items passed, 4 s

The LEF and the three SDC files equal the built ones, and each of the nine
Liberty models has no entry that differs from its built copy. The goals
check is open on the same three of its seven items as in route-9, each
listed in ``signoff/pending``:

::

   fail bench_fab_clocks_per_line_in: 2.008 (at most 2)
   fail bench_fab_clocks_per_line_out: 2.056 (at most 2)
   fail die_area_um2: 44125 (at most 34710)

The mutation check ran the bench of commit 7e464ab, which holds the
fabric-reset cases of commit 3890a95, and caught 26 of 30 mutants and 20 of
20 in control logic, against 17 of 20 in route-9. The four survivors are
those of ``tb/README.rst``, section 3.2. The main figures of the two runs
are given below.

=======================  ========================  ========================
Figure                   route-9                   route-10
=======================  ========================  ========================
Setup slack              +5.4 ps (core, SS)        +5.4 ps (core, SS)
Hold slack               +1.4 ps (capture, FF)     +1.4 ps (capture, FF)
Synthesised cells        100,025 without macros    100,025 without macros
Die area                 44,125 um2                44,125 um2
Wire length              812,726 um                812,726 um
Power, workload at TT    106.1 mW                  106.1 mW
IR drop                  1.08% VDD, 1.06% VSS      1.08% VDD, 1.06% VSS
Mutants, all / control   26 of 30 / 17 of 20       26 of 30 / 20 of 20
Rebuilt views            not applicable            13 of 13
Verdict                  SIGNOFF OPEN, 27 passed   SIGNOFF OPEN, 28 passed
=======================  ========================  ========================

``make signoff`` exits with an error, since it passes only on SIGNOFF PASS
with all eight own checks passing. The record check wrote
``runs/signoff.csv`` again, and its 23 figures equal those that route-9
wrote, so the file is unchanged.

4. Own Checks
=============

All eight own checks passed on the final database. Their results equal
route-9's, apart from the order of equal-valued endpoints in the port
comparison of ``handoff-check-sdc``.

===============  ======  ==================================================
Check            Time    Result
===============  ======  ==================================================
handoff_views    241 s   every view built by ``make -j 6 handoff``
insertion_skew   677 s   every domain, mode and corner within 350 ps and
                         80 ps
floorplan_final  41 s    utilisation 0.529, SLVT 1,372 of 114,887 cells
scan_shift       242 s   16 chains, 1,411 shift cycles
four_state       46 s    11 control outputs known after reset
handoff_check    488 s   LEF 17, SDC 84 and Liberty 171 items
occ_positions    11 s    control bits found on chains 0 and 15
occ_netlist      110 s   SS and FF, and four planted faults found
===============  ======  ==================================================

After the sign-off, ``make handoff-check-faults`` was run on route-10's
build with two jobs and passed 8 of 8: the three clean copies pass, and
the moved pin, the obstruction on M8, the unmatched and the dropped
constraint and the shifted arcs are each found.

``make flow-congestion`` drew ``runs/congestion.png`` from route-10's
global-route guides. No layer has a tile edge over 100%, and the mean use
is 52.9% on M3, the fullest layer.

5. Not Checked
==============

The instance that the tree stage's detailed placement mirrored differently
was not identified, and the cause of the difference between two runs at
the same thread count was not traced. The final databases and GDS files of
route-9 and route-10 therefore differ, while every view, report and figure
compared above is equal.
