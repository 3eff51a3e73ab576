===================================
Kamacite-BIU Scan and At-Speed Test
===================================

1. Design for Test
==================

Every flop of the unit outside the OCCs and the reset synchronisers is a
scan flop on one of sixteen chains, and each chain lies inside one clock
domain. Shift runs both domains on scan_clk at 100 MHz. At-speed capture
runs each domain on its own PLL clock, gated by its on-chip clock controller
(OCC) to the one or two pulses that the load put into the OCC's control
bits. Each OCC (``u_occ_core`` on core_clk, ``u_occ_fab`` on fab_clk) is
described in the specification, section 2.3.

The pins used in test are listed below.

==============  ===  =====  ================================================
Pin             Dir  Width  Use in test
==============  ===  =====  ================================================
test_mode       in   1      High for the whole test
scan_en         in   1      High to shift, low to capture
scan_clk        in   1      Shift clock, 10 ns, and the OCCs' slow clock
scan_in         in   16     Chain inputs, one per chain
scan_out        out  16     Chain outputs, one per chain
core_clk        in   1      Cluster PLL, 1.111 ns, running for the whole test
fab_clk         in   1      Fabric PLL, 1.25 ns, running for the whole test
core_rst_n      in   1      High (inactive) for the whole test
fab_rst_n       in   1      High (inactive) for the whole test
==============  ===  =====  ================================================

The functional inputs are don't-care in shift and are held at any fixed
value during capture.

2. Scan Chains
==============

The chains of route-19 (RTL of commit 9d62f68, flow of commit 274232c)
are listed below: 16 chains, 5 core and 11 fabric, of 1,289 to 1,353 flops
(``scan_chains_summary.txt`` of its flow reports). Each length counts the
OCC control bits at the head of chains 0 and 15. The own check scan_shift
(``make scan-sim`` on route-19's final netlist) traced and shifted every
chain and passed: each repeats its scan_in on its scan_out without
inversion, exactly its length of cycles later, in 1,481 shift cycles, with
21,323 stages on the chains, no scan flop off them and a spread of 4.7%
(limit 10%). The own check floorplan_final also passed on the chains: each
in one domain, starting at its scan_in or its OCC's control bits, 21,319
scan flops each on exactly one chain, and none of the 8 reset synchroniser
flops on a chain, as the specification, section 12.1, requires.

=======  ======  ======  =======  ======  ======
Chain    Domain  Length  Chain    Domain  Length
=======  ======  ======  =======  ======  ======
0        core    1289    8        fab     1352
1        core    1289    9        fab     1353
2        core    1289    10       fab     1352
3        core    1289    11       fab     1353
4        core    1290    12       fab     1352
5        fab     1352    13       fab     1353
6        fab     1352    14       fab     1352
7        fab     1353    15       fab     1353
=======  ======  ======  =======  ======  ======

A load shifts all chains together for as many cycles as the longest chain
has stages (1353 in route-19). The first bits of a shorter chain leave it
before the load ends.

3. OCC Control Bits
===================

3.1 Position
------------

Each OCC holds a pulse count of two bits, ctl[1:0], in two plain flops that
shift from scan_in while scan_en is high and hold while it is low. They are
the first two stages of chain 0 (core) and chain 15 (fabric). Position 1 is
the stage next to scan_in, so its bit is shifted in last.

The positions in the final netlist of route-19 (RTL of commit 9d62f68,
flow of commit 274232c) are given below as ``checks/occ_positions.py``
printed them in route-19's own check occ_positions (``make occ-positions``
on its final database, passed in 12 s, ``build/checks/occ_positions.txt``).
The script traced them from scan_in through the port buffer and the gates
in front of each stage, with test_mode and scan_en high, and derived the
encoding of section 3.2 from the netlist.

::

   netlist build/checks/netlist.v

   occ          chain length position from scan_out  cell                   instance
   u_occ_core       0   1289        1          1289  DFFHQNx1_ASAP7_75t_L   u_occ_core.ctl[0]$_DFFE_PP_
   u_occ_core       0   1289        2          1288  DFFHQNx1_ASAP7_75t_L   occ_core_ctl_so$_DFFE_PP_
   u_occ_fab       15   1353        1          1353  DFFHQNx1_ASAP7_75t_L   u_occ_fab.ctl[0]$_DFFE_PP_
   u_occ_fab       15   1353        2          1352  DFFHQNx1_ASAP7_75t_L   occ_fab_ctl_so$_DFFE_PP_

   occ          count  scan_in, last but one  scan_in, last  stored, nearest  stored, farther  pulses  first
   u_occ_core       0                      0              0                0                0       0      -
   u_occ_core       1                      0              1                1                0       1      4
   u_occ_core       2                      1              0                0                1       2      4
   u_occ_core       3                      1              1                1                1       3      4
   u_occ_fab        0                      0              0                0                0       0      -
   u_occ_fab        1                      0              1                1                0       1      4
   u_occ_fab        2                      1              0                0                1       2      4
   u_occ_fab        3                      1              1                1                1       3      4

   first: PLL rising edge of the first pulse, counted from the first edge at which the
   synchroniser's first stage can see scan_en low, in a zero-delay evaluation
   OCC POSITIONS PASS: 2 OCCs, 2 control bits each

