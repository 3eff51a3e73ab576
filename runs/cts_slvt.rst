==========================
Clock Path Cells in SLVT
==========================

1. Trial
========

route-3 missed the 350 ps insertion limit at SS by up to 33 ps in capture
mode (``route_signoff.rst``). Its latest core path spends about 250 ps in
cells: the clock port buffer, the two OCC muxes and six tree buffers, all
LVT. The kit's SLVT twins are about 17% faster at the same slew and load
(BUFx12f 29.5 against 24.6 ps, AO22x2 38.7 against 31.6 ps rising, at
20 ps input slew and 23 fF in the SS Liberty).

The trial rebuilt the trees on route-3's placement (``build/flow2``, flow of
commit a2b4c30) with a script outside the flow that stops after the tree
and reports the flops only, with placement parasitics in func mode at SS.
Both variants ran the same script, once with the LVT cells of the flow and
once with the clock port buffers, the four OCC muxes and the tree buffers
swapped to SLVT. The pulse gates stayed LVT, so capture mode was not
measured.

2. Result
=========

The latest and earliest flop arrivals are listed below.

=======  ===========================  ===========================
Cells    core latest / skew (ps)      fab latest / skew (ps)
=======  ===========================  ===========================
LVT      418.0 / 62.4                 367.0 / 44.0
SLVT     319.3 / 24.4                 305.6 / 39.6
=======  ===========================  ===========================

The tree builder gave both variants the same levels, and each stage is
faster. The latest path of the LVT tree, to core_active, is shown against
the same path in SLVT:

::

   stage                          LVT (ps)   SLVT (ps)
   core_clk_port_buffer/Y           31.6       27.3
   u_occ_core.u_bypass_mux/Y       121.0      102.2
   u_occ_core.u_shift_mux/Y        166.8      138.2
   clkbuf_0_core_gclk/Y            193.8      160.7
   clkbuf_leaf_11_core_gclk/Y      374.0      313.0
   core_active/CLK                 374.8      313.7

3. Change
=========

The flow reads the SLVT views from the floorplan on, keeps SLVT cells out
of every repair (dont_use), swaps the clock port buffers, OCC muxes and
pulse gates to SLVT in the scan stage and builds the trees of
BUFx12f_ASAP7_75t_SL. These are a few hundred cells, against the ceiling of
a quarter of the cells. The RTL keeps its LVT instances, so the swap is a
flow step and equivalence covers it.

4. Not Checked
==============

The trial figures rest on the wire estimate, not on extracted wires, and
leave out the register files' clock pins. Leakage of the SLVT clock cells
was not compared. The routed figures of the first run with this change are
in ``README.rst`` of this folder.
