==============================
Insertion Delay After route-11
==============================

1. Failure
==========

route-11 (commit 7f8d01c) reached GDS, but its insertion check on the final
database stopped in capture mode at SS. Excerpt of
``build/flow/reports/final_capture_slow.txt``:

.. code-block:: text

   domain  flops macros  latest_ps earliest_ps  skew_ps limits
   core     6479      8      360.7      305.7     55.1   MISS
   fab     14910      8      353.3      302.6     50.7   MISS

Func mode met the 350 ps limit with 1.6 ps (core) and 12.4 ps (fab) to spare.
Capture adds the pulse gate to the path, about 12 ps.

2. Cause
========

The writeback change grew the design to 107,426 cells and the side of the L
to 217.08 um. Two things then added up.

- The core OCC's clock path was placed at the centroid of the core flops,
  (39.7, 141.8) um, 141 um above its clock pin. The tree builder moves each
  shift mux to its tree's root, here (48.2, 108.5) um, so the pulse gate
  and the bypass mux stayed behind and the bypass mux (AO22x2) drove 33 um
  back down to the root. The core clock reached the root at 162.7 ps in
  capture, against 122.9 ps for the fabric clock.
- The fabric tree had seven buffers from root to sink, with the builder's
  own clusters of 20 sinks within 50 um (831 clusters).

3. Trials
=========

Each trial rebuilt both trees on route-11's placement with a copy of the
CTS script cut after the register-file clock pins, and read every sink's
arrival with placement parasitics at SS. Neither timing repair nor routing
was run. The first row reproduces route-11's own CTS report (359.7 and
356.8 ps). Latest sink arrival in capture mode, in ps:

=============================================  ==========  ==========
Trial                                          core        fab
=============================================  ==========  ==========
flow of route-11                               361.1       358.5
pulse gate and bypass mux at the root          324.6       353.8
same, BUFx16f tree                             332.8       363.4
same, BUFx12f, BUFx16f and BUFx24 tree         356.2       387.5
at the root, buffer every 30 um                330.2       359.2
at the root, clusters of 25 within 60 um       322.2       346.2
at the root, clusters of 30 within 60 um       307.3       342.2
at the root, clusters of 30 within 50 um       312.1       342.2
at the root, clusters of 30 within 40 um       314.4       340.1
at the root, clusters of 35 within 70 um       325.4       351.6
at the root, clusters of 40 within 60 um       315.5       344.9
same, 30 within 50 um, BUFx24 macro twins      320.8       347.8
=============================================  ==========  ==========

Larger pulse gates (ICGx2 to ICGx5) were tried on the routed database of
route-11 and made the core root 2 to 13 ps later, since their clock pins
load the long wire from the port.

4. Fix
======

The CTS stage moves the pulse gate and the bypass mux to the shift mux once
the tree is built, and builds the trees with clusters of up to 30 sinks
within 40 um (commit 919d946). Moved alone, the two cells left the select
inverters behind and stretched the test_mode net and the pulse enables,
which broke the 320 ps slew limit at five OCC pins in a check of the trial
database. Every cell of the OCC's clock path now moves, and repair_design
buffers those nets again with the case values lifted, as at placement
(commit a8e60ba). Across the trials the fabric tree's latest sinks stand
within 3 ps of each other (data-out and fill-FIFO flops, one register-file
clock pin), so the fabric domain is limited by the depth of its tree, six or
seven buffers, and not by a few late sinks. The estimate leaves about 10 ps
in capture at SS for routing. route-12, the first run with this stage, gave the figures below from its
routed database (``route_12.rst``), in ps at SS.

=========  ==============  ==============
Mode       core            fab
=========  ==============  ==============
func       307.7           321.4
capture    320.9           335.3
shift      283.4           306.8
=========  ==============  ==============

Skew was 60.6 ps (core) and 51.6 ps (fab), against 80.

5. Duty of the Functional Clock
===============================

The OCC netlist simulation of route-12 failed at SS (Scan and At-Speed Test,
section 5.2). The core clock's low phase at a tree leaf was 0.522 ns,
against 0.5555 ns nominal and a 30 ps allowance. The failing edges are the
functional clock's, one PLL period apart::

   7760.525 ns  core_leaf  ERROR  low phase 0.522 ns, glitch
   OCC NETLIST FAIL: 1 failures in 5 runs, 33 s

A leaf's low phase is short by the amount that the path from the port
delays a falling edge more than a rising one. Pin slews and arrivals of
route-12's routed database at SS (OpenSTA on the final parasitics, the port
driven by BUFx4f) show where it comes from. The port buffer on the south
edge drives about 110 um of wire to the OCC at the tree root, the edge at
the bypass mux takes 116 ps, and the mux (AO22x2, pin B1) then needs 43.4 ps
to fall and 22.5 ps to rise. The shift mux adds 6.5 ps and the tree another
few.

The CTS stage now puts a BUFx12f repeater halfway along that wire, driving
only the pulse gate and the bypass mux. The OCC's own flops stay on the port
buffer beside them. The trial ran the CTS stage on route-12's placement and
measured the fall arrival minus the rise arrival at the core OCC's first
control flop, with placement parasitics at SS. On the same basis route-12
gives 38.3 ps, about 5 ps more than its routed simulation.

============================  ===========  ===========  ===========  ===========
Repeater                      core f-r     core rise    fab f-r      fab rise
============================  ===========  ===========  ===========  ===========
none (route-12)               38.3         272.8        36.2         296.1
halfway                       26.2         267.7        26.2         295.7
at the bypass mux             27.9         280.4        27.8         308.4
============================  ===========  ===========  ===========  ===========

Differences and arrivals are in ps. Halfway, the repeater's input edge takes
44 ps and the mux's 28 ps, so both stages stay near their nominal delays.
The wire saved pays for the buffer, and the core tree's sink arrives 5 ps
earlier. The routed figures come from the next full run.
