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

Every figure below comes from route-5, the last full run (RTL of commit
158fcfa, flow of commit a115f01), as recorded in ``runs/route_slvt.rst``,
``runs/signoff.csv`` and the README. Route-5 is not signed off (README,
section Status), and its figures will be replaced by those of the next full
run. The main figures are listed below.

==============================  ============================================
Item                            Value
==============================  ============================================
Outline                         L, bounding box 186.30 x 186.30 um, notch
                                93.15 x 93.15 um at the north-east
Area of the L                   26,031 um2 (bounding box 34,708 um2)
Signal pins                     1,519, on M4 and M5
Supply pins                     17 VDD and 17 VSS straps on M7
Layers used                     M1 to M7. M8 and M9 are free for the top.
Clocks                          core_clk 1.111 ns, fab_clk 1.250 ns,
                                scan_clk 10.0 ns
Power, workload at TT           92.7 mW (estimate, section 10)
Static IR drop                  1.21% on VDD and on VSS (estimate)
==============================  ============================================

2. Outline and Pins
===================

2.1 Outline
-----------

The die is drawn as the L polygon itself, so the notch is outside the
block and needs no blockage at the top. Its vertices are listed below,
counter-clockwise from the origin, in um.

=======  ========  ========
Vertex   x         y
=======  ========  ========
1        0.00      0.00
2        186.30    0.00
3        186.30    93.15
4        93.15     93.15
5        93.15     186.30
6        0.00      186.30
=======  ========  ========

The core area is inset by 1.08 um on every edge. The abstract must block M1
to M7 over the L only, leaving the notch free, and must hold nothing on M8 or
M9. The abstract that ``flow/handoff.tcl`` writes today does not meet this.
Written from route-5's database with ``write_abstract_lef
-bloat_occupied_layers``, it blocks every layer from the wells to M9 and Pad
over the whole 186.30 um square, notch included, so it must not be used as
it stands.

2.2 Signal Pins
---------------

Pins are placed by interface, as section 11.2 of the specification plans.
Each is 0.024 um wide and 0.24 um deep. The edges are listed below, with the
span that the pins of each edge occupy.

===============  =====  ==============================  =====  ==================
Edge             Layer  Ports                           Pins   Span (um)
===============  =====  ==============================  =====  ==================
West (x = 0)     M4     core_req, core_prb, core_prs,   652    y 2.2 to 184.1
                        core_rd, core_wd
Notch west       M4     fab_din, fab_dout               591    y 95.3 to 184.1
(x = 93.15)
Notch south      M5     fab_arb, fab_req, fab_snp,      237    x 95.4 to 184.0
(y = 93.15)             fab_snr, fab_rsp_in,
                        fab_rsp_out
South (y = 0)    M5     clocks, resets, test_mode,      39     x 3.4 to 127.4
                        scan_en, scan_in, scan_out
===============  =====  ==============================  =====  ==================

The 256-bit data ports are sliced by ECC lane. On the west edge lane 0 sits
lowest (y 6.7 to 42.2) and lane 3 highest (y 114.0 to 149.4). On the notch's
west edge lane 0 spans y 97.5 to 119.1 and lane 3 y 162.6 to 184.1. The
clock and reset pins of the south edge are listed below, since the top's
trees and reset nets land on them.

==========  ========
Pin         x (um)
==========  ========
core_rst_n  3.37
core_clk    27.47
scan_clk    49.64
test_mode   53.72
scan_en     57.80
fab_clk     103.16
fab_rst_n   127.36
==========  ========

3. Power
========

3.1 Supply Pins
---------------

The block's grid runs from M1 and M2 rails through M5 and M6 straps to M7
straps, which are its supply pins. The M7 straps are vertical, 0.544 um
wide, and come in VSS and VDD pairs 0.160 um apart, one pair every
10.80 um. The pairs are listed below.

========  =======  =====================  ==================  ===============
Arm       Pairs    VSS left edge, x (um)  VDD left edge       Length, y (um)
========  =======  =====================  ==================  ===============
West      9        1.808 + 10.8 k,        0.704 um east of    1.07 to 185.3
                   k = 0 to 8             its VSS
South     8        1.808 + 10.8 k,        0.704 um east of    1.07 to 93.08
                   k = 9 to 16            its VSS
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
the bumps to the M7 straps. Route-5's 1.21% keeps 0.29% of the block's
share in reserve for the estimated power of its register files. The figures
are listed below, at TT (0.70 V) on the bench workload.

