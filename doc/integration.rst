==================================
Kamacite-BIU Integration Datasheet
==================================

1. Design
=========

``kamacite_biu`` is one flat hard block that joins a four-core cluster to
the coherent fabric. The die carries 24 of them, each placed with its notch
around a fabric mesh stop. The block has two functional clock domains,
core_clk from the cluster PLL and fab_clk from the fabric PLL, each entering
through its own on-chip clock controller (OCC), and a test clock, scan_clk.
Every signal port is registered at the pin.

Every figure below names the run that made it. The layout figures come
from route-19, built at THREADS=8 with the RTL of commit 9d62f68 and the
flow of commit 274232c. The views in ``handoff/`` were written by ``make
handoff`` from its final database and committed at commit 0d20a94. The
figures are read from its flow reports, its final database, its own checks
and its hand-off views, and from its sign-off, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` at commit 0d20a94. The bench figures of sections 7
and 8 come from the bench of commit cf35296, whose RTL and bench equal
those of commit 0d20a94. Route-19 is not signed off. Its sign-off ended
``SIGNOFF OPEN kamacite_biu (not signed off)``, with 28 checks passed and
the goals open (5 of 7 items) on 2.002 fabric clocks per line out against
2.0 and a die area of 47,358 um2 against 34,710 um2, each listed in
``signoff/pending``. Its slack check found setup slack of +6.6 ps at SS in
func and capture (63 of 63 items), with worst hold slack +3.8 ps (FF). The
main figures are listed below.

==============================  ============================================
Item                            Value
==============================  ============================================
Outline                         L, bounding box 217.62 x 217.62 um, notch
                                108.81 x 108.81 um at the north-east
                                (route-19)
Area of the L                   35,519 um2 (bounding box 47,358 um2)
                                (route-19)
Signal pins                     1,522, on M4 and M5 (route-19)
Supply pins                     20 VDD and 20 VSS straps on M7 (route-19)
Layers used                     M1 to M7. M8 and M9 are free for the top.
Clocks                          core_clk 1.111 ns, fab_clk 1.250 ns,
                                scan_clk 10.0 ns
Power, workload at TT           103.2 mW (route-19 sign-off, estimate,
                                section 10)
Static IR drop                  1.21% on VDD and 1.21% on VSS (route-19
                                sign-off, estimate)
==============================  ============================================

2. Outline and Pins
===================

2.1 Outline
-----------

The die is drawn as the L polygon itself, so the notch is outside the
block and needs no blockage at the top. Its vertices in route-19's final
database are listed below, counter-clockwise from the origin, in um.

=======  ========  ========
Vertex   x         y
=======  ========  ========
1        0.00      0.00
2        217.62    0.00
3        217.62    108.81
4        108.81    108.81
5        108.81    217.62
6        0.00      217.62
=======  ========  ========

The core area is inset by 1.08 um on every edge (core box 1.08 to
216.54 um in x and y, route-19). The abstract must block M1 to M7 over the L
only, leaving the notch free, and must hold nothing on M8 or M9.

The abstract of route-19 (``handoff/kamacite_biu.lef``, written by
``flow/abstract.tcl`` from its final database) does so. It is of class
BLOCK with a size of 217.62 x 217.62 um, the bounding box of the L. Its
obstruction on each of M1 to M7 is the L as two rectangles, (0, 0) to
(217.62, 108.81) and (0, 108.81) to (108.81, 217.62), which leaves the
notch free, and it has no obstruction on any other layer and no shape on
M8 or M9. It holds the 1,522 signal pins of section 2.2 on M4 and M5 and
the VDD and VSS straps of section 3.1 on M7 as supply pins. The kit's
technology LEF defines no overlap layer, so the L is given by the
obstruction alone. The LEF check of route-19's own check handoff_check
(``handoff-check-lef``) passed 17 of 17 items on it: read with no message,
class BLOCK of the die's bounding box, all 1,522 signal pins as in the
layout and on their edges, 20 M7 shapes each for VDD and VSS on the 20
straps of each net, 35,518.8 of 35,518.8 um2 of the L covered on each of
M1 to M7 with 0.0 um2 outside it, no other layer and nothing on M8 or M9
(section 9).

2.2 Signal Pins
---------------

Pins are placed by interface, as section 11.2 of the specification plans.
Each is 0.024 um wide and 0.24 um deep. The edges of route-19's final
database are listed below, with the span that the pins of each edge occupy.

===============  =====  ==============================  =====  ==================
Edge             Layer  Ports                           Pins   Span (um)
===============  =====  ==============================  =====  ==================
West (x = 0)     M4     core_req, core_prb, core_prs,   655    y 2.2 to 215.4
                        core_rd, core_wd
Notch west       M4     fab_din, fab_dout               591    y 111.0 to 215.4
(x = 108.81)
Notch south      M5     fab_arb, fab_req, fab_snp,      237    x 111.1 to 215.3
(y = 108.81)            fab_snr, fab_rsp_in,
                        fab_rsp_out
South (y = 0)    M5     clocks, resets, test_mode,      39     x 3.6 to 149.0
                        scan_en, scan_in, scan_out
===============  =====  ==============================  =====  ==================

The 256-bit data ports are sliced by ECC lane. On the west edge lane 0
sits lowest (y 7.5 to 48.8) and lane 3 highest (y 132.6 to 174.0). On the
notch's west edge lane 0 spans y 113.6 to 139.0 and lane 3 y 190.1 to
215.4. The clock and reset pins of the south edge are listed below (pin
centres, route-19), since the top's trees and reset nets land on them.

==========  ========
Pin         x (um)
==========  ========
core_rst_n  3.61
core_clk    40.28
scan_clk    57.80
test_mode   62.60
scan_en     67.40
fab_clk     115.60
fab_rst_n   148.96
==========  ========

3. Power
========

3.1 Supply Pins
---------------

The block's grid runs from M1 and M2 rails through M5 and M6 straps to M7
straps, which are its supply pins. The M7 straps are vertical, 0.544 um
wide, and come in VSS and VDD pairs 0.160 um apart, one pair every
10.80 um. The pairs of route-19's abstract are listed below.

========  =======  =====================  ==================  ===============
Arm       Pairs    VSS left edge, x (um)  VDD left edge       Length, y (um)
========  =======  =====================  ==================  ===============
West      10       1.808 + 10.8 k,        0.704 um east of    1.071 to
                   k = 0 to 9             its VSS             216.549
South     10       1.808 + 10.8 k,        0.704 um east of    1.071 to
                   k = 10 to 19           its VSS             108.738
========  =======  =====================  ==================  ===============

3.2 Connection to the Top Grid
------------------------------

The top's grid uses M8 and M9. Its horizontal M8 straps cross the block's
vertical M7 straps and connect to each strap of their own net through V7
vias at every crossing. The block has no shape on M8 or M9, so the top may
place its straps at any pitch over it. The block's IR figure was taken with
every M7 strap held at the supply along its whole length, so the drop from
the bumps down to the M7 straps, including the drop along each M7 strap
between two M8 crossings, belongs to the top's share.

3.3 IR-Drop Share
-----------------

The static IR drop may reach 3% of the supply on each rail, and the drops of
the two levels add. The block takes 1.5% and leaves 1.5% to the top, from
the bumps to the M7 straps. Route-19's 1.21% on VDD and 1.21% on VSS keep
0.29% and 0.29% of the block's share in reserve for the estimated power of
its register files. The figures are listed below, from the ir check of
route-19's sign-off (passed, 2 of 2 items), at TT (0.70 V) on the bench
workload, static, with each supply held ideal over its 20 M7 pin shapes.

======  ===========  ===================  =========================  ===========
Rail    Block share  Block, route-19      Worst point                Top share
======  ===========  ===================  =========================  ===========
VDD     1.5%         1.21% (8.50 mV)      u_read_buffer.u_lane2      1.5%
                                          macro, (59.5, 124.1) um
VSS     1.5%         1.21% (8.46 mV)      u_read_buffer.u_lane1      1.5%
                                          macro, (59.5, 93.8) um
======  ===========  ===================  =========================  ===========

The sign-off of the block checks its drop against 3%, not against its share,
so the share is held by this datasheet only.

4. Clocks
=========

4.1 Clocks and OCCs
-------------------

Each fast clock reaches its domain through its own OCC. The top drives each
clock pin from its source, and the OCC chooses what the domain sees by mode,
as listed below.

========  ============  =======  ==============  ==================  ===============
Pin       Source        Domain   OCC             func and capture    shift
========  ============  =======  ==============  ==================  ===============
core_clk  cluster PLL   core     ``u_occ_core``  PLL clock, gated    scan_clk
                                                 in capture
fab_clk   fabric PLL    fabric   ``u_occ_fab``   PLL clock, gated    scan_clk
                                                 in capture
scan_clk  tester        both     both            OCC control only    both domains
========  ============  =======  ==============  ==================  ===============

Both PLL clocks must run during the whole test, shift included, since each
OCC's synchroniser and pulse counter run on its PLL clock. The capture
sequence is given in the test datasheet, section 4.

4.2 Insertion Delay
-------------------

The top balances each clock pin against the registers that exchange data
with the block. The insertion delay from each clock pin to the flops and
register-file clock pins of each domain is listed below, from the extracted
final database of route-19 (``make flow-final-reports``, the own check
insertion_skew, which passed). Each figure is a late arrival with the 5%
derate of the constraints, in ps, and the skew is the spread of the late
arrivals in the domain. The shift rows count from scan_clk.

=======  ======  ========  ========  ======  ========  ========  ======
Mode     Corner  core,     core,     core    fab,      fab,      fab
                 earliest  latest    skew    earliest  latest    skew
=======  ======  ========  ========  ======  ========  ========  ======
func     SS      238.2     299.7     61.5    282.2     321.3     39.2
func     TT      184.5     241.7     57.2    219.6     255.9     36.4
func     FF      156.6     213.2     56.6    186.8     222.7     35.9
capture  SS      252.5     314.1     61.5    297.5     336.7     39.2
capture  TT      195.3     252.6     57.2    231.0     267.4     36.4
capture  FF      165.6     222.2     56.6    196.4     232.3     35.9
shift    SS      219.1     280.7     61.5    264.7     303.9     39.2
shift    TT      173.0     230.2     57.2    209.0     245.4     36.4
shift    FF      148.7     205.3     56.6    179.6     215.5     35.9
=======  ======  ========  ========  ======  ========  ========  ======

Every domain, mode and corner is within the limits of 350 ps insertion and
80 ps skew. The largest are 336.7 ps (capture, fab, SS) and 61.5 ps (core,
SS, in every mode). Capture takes 14.4 ps (core) and 15.4 ps (fab) more than
func at SS, since the gated clock passes the OCC's clock gate where the
functional clock bypasses it. The port budgets of section 5 count from the mean of
these arrivals at the port registers.

5. Port Budgets
===============

Each budget is the share of the period left outside the block, counted from
the mean arrival of the clock at the block's registers. The inputs are
assumed driven by a BUFx4f_ASAP7_75t_R and the outputs loaded with 10 fF.
The budgets by interface and mode are listed below, from ``constraints/``
at commit 274232c, the constraints of route-19.

=========  ==================  ==========  ==========  ======  ======  ==========
Interface  Ports               Mode        Clock       Input   Output  Min, in
                                                       (ps)    (ps)    and out
=========  ==================  ==========  ==========  ======  ======  ==========
Fabric     fab_*               func,       fab_clk     440     440     0
                               capture
Core       core_*              func,       core_clk    445     445     0
                               capture
Test       scan_en, scan_in,   every mode  scan_clk    5000    5000    0
           scan_out
Every      all but clocks,     shift       scan_clk    5000    5000    0
port       resets, test_mode
=========  ==================  ==========  ==========  ======  ======  ==========

Every input is captured by a register at the pin, directly or through one
buffer, and every output is driven by a register, so no path runs from an
input to an output. test_mode is static during a test and is held by case
analysis in every mode. The resets have no budget (section 6).

6. Resets
=========

Each domain has its own asynchronous active-low reset, synchronised for
release inside the block. Either may be asserted alone, at any time. The
rules for a reset of one domain are given in the interface specification,
section 7.1, and in the specification, section 8. Those that the top must
keep are listed below.

==========  =================================================================
Rule        Condition
==========  =================================================================
Length      Each reset stays low for at least 16 cycles of its own clock
Clocks      Both clocks run at their nominal periods during a reset of
            either domain, so that the crossing handshake completes
Assertion   Asynchronous, with no timing to any clock. Inside the block the
            reset reaches its synchroniser within 300 ps.
Release     Asynchronous. The block synchronises it with two flops in its
            own domain.
In test     Both resets stay high (inactive) for the whole test
==========  =================================================================

During a core reset the fabric side completes every outstanding fabric
transaction, answers snoops as misses and serves configuration packets.
During a fabric reset the core side delivers every fill that the fabric side
had completed and completes every other outstanding read with an error
(interface specification, section 7.1). The edges at which core_req_ready and core_req_wb_ready fall after
either reset starts are given in the interface specification, section 7.1,
and both then stay low until the drain is done. The handshake is safe only while the synchronisers'
round trip is shorter than the shortest reset. With a peer clock as slow as
10 ns, a reset that starts just as the other domain leaves its own can lose
crossing data (README, section Status).

7. Snoop Window
===============

The fabric's snoop window rests on the two fixed latencies below, measured
from the edge at which the input pin register captures the transfer to the
edge at which the output pin register presents the answer. Their derivation
is in the specification, section 10.1. The measured figures are from the
bench of commit cf35296 (RTL of route-18), in the workload and collide
runs of ``make bench-seeds`` over sixteen seeds.

=========================  =============  ================================
Bound                      Limit          Bench of commit cf35296
=========================  =============  ================================
Fabric pin to core probe   7 core clocks  6 (largest 5.13 core clocks
                                          over sixteen seeds)
Probe response to fabric   7 fab clocks   5 (largest 4.89 fabric clocks
snoop result                              over sixteen seeds)
=========================  =============  ================================

The bounds hold only while the cluster keeps its obligations. The
interface specification states them in section 5, in its subsection on the
cluster's obligations, which also gives the rule for which probes are timed.
The cluster takes each probe and answers it within the times given there.
The bench checks the probe bound on every probe and the result bound on
every result. The bench check of route-19's sign-off (workload, default
seed) gave 6 core clocks and 5 fabric clocks, which its goals check passed
against 7.

8. Throughput
=============

The unit is to sustain one request and one 64-byte line per two fabric
clocks in each direction, 25.6 GB/s. The fabric latency and the workload
over which this holds are defined in the specification, section 10.2. The
bench fabric answers a read with its first beat 24 fabric clocks after the
request. The throughput is not met for lines out, and not for lines in on
one seed of 256. The bench of commit cf35296 (RTL of route-18), in its
workload at REQ_QUEUE_DEPTH 24 with the default seed, measured the figures
below, in fabric clocks. Over the sixteen seeds of ``make bench-seeds`` it
measured 2.000 per line in, 2.000 to 2.005 per line out and 2.000 per
request in. The bench check of route-19's sign-off (same bench and RTL) gave
the same four figures, and its goals check failed line out against 2.0.
Over seeds 1 to 256 (``make bench-credit-seeds``) lines in is 2.000 on every
seed but seed 101 at depth 24, which gives 2.001.

=============  ========  =====  =======
Figure         Measured  Limit  State
=============  ========  =====  =======
Per line in    2.000     2.0    met
Per line out   2.002     2.0    not met
Per request    1.173     2.0    met
out
Per request    2.000     2.0    met
in
=============  ========  =====  =======

The causes and the variants tried are given in the README, section Status,
and in ``runs/rtl_throughput.rst``.

9. Views
========

``make handoff`` writes the views of the final database into
``build/handoff``. Each view serves the modes and corners below.

==================  ================  =================  ======================================
View                Mode              Corner             Use
==================  ================  =================  ======================================
GDS                 all               all                Layout, with the register files as
                                                         empty cells, since the kit has no
                                                         layout of them
LEF abstract        all               all                Placement, pins, obstruction on M1 to
                                                         M7, supply pins on M7
Gate netlist        all               all                Connectivity, flat timing and
                                                         simulation of the top
SPEF                all               SS, TT, FF         Parasitics of the block's nets
SDC                 func, shift,      all                Constraints of the block, one file per
                    capture                              mode, with values resolved
Liberty             func, shift,      SS, TT, FF         Timing model of the block, one per mode
                    capture                              and corner, with the clock insertion
==================  ================  =================  ======================================

The LEF abstract, the SDC of each mode and the Liberty model of each mode
and corner are committed in ``handoff/`` at commit 0d20a94
(``handoff/README.rst``). They were written by ``make handoff`` from
route-19's final database. The GDS, the gate netlist and the SPEF are build
products of ``make handoff`` and are not committed. The sign-off
configuration lists the committed views under
``[[rebuilt]]``, so the sign-off's rebuilt check compares each with the
view built from the layout being signed off. In route-19's sign-off the
check passed 13 of 13 items.

Route-19's own check handoff_check (``make handoff-check``, described in
Kamacite-BIU Hand-Off Views, section 3) passed on these views at every mode
and corner.

==================  ======  ==================================================
Check               Items   Result (route-19)
==================  ======  ==================================================
handoff-check-lef   17      All pass: the abstract of section 2.1, 1,522
                            signal pins as in the layout and on their edges,
                            20 M7 straps each for VDD and VSS, the L
                            obstructed on M1 to M7 only, nothing on M8 or M9
handoff-check-sdc   84      All pass: the same setup and hold endpoints as
                            the project's SDC (44,160 and 44,117 in func and
                            capture, 65,481 and 65,475 in shift),
                            register-to-register slack identical, port paths
                            at most 1.63 ps apart
handoff-check-lib   171     All pass: input setup and hold, clock-to-output
                            and clock insertion of each model equal to the
                            flat block within 0.01 ps at its
                            characterisation point
==================  ======  ==================================================

The flow extracts one SPEF with the kit's rules, so the SPEF of every
corner holds the same parasitics. The register file has a typical Liberty
view only, which every corner reads. The top's own flat timing with the
gate netlist and the SPEF is the reference, since a Liberty model leaves out
the paths inside the block. Hold inside the block has little margin: the
worst hold slack is +3.8 ps at FF after the 8 ps uncertainty (route-19
sign-off). The block was not timed flat under a top
here, so a hold miss that the top's clock slew at the pins or its own
uncertainty brings inside the block is seen only in the top's flat
timing.

The models leave out, and are optimistic by, the items below
(Kamacite-BIU Hand-Off Views, section 2), measured by route-19's Liberty
check as the model's slack less the flat block's.

- On-chip variation inside the block: input setup up to +22.08 ps
  (``fab_rsp_in_code[0]``, capture, SS), input hold up to +22.91 ps
  (``fab_rsp_in_code[0]``, capture, SS), and +189.33 ps on the setup of
  scan_en in shift at SS.
- The port wire's resistance under load: clock-to-output at 10 fF up to
  +30.68 ps (``scan_out[15]``, shift, FF), and at most +8.94 ps in func and
  capture (``core_rd_core[0]``, FF).
- One clock-to-output value, the latest, also used as the earliest: hold
  against an output up to +43.82 ps (``fab_req_tag[4]``, capture, SS), and
  at 10 fF up to +40.46 ps without and +38.44 ps with the derates
  (``fab_req_tag[4]``, capture, SS).
- Input transitions (scalar arcs made with ideal edges), the port bounds and
  exceptions of the SDC, the other modes' case values, crossings, internal
  paths, power, and slew and capacitance limits at the pins. The earliest
  insertion of each model is that of the OCC's own flops on the raw clock,
  not of the balanced tree.

One figure of the same check is pessimistic: hold against ``scan_out[15]``
in shift at FF is 20.79 ps worse in the model than in the flat block at
10 fF (19.75 ps with the derates).

10. Estimates
=============

The register file (fakeregfile_64x64) has only a typical Liberty view. The
figures below rest on it and are estimates.

- The slack of every path to or from a register file, at every corner. The
  constraints widen the register files' delays by 10% each way.
- The power of the workload, 103.2 mW at TT in route-19's sign-off (power
  check passed, 4 of 4 items, func mode, 100% of 468,147 pins annotated
  from a run without cell delays), of which 54.4 mW is in the eight
  register files.
- The static IR drop of section 3.3, which takes that power.

The figures of the ports, the clock insertion and the skew do not rest on
the register file's view, since every port is registered at the pin by
flops and the clock pins of the register files are driven by the block's
own tree.