Position 1 holds ctl[0] and position 2 holds ctl[1], the register that
synthesis named after the OCC's ctl_so output. Both stages store their
scan_in value without inversion.

3.2 Pulse-Count Encoding
------------------------

The count is ctl[1:0] in binary, so ctl[1] is shifted in the last cycle but
one of the load and ctl[0] in the last cycle. The values for each count are
listed below, as route-19's occ_positions output of section 3.1 gives them.
They are the same for both OCCs.

=====  ==============================  ====================  ==============
Count  scan_in, last cycle but one     scan_in, last cycle   Capture pulses
       (ctl[1])                        (ctl[0])
=====  ==============================  ====================  ==============
0      0                               0                     none
1      0                               1                     1
2      1                               0                     2
3      1                               1                     3
=====  ==============================  ====================  ==============

Counts 0, 1 and 2 are the ones the test program uses. Count 3 gives three
pulses, since the counter is two bits wide, and is outside the
requirement. ``checks/occ_positions.py`` derives the table from the
netlist: it steps the pulse counter's gates cycle by cycle after the fall of
scan_en for each of the four loads and counts the cycles in which the clock
gate is enabled. A flop steps with the PLL clock when its clock pin and the
gate's reach the same net through buffers alone, since the layout repeats
the clock on its way from the port to the gate. With an inverter in place of
that repeater the script fails.

4. Capture Sequence
===================

4.1 Tester Cycle
----------------

The tester cycle is 10 ns. In a shift cycle scan_clk is high from 0 to
5 ns. scan_in changes at 5 ns, as scan_clk falls, and scan_out is strobed
after 5 ns and before the next rise of scan_clk. These are the times that
the shift constraints check (input and output delays of 5 ns against
scan_clk, counted from its mean arrival at the registers, which lies
within 0.22 to 0.30 ns after the pin at SS in route-19, the spread of its
shift insertion at SS). scan_en changes only at the start of a
cycle in which scan_clk stays low, so the OCC's shift mux never switches
while scan_clk is high.

4.2 Sequence
------------

The sequence of one at-speed test is given below. N is the number of
cycles of the load (1353 in route-19). Times are counted from the rise of
scan_clk in cycle N+2, the launch edge, which registers the fall of scan_en
in both OCCs.

======  ==========  ============  =========  ============  ============  =========  ==========================
Step    Cycle       Time (ns)     test_mode  scan_en       scan_clk      scan_in    Events
======  ==========  ============  =========  ============  ============  =========  ==========================
Load    1 to N      before -10    1          1             pulse         data       The chains shift. Cycles
                                                                                    N-1 and N carry ctl[1] and
                                                                                    ctl[0] on chains 0 and 15.
Stop    N+1         -10           1          falls at -10  low           any        10 ns of set-up to the
                                                                                    launch edge
Launch  N+2         0             1          0             pulse 0 to 5  any        Each OCC registers the fall
                                                                                    of scan_en. The pulse does
                                                                                    not reach the domains.
Pulses  N+2         3.5 to 5.3    1          0             low           any        Each domain gets its count
                                                                                    of full-rate pulses on
                                                                                    consecutive PLL cycles
Wait    N+3         10            1          0             low           any        Nothing
Resume  N+4         20            1          rises at 20   low           any        The shift mux returns to
                                                                                    scan_clk
Unload  N+5 on      30 on         1          1             pulse         next load  The capture is shifted out
                                                                                    while the next load is
                                                                                    shifted in
======  ==========  ============  =========  ============  ============  =========  ==========================

Both PLL clocks run at their at-speed frequency throughout, including the
shift, since the OCC's synchroniser and pulse counter run on them. Their
phase to scan_clk is free. A counter powers up unknown and is cleared only
while scan_en is high and its PLL runs, so the first load clears it.

4.3 Timing of the Pulses
------------------------

