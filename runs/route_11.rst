==================================================
route-11: First Routed Run of the Writeback Change
==================================================

1. Run
======

route-11 is ``make gds THREADS=10`` and then ``make -j 6 handoff
THREADS=10`` in a clean clone at commit 7f8d01c, the RTL frozen with the
writeback path (spec 15.5), from an empty build folder. It started at 18:03
and reached GDS in 1 hour 41 minutes, with a continuous-integration run of
``.ci/run`` beside it. ``make flow-final-reports`` was run on the final
database afterwards. The sign-off and the own checks of ``make signoff``
were not run on it.

The stage times, in seconds, are listed below.

======================  ======
Stage                   Time
======================  ======
synth                   148
floorplan, pdn, scan    120
place                   325
cts with its reports    724
route_global            761
route_shift_hold        164
route                   1,985
eco_extract, eco        1,621
final, gds              111
======================  ======

2. Results
==========

Synthesis gave 107,426 cells (``synth_cells.txt``), against 100,033 for the
RTL of commit 67e7de0, and the floorplan an L of side 217.08 um (47,124
um2 bounding box) at 52.8% starting utilisation. Global route left worst
slack +10.64 ps (setup) and +9.91 ps (hold). The router ended with 0
violations, and the ECO stage repaired 664 instances, routed 991 nets
again and ended with 0 violations and no pin without access point
(``eco.txt``). The final reports of ``make flow-final-reports`` gave the
worst slacks below, in ps, after the uncertainties.

=======  ==============================  ================================
Mode     SS setup / hold (core, fab)     FF setup / hold (core, fab)
=======  ==============================  ================================
func     +4.6 / +28.5, +17.0 / +28.4     +207.5 / +3.5, +169.5 / +4.7
capture  +4.6 / +28.5, +17.0 / +28.4     +207.5 / +3.5, +169.5 / +4.7
shift    +88.6 / +36.6, +67.2 / +37.9    +194.3 / +15.1, +183.9 / +15.6
=======  ==============================  ================================

3. Insertion Delay
==================

``make flow-final-reports`` stopped on its insertion and skew check with
"2 domains over the insertion or skew limit in capture at slow", after
writing every timing report. The latest sinks in capture at SS were 360.7
ps (core) and 353.3 ps (fab) against the 350 ps limit, with skew of 55.1
and 50.7 ps. Func mode met the limit at 348.4 and 337.6 ps. The cause and
the CTS fix are recorded in ``cts_insertion.rst``. route-11 is therefore
not a candidate release. Its hand-off views were committed in ``handoff/``
at commit 94fe528 and are replaced by those of the first run with the
fixed CTS stage.
