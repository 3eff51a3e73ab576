=====================================
Route-4 and Route-5: Fixes of Route-3
=====================================

1. Runs
=======

Both runs were built by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
from clean clones of the repository, on the RTL of commit 158fcfa.

- route-4 took the flow of commits b5b52e4 to a00c4dd: register arrays
  mapped word by word, scan_in port buffers, repair on the global routes
  with margins and with fanout held to 32 on every net, and the ECO stage.
  Its ECO stopped in detailed routing (section 3.5), so it has no GDS.
- route-5 adds the SLVT clock path (``cts_slvt.rst``), a fanout limit on
  the scan-enable and test-mode trees only, and an ECO that routes every
  net again. It took the flow of commits 754981a to a115f01, which were
  pulled into its clone between stages.

route-5's ECO stage was started three times. The first was stopped when
its second slew pass buffered 393 functional nets (e7b52de), the second
before detailed routing, once route-4 had shown DRT-1231 (af81b2a), and
the final stage then stopped at its fillers with DPL-0050, no SLVT filler
(a115f01). In route-5's build folder the stamps of the stages from
floorplan to eco_extract were written again without running them, after
commit 3562e7b had added two procedures to ``flow/common.tcl`` that those
stages do not call. The stages from floorplan to cts_shift_hold ran with
the file before that commit, the later ones with it.

2. Findings of Route-3 and Their Fixes
======================================

2.1 Register Pairing
--------------------

The rtl check of route-3 failed with 490 RTL registers and 498 netlist
flops without a partner:

::

   490 registers of the RTL have no partner: u_fab_side.u_fab_request.group_count[63][3], ...
   498 registers of the final netlist have no partner: _132443_, _132444_, ...

Memory inference had merged the words of each register array into one
wide word, so the flops were named ``group_count[0][0]`` to
``group_count[0][319]``, or carried generated names. Synthesis now maps the
arrays to flops word by word before generic synthesis (``flow/synth.tcl``),
and the netlist names them ``group_count[63][4]`` as in the RTL. No flop
keeps a generated name.

2.2 Scan Input Buffers
----------------------

::

   port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[4]
   hold/shift/SS: -0.010026 ns, scan_in[4] to u_core_side.entry_line[521]$_DFFE_PP_/SI

The first flop of each chain hung on its scan_in port net, and only the
hold repair had put a buffer on the other fifteen. The stitching step now
puts a BUFx4f at each scan_in that starts a chain.

2.3 Scan-Enable Slew
--------------------

route-3 had 558 pins over the 320 ps slew limit at SS, all SE pins. Its
worst net was driven by a BUFx24 with 87 SE pins over 75 um of M2 to M4;
the placement estimate gave 154 ps at the far pin and the extraction
381 ps (6.2 kOhm on the net). The repairs after the tree never saw these
nets, because scan_en is held by case analysis in func mode.

route-4 lifted the case values during repair on the global routes and held
fanout to 32 on every net. That buffered 591 nets, 580 of them functional,
and left setup 8.8 ps short on placement wires after repair. Its ECO
report on the extracted routes still showed 2,827 pins over the limit:

::

   core_rd_data[98]$_DFFE_PP_/SE         320.00  372.51  -52.51 (VIOLATED)

The fanout repair had split each scan-enable net with BUFx2 cells of 32
loads, 350 ps on placement wires, and checks no slew after it. On these
nets the placement estimate was within 4% of the extraction for nine pins
in ten (16,217 pins of the two test trees in route-4).

route-5 holds fanout to 32 on the test trees only (other nets of that
fanout are held untouched), and its ECO repairs slew on placement wires
before and after the fanout repair, with the fanout limit lifted for the
second pass.

2.4 Scan Run on the Final Netlist
---------------------------------

gatesim final/test=scan failed in route-3 with port checks during the
shift. The bench models cleared their quiet setting at time 0 in their
initial blocks, racing the scan run, which raises it at time 0. The
setting now starts at its declaration (``tb/README.rst``, section 4).

2.5 ECO Routing
---------------

route-4's ECO changed 1,807 instances and routed 3,290 nets again with the
other wires kept. Detailed routing stopped in its third pass:

::

   [ERROR DRT-1231] Pin u_fill_fifo.storage\[21\]\[2\]$_DFFE_PP_/D does not have access point

route-5's ECO therefore routes every net again from new guides.

3. Results
==========

route-5's ECO changed 1,197 instances (136 buffers and 331 resized cells
for slew, the rest moved by legalisation; none for the test-tree fanout,
which the global-route stage had already split) and routed every net
again: no
global-route overflow, 25,049 violations after the first pass of detailed
routing and none after the fifth, in 47 minutes. Its sign-off and own
checks are compared with route-3 below.

==========================  ===============================  ===============================
Item                        route-3                          route-5
==========================  ===============================  ===============================
Setup, worst at SS          +49.2 ps (func)                  +33.2 ps (func and capture)
Hold, worst                 -10.0 ps (shift, SS)             +0.2 ps (capture, FF)
Slew over 320 ps at SS      558 pins, worst 381 ps           none
Capacitance over limit      1 output, 24.1 fF                none
Ports meeting logic         scan_in[4]                       none
Insertion at SS, capture    382.8 core, 371.2 fab            310.9 core, 304.3 fab
Insertion at SS, func       365.9 core, 354.2 fab            296.6 core, 289.1 fab
Skew at SS                  34.9 core, 45.3 fab              28.5 core, 40.9 fab
gatesim final/test=scan     fail                             pass, 22 of 22 runs
rtl registers               3,363 of 15,055 unproved         397 of 15,527 unproved
SLVT share                  0%                               1.2% (1,079 cells)
Scan chains                 942 to 1,023 (7.9%)              939 to 1,022 (8.1%)
==========================  ===============================  ===============================

Insertion at TT and FF is at most 245.2 ps, and in shift mode at most
259.7 ps. The sign-off ended with the line below.

::

   SIGNOFF FAIL kamacite_biu (not signed off): 25 passed; failed: rtl; open: goals

The rtl check proved all but 397 of
15,527 registers; fourteen RTL registers (drop_tag, line_tag, hit_own,
hit_probe) have no netlist partner, since synthesis merged them with
registers of equal next state, such as drop_tag with fab_req_tag. IR drop
was 1.21% on each rail, power 92.7 mW on the workload at TT. The lock
check had no lock beside the clean checkout and reported N/A.

A trial of the rtl check alone on route-5's database, with the fourteen
registers listed as moved by synthesis (``[[retimed]]``), left the same 397
registers unproved (105 differ, 14 undecided, 292 unmatched), so that entry
was not kept and the cause of the failures is still open.

4. Not Checked
==============

route-4 has no routed ECO database, GDS or sign-off run. Paths and power
through the register files rest on their typical-only view and are
estimates.