The waits of the sequence are derived from the timing below, measured at
the OCC output and at the end of its tree in the netlist simulation of
section 5.2 on route-19's final database, over both corners and eight phases
of the fabric PLL.

========================================  ===============  ===============
Item                                      core_clk         fab_clk
========================================  ===============  ===============
scan_en set-up to the launch edge         10 ns (5 ns      10 ns (5 ns
                                          minimum)         minimum)
First pulse after the launch edge         3.11 to 4.28     3.14 to 4.22
                                          PLL cycles       PLL cycles
First pulse after the launch edge (ns)    3.46 to 4.76     3.93 to 5.27
Launch edge to scan_en rising             18 PLL cycles    16 PLL cycles
                                          (20 ns)          (20 ns)
Last pulse to scan_en rising              11.2 PLL cycles  9.4 PLL cycles
                                          or more          or more
========================================  ===============  ===============

The 5 ns minimum set-up is the input delay that the shift constraints time
scan_en to. The first pulse comes on the fourth PLL edge, counting as the
first the edge at which the synchroniser's first stage can see scan_en low.
Two edges pass the synchroniser, the third loads the count and the fourth
is the first pulse. The spread of about one PLL cycle is the phase of the
PLL to the launch edge. Pulses then end by 6.8 PLL cycles (core) and 6.6
PLL cycles (fabric) after the launch edge, so
scan_en could rise after 9 PLL cycles of the slower domain while keeping
the two quiet cycles that the specification requires. The sequence waits
16 fabric cycles, two tester cycles, as section 12.3 of the specification
states.

5. Verification
===============

5.1 RTL
-------

``make occ-test`` runs ``tb/occ_tb.sv`` on ``rtl/occ.sv`` with the kit's
cell models, in Icarus Verilog without delays. It loads every pair of
counts 0, 1 and 2 through ctl_si and captures each at three alignments of
scan_en to the PLL clocks. On the RTL of release 1.2 (commit 9d62f68), run
at commit 678ad15, it reported 27 capture runs, 1,121 checks and no errors.

5.2 Final Netlist
-----------------

``make occ-test-netlist`` simulates both OCCs as built in the final netlist,
with the delays of the routed database at SS and at FF. It runs in the
steps below.

1. ``checks/occ_sdf.tcl`` reads the final database with the Liberty of one
   corner and the extracted SPEF, and OpenSTA writes the delays of the
   whole block as SDF. The ports are driven by BUFx4f_ASAP7_75t_R and
   outputs load 10 fF, as in the constraints, with no derate.
2. ``checks/occ_netlist.py`` cuts both OCCs out of the final netlist: every
   cell of the two OCCs and the whole fan-in of their pins back to the
   ports, which takes in the clock port buffers, the test-mode and
   scan-enable buffers and the clock tree branch that reaches each control
   bit. In route-19 the cut holds 123 cells of 20 kinds (121 of them
   annotated from the SDF, with 188 interconnects), which keep their
   kinds, drives and threshold voltages.
3. The same script keeps the SDF entries of those cells and nets. It takes
   the late delays at SS and the early delays at FF.
4. The kit's Verilog cell models are read in place, with their path delays
   kept and their timing checks left out, and ``tb/occ_netlist_tb.sv`` runs
   in Icarus Verilog with the SDF annotated.

The bench drives the tester cycle and sequence of section 4, shifting only
the two control bits of each OCC. It loads each of the 16 pairs of counts
0 to 3, at eight phases of the fabric PLL, 128 captures in all, and watches
four nets: each OCC's output (core_gclk and fab_gclk) and the clock pin of
its control bit at position 1, at the end of its tree. Its checks are listed
below.

===================  ======================================================
Check                Condition
===================  ======================================================
Pulse count          Exactly the loaded count of pulses at each net while
                     scan_en is low, none from the launch pulse, and two
                     per load of two shift cycles
Full width           Each capture pulse is high for half a PLL period,
                     within 30 ps
No glitch            No high or low phase at any net, in shift, capture or
                     functional mode or at the changes of scan_en between
                     them, is more than 30 ps shorter than half a period
                     of the clock in use
Quiet end            The last capture pulse ends at least two PLL cycles
                     before scan_en rises
Control bits         After the load the farther bit holds the loaded
                     value, and it does not change while scan_en is low
Functional mode      With test_mode low each net follows its PLL clock
                     whatever scan_en and scan_clk do
Annotation           The functional insertion from each PLL pin to each
                     net is at least 50 ps
===================  ======================================================