======  ===========  ===================  =========================  ===========
Rail    Block share  Block, route-5       Worst point                Top share
======  ===========  ===================  =========================  ===========
VDD     1.5%         1.21% (8.46 mV)      u_read_buffer.u_lane0      1.5%
                                          macro, (48.7, 48.5) um
VSS     1.5%         1.21% (8.49 mV)      macro_clkbuf_5,            1.5%
                                          (37.9, 119.3) um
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
final database of route-5 (``make flow-final-reports``). Each figure is a
late arrival with the 5% derate of the constraints, in ps. The shift rows
count from scan_clk.

=======  ======  ==============  =============  ==============  =============
Mode     Corner  core, earliest  core, latest   fab, earliest   fab, latest
=======  ======  ==============  =============  ==============  =============
func     SS      268.2           296.6          248.2           289.1
func     TT      208.4           234.4          186.8           223.6
func     FF      177.6           203.8          153.9           189.8
capture  SS      282.4           310.9          263.4           304.3
capture  TT      219.1           245.2          198.3           235.0
capture  FF      186.6           212.8          163.4           199.3
shift    SS      211.1           239.6          218.8           259.7
shift    TT      166.2           192.3          168.3           205.1
shift    FF      143.5           169.7          141.4           177.4
=======  ======  ==============  =============  ==============  =============

Capture takes 14 to 15 ps more than func at SS, since the gated clock passes
the OCC's clock gate where the functional clock bypasses it. The port budgets of
section 5 count from the mean of these arrivals at the port registers.

5. Port Budgets
===============

Each budget is the share of the period left outside the block, counted from
the mean arrival of the clock at the block's registers. The inputs are
assumed driven by a BUFx4f_ASAP7_75t_R and the outputs loaded with 10 fF.
The budgets by interface and mode are listed below, from ``constraints/``.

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
During a fabric reset the core side completes every outstanding read with
an error. core_req_ready stays low while either domain is in reset and until
the drain is done. The handshake is safe only while the synchronisers'
round trip is shorter than the shortest reset. With a peer clock as slow as
10 ns, a reset that starts just as the other domain leaves its own can lose
crossing data (README, section Status).

7. Snoop Window
===============

The fabric's snoop window rests on the two fixed latencies below, measured
from the edge at which the input pin register captures the transfer to the
edge at which the output pin register presents the answer. Their derivation
is in the specification, section 10.1.

=========================  =============  ================================
Bound                      Limit          Route-5 bench workload
=========================  =============  ================================
Fabric pin to core probe   7 core clocks  6
Probe response to fabric   7 fab clocks   6
snoop result
=========================  =============  ================================

The bounds hold only while the cluster keeps its obligations. The
interface specification states them in section 5, in its subsection on the
cluster's obligations, which also gives the rule for which probes are timed.
The cluster takes each probe and answers it within the times given there.
In route-5's bench one seed of sixteen measured 10 core clocks for the probe
bound while all eight probe slots were busy.

8. Throughput
=============

The unit is to sustain one request and one 64-byte line per two fabric
clocks in each direction, 25.6 GB/s. The fabric latency and the workload
over which this holds are defined in the specification, section 10.2. The
bench fabric answers a read with its first beat 24 fabric clocks after the
request. In route-5 the throughput was not met: the bench workload measured
2.924 fabric clocks per line in, 3.421 per line out, 2.013 per request out
and 2.000 per request in, against 2.0 for each.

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

Route-5 was not built with ``make handoff``, so none of these views has
been checked here. The flow extracts one SPEF with the kit's rules, so the
SPEF of every corner holds the same parasitics. The register file has a
typical Liberty view only, which every corner reads. The top's own flat
timing with the gate netlist and the SPEF is the reference, since a Liberty
model leaves out the paths inside the block.

10. Estimates
=============

The register file (fakeregfile_64x64) has only a typical Liberty view. The
figures below rest on it and are estimates.

- The slack of every path to or from a register file, at every corner. The
  constraints widen the register files' delays by 10% each way.
- The power of the workload, 92.7 mW at TT, of which 54.1 mW is in the eight
  register files.
- The static IR drop of section 3.3, which takes that power.

The figures of the ports, the clock insertion and the skew do not rest on
the register file's view, since every port is registered at the pin by
flops and the clock pins of the register files are driven by the block's
own tree.
