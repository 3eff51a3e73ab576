=================
Kamacite-BIU Runs
=================

1. Run Table
============

Every implementation run that decided something is listed below, in order.
All ran at the slow corner (SS, 0.63 V, 100 C) in func mode with ideal
clocks, placement parasitics, 5% OCV and the locked uncertainty. No run has
reached global routing as a stage of the flow yet, so overflow and DRC are
not measured; one trial global route on the first netlist used 26% of the
routing resources with no overflow. Area is the synthesised standard-cell
area without the macros.

========  ==================  =========  =================  =================  ========  ========  =====  ===========
Run       Tree                Stage      WNS core/fab (ps)  TNS core/fab (ns)  Hold      Overflow  DRC    Area (um2)
========  ==================  =========  =================  =================  ========  ========  =====  ===========
place-1   9b4718e to c173675  placement  -607.2 / -336.2    -341.0 / -86.7     -8.6 ps   not run   n/a    9,798
place-2   6f82e8a to 6174acb  placement  +92.7 / +61.2      0 / 0              -8.6 ps   not run   n/a    not kept
place-3   66cfba8             placement  +108.2 / +26.5     0 / 0              -8.7 ps   not run   n/a    10,300
cts-1     66cfba8             tree       +100.1 / +22.5     0 / 0              +4.7 ps   not run   n/a    10,300
========  ==================  =========  =================  =================  ========  ========  =====  ===========

Hold is the worst hold slack. At placement it is taken with ideal clocks
and is the 8 ps hold uncertainty on paths without delay; after the tree
(cts-1) it is the worst over the modes at SS and FF, with propagated
clocks. The WNS of cts-1 is at SS in func mode.

2. Records
==========

- ``place_snoop_path.rst``: place-1 and place-2, the snoop FIFO read path and
  the crossing pointers.
- ``place_66cfba8.rst``: place-3, the placement behind the README.
- ``cts_trial.rst``: cts-1, the first clock trees, over the insertion limit
  at SS.
