=======================================
Placement Run: Snoop Path and Crossings
=======================================

1. Runs
=======

The first placements of the full-size design were made from the working
tree during the first synthesis of all units, before the core-side head
register existed. They ran the flow's stages from synthesis to detailed
placement at the slow corner, with ideal clocks, placement parasitics, 5%
OCV and the locked uncertainty, in func mode.

The figures of the runs are listed below. The first run's tree lay between
commits 9b4718e and c173675, the second between 6f82e8a and 6174acb.

=======================  ==================  ==================
Figure                   First run           After the fixes
=======================  ==================  ==================
Cells after synthesis    74,623              not recorded
core_clk setup WNS       -607.2 ps           +92.7 ps
core_clk setup TNS       -341.0 ns           0
fab_clk setup WNS        -336.2 ps           +61.2 ps
Failing setup endpoints  2,181               0
Worst crossing bound     -336.2 ps           +112.9 ps
=======================  ==================  ==================

2. Diagnosis
============

The worst core path ran from the snoop FIFO's read Gray pointer through a
48-way buffer tree into the FIFO read multiplexer, then through the
one-cycle compare into the entry updates:

::

  Startpoint: u_snoop_fifo.rd_gray[2]$_SDFF_PP0_ (core_clk)
  Endpoint:   u_core_side.u_req_queue.forward_probe[7][1]$_DFFE_PP_ (core_clk)
     30   29.9  101.3   91.4  390.0 ^ place13472/Y (BUFx5_ASAP7_75t_R)
     20   17.3   92.8   95.4  485.5 ^ place13471/Y (BUFx3_ASAP7_75t_R)
  ...
                            1653.7   data arrival time
                            -596.3   slack (VIOLATED)

The same pointer fed its synchroniser, so the Gray crossing missed its
300 ps bound by 336 ps. On the fabric side a 64-bit saturating counter of the
configuration registers was mapped as a ripple of twenty OR5 gates
(-236 ps), and scan_en, held by case analysis in func mode, was left as one
net of 14,281 loads with a 9 ns slew.

3. Fixes
========

- The snoop FIFO's head word is registered before the compare, and the entry
  updates land one clock after it (specification, section 5.2). The probe
  bound becomes 6.4 core clocks against the limit of 7.
- Each crossing Gray pointer leaves from its own register copy, which drives
  only the synchroniser.
- Synthesis maps carries to a Kogge-Stone tree.
- Placement buffers scan_en with the case analysis lifted.

4. Not Checked
==============

No clock tree was built, so hold (-8.6 ps at the uncertainty) and the port
budgets after the tree were not judged.