The 30 ps allow for rise and fall delays that differ along the clock path,
which in route-19 widened the capture pulse at the end of the trees at SS
by 20.5 ps (core, 0.576 ns against 0.5555 ns) and 25.0 ps (fabric, 0.650 ns
against 0.625 ns).
A missing or partial pulse, or a pulse cut by a mux, falls far outside it.

Route-19's own check occ_netlist (``make occ-test-netlist`` on its final
database, ``build/checks/occ_netlist.txt``) passed in 129 s: 128 capture
runs and 6,825 checks with none failed at SS, 128 capture runs and 6,823
checks with none failed at FF, and all four faults below found. Its results
for the nets at the end of each tree are listed below.

==============================  ===========  ===========  ===========  ===========
Item (route-19)                 SS core      SS fab       FF core      FF fab
==============================  ===========  ===========  ===========  ===========
Captures, failed checks         128, 0       128, 0       128, 0       128, 0
Capture pulse high (ns)         0.576        0.650        0.566        0.636
Capture low phase, least (ns)   0.536        0.600        0.546        0.614
First pulse (PLL cycles)        3.31 to      3.32 to      3.19 to      3.23 to
                                4.28         4.22         4.18         4.13
Last pulse to scan_en rising    11.24        9.39         11.33        9.49
(PLL cycles)
Functional insertion (ns)       0.242        0.282        0.157        0.179
==============================  ===========  ===========  ===========  ===========

At the OCC outputs the capture pulses were 0.571 ns (core) and 0.641 ns
(fabric) wide at SS and 0.562 ns and 0.632 ns at FF, with functional
insertions of 0.102 ns and 0.101 ns at SS and 0.066 ns and 0.064 ns at FF.
The insertions at the end of the trees at SS (0.242 and 0.282 ns) lie
inside the spread of the sinks in route-19's final reports in func mode at
SS (core 238.2 to 299.7 ps, fabric 282.2 to 321.3 ps), which carry the 5%
derate of the constraints while the SDF carries none. They also lie inside
the spread with the derate taken out of those reports (divided by 1.05:
about 226.9 to 285.4 ps and 268.8 to 306.0 ps), so the annotation carries
the routed delays.

The target also shows that its checks fail on faulty input. Each fault
below was found on route-19's database.

=============  ===================================================  ======================================
Fault          Change                                               Found as (route-19)
=============  ===================================================  ======================================
control_order  The core OCC's two control bits swap their inputs    Position check: the two control bits
                                                                    not adjacent on one chain
                                                                    (``occ_core_ctl_so`` at chain 0
                                                                    position 1)
free_running   The core bypass mux takes the raw PLL clock in       27 capture pulses where 0 were loaded
               place of the gated one
early_scan_en  The tester lowers scan_en while scan_clk is high     A high phase of 2.880 ns at fab_gclk
swapped_code   The core count is shifted in with its two bits in    2 capture pulses where 1 was loaded
               the wrong order
=============  ===================================================  ======================================

6. Not Checked
==============

The items below were not checked by the simulations of section 5.

- Metastability. The cell models have no timing checks, so a scan_en edge
  inside the set-up window of a synchroniser's first stage resolves at once
  in simulation. In silicon the first pulse may then move by one PLL cycle,
  which the spread of section 4.3 and the 20 ns wait cover.
- Narrow glitches. Icarus applies path delays as inertial delays, so a pulse
  narrower than the delay of the cell it enters is removed before the
  watched nets. A runt inside an OCC shorter than the delay of the shift mux
  (22 to 40 ps at SS from either clock input, rise and fall, in route-19's
  SDF) would not be seen.
- Conditional delays. Icarus reads no conditional SDF entries, so each arc
  takes its unconditional delay, which OpenSTA writes as the worst over the
  conditions.
- Corner parasitics. The flow extracts one SPEF with the kit's rules, so SS
  and FF differ in their cell delays only. Crosstalk, supply drop and
  on-chip variation are not in the SDF.
- Other sinks. Only the tree branch to each OCC's first control bit is
  simulated. The other sinks of each tree get the same pulses with their
  own insertion, within the skew of route-19's final reports at SS (61.5 ps
  core, 39.2 ps fabric).
- The whole load. The bench shifts the two control bits only. The chains
  are shifted end to end by ``make scan-sim`` without delays, and the shift
  timing is checked by the sign-off in shift mode.
- The test_mode changes, a PLL that stops or drifts from its period, and
  clock jitter.

In route-19's final netlist each OCC keeps its own register of scan_en on
scan_clk (``u_occ_core.scan_en_slow`` and ``u_occ_fab.scan_en_slow``), and
each feeds the synchroniser of its own OCC. The simulation covers the unit
as built in this way.
