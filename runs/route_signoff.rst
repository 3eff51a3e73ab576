===================
Sign-Off of Route-3
===================

1. Run
======

route-3 is the RTL of commit 158fcfa built with the flow of commit a2b4c30
(final stage of 57b69df) by ``make route`` and ``make signoff
FLOW_OUT=build/flow2 THREADS=10 SIGNOFF_FLAGS=--record``, which also ran the
own checks beside the sign-off command. The run ended with SIGNOFF FAIL
after 65 minutes of clock, constraint and exception checks, and
``--record`` wrote its figures to ``signoff.csv``.

Global routing ended with no overflow and 718,547 um of wire. The hold
repair on the global routes added 215 buffers in func mode. Detailed
routing took 39 minutes and ended with no violation (25,580 after the first
iteration, 2,824 after the second, 45 after the fourth). The standard-cell
area is 14,627 um2, 43% of the core with the macros counted apart.

2. Own Checks
=============

The own checks gave the results below.

==================  =======  ================================================
Check               Result   Figure
==================  =======  ================================================
scan-sim            pass     16 chains, 942 to 1,023 flops, 7.9% apart
four-state          pass     11 control outputs known after reset
flow-check-final    pass     120 items; SLVT 0 of 87,341 cells; utilisation
                             of the L 52.8% at the start of placement
flow-final-reports  fail     insertion over 350 ps at SS in func and capture
==================  =======  ================================================

Insertion is the latest clock arrival at a flop or register-file clock pin,
from 0 at the clock port, with the 5% derates, and skew the spread of the
arrivals (ps). The figures from ``flow/cts_report.tcl`` on the extracted
database are listed below.

=======  ===========================  ===========================  ===========================
Mode     SS core / fab                TT core / fab                FF core / fab
=======  ===========================  ===========================  ===========================
func     365.9 (34.9) / 354.2 (45.3)  272.7 (28.4) / 265.9 (41.2)  219.3 (25.0) / 215.1 (39.2)
capture  382.8 (34.9) / 371.2 (45.3)  284.6 (28.4) / 277.9 (41.2)  229.5 (25.0) / 225.4 (39.2)
shift    314.1 (34.9) / 323.4 (45.3)  240.7 (28.4) / 249.4 (41.2)  200.5 (25.0) / 208.6 (39.2)
=======  ===========================  ===========================  ===========================

Skew is within 80 ps everywhere. Against route-1 the core domain gained
29 ps at SS from the input buffer at the clock pin and from the register
files' twins standing beside their leaves. The latest sinks are still
register-file clock pins. Insertion misses 350 ps at SS by up to 33 ps in
the core domain and 21 ps in the fabric domain, in capture mode, where the
pulse gate adds about 17 ps.

3. Sign-Off Findings
====================

The run passed lock, size, structure, design, placement, grid, equiv,
bench, coverage, crossings, macros, lvs, parasitics, corners, power, ir,
drc, mutants, routing, clocks, sdc, constrained and exceptions. The IR check
ran static, with VDD and VSS fed over their 17 and 18 M7 pin shapes, and
gave 1.23% on VDD and 1.21% on VSS, both at the read buffer's register
files. The drc deck ran on 73 of the die's 361 windows with the register
files as black boxes. Power on the workload was 91.2 mW at TT, 54.1 mW of
it in the register files' stated power. The clocks check found port skew of
21.2 ps (fab) and 10.0 ps (core) at SS in func mode, within 62.5 and
55.6 ps. The failures are listed below with the tool's lines; each is
a row of ``signoff/pending``.

==============  ==========================================  ==========================================
Check           Tool's line                                 Cause
==============  ==========================================  ==========================================
electrical      slew/func/SS: 558 pins over; worst          scan-enable tree from placement (BUFx24
                u_fab_side.u_fab_request.place[1][24]       drivers of up to 88 SE pins) is too slow
                $_DFFE_PP_/SE 0.3807 ns (at most 0.32)      on routed wires; later repairs hold
                                                            scan_en by case analysis
electrical      capacitance/func/SS: 1 pins over; worst     one output over its limit on routed
                _083102_/Y 24.13 fF (at most 23.04)         wires
electrical      port_buffers: 1 ports meet logic with no    the chain's first scan flop hangs on the
                buffer or pad between: scan_in[4]           port net; the other scan inputs had
                                                            hold buffers from repair
slack           hold/shift/SS: -0.010026 ns, scan_in[4]     shift hold repaired on global routes
                to u_core_side.entry_line[521]$_DFFE_PP_    only
                /SI; 1 of 47136 endpoints miss
gatesim         final/test=scan: BENCH ERROR at 45.638 ns:  the bench checks functional port rules
                fabric: fab_req_valid during the fabric     while the real chains shift
                reset
rtl             3363 of 15055 registers' next states        498 flops from RTL arrays carry
                differ from the RTL; 490 registers of the   generated names after synthesis
                RTL have no partner
==============  ==========================================  ==========================================

Setup is met in every mode at every corner, and hold in func and capture.
The goals check is open on three throughput figures, each a row of
``signoff/pending``.

4. Next
=======

- ``flow/eco.tcl`` on the routed database, extended by ``repair_design``
  with scan_en and test_mode's case analysis lifted, for the slew,
  capacitance and shift hold misses.
- Names for the flops of RTL arrays in synthesis, so that the RTL check can
  pair them.
- A bench that suspends its functional port checks while test_mode is high.
- Insertion: the two OCC muxes and the 100 um port net ahead of five tree
  levels remain (``cts_occ_roots.rst``).

5. Not Checked
==============

Paths and power through the register files rest on their typical-only
view and are estimates.
