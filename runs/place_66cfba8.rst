=====================
Placement Run 66cfba8
=====================

1. Run
======

``make place flow-check flow-image THREADS=8`` on commit 66cfba8, from an
empty stage folder, took 8 minutes 46 seconds. It is the run behind the
placement figures of the README and the picture ``placed.png``.

The design figures of the run are listed below.

==============================  ========================================
Figure                          Value
==============================  ========================================
Cells after synthesis           75,241 (71,366 LVT, 3,867 RVT, no SLVT)
Flops                           15,591 (core 5,159, fabric 10,421)
Side of the L                   186.84 um
Utilisation of the L            52.8% at the start of placement
Scan chains                     5 core, 11 fabric, 943 to 1,023 flops
Floorplan and scan check        119 of 119 items passed
==============================  ========================================

2. Timing
=========

The worst slacks per mode and clock are listed below.

=======  =========  ==========  =========
Mode     Clock      Setup (ps)  Hold (ps)
=======  =========  ==========  =========
func     core_clk   +108.2      -8.6
func     fab_clk    +26.5       -8.7
capture  core_clk   +108.2      -8.6
capture  fab_clk    +26.5       -8.7
shift    core_clk   +67.1       +44.2
shift    fab_clk    +33.4       +43.0
shift    scan_clk   +300.4      -8.7
=======  =========  ==========  =========

The thinnest path runs from the fabric side's crossing clear through the
fence and the snoop push into the enables of the snoop FIFO words:

::

  Startpoint: fab_clear$_DFF_P_ (fab_clk)
  Endpoint:   u_snoop_fifo.storage[24][59]$_DFFE_PP_ (fab_clk)
     24   29.7  108.2  133.5  961.3 ^ place8033/Y (BUFx5_ASAP7_75t_R)
     19   26.2  147.3  117.5 1078.8 ^ place8032/Y (BUFx3_ASAP7_75t_R)
                            1164.8   data arrival time
                              26.5   slack (MET)

Three placements of nearly the same RTL gave between +26.5 and +81.0 ps on
this path, so it is the first candidate for a register in the RTL if the
tree or routing takes the margin.

3. Not Checked
==============

No clock tree was built, so hold, insertion, skew and the port budgets after
the tree were not judged.

``make flow-ir`` on the same placement (rerun at commit c7c8858, whose RTL
and flow are those of 66cfba8) gave a worst static drop of 3.14 mV (0.50%)
on VDD and 3.08 mV (0.49%) on VSS, at 19 mW with 10% input activity and
2 mW per macro, fed from the M7 supply pins. It is the flow's own
vectorless estimate, not the sign-off check, which uses the workload's
activity.
