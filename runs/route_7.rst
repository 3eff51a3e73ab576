=============================
Route-7: Run of the New RTL
=============================

1. Run
======

route-7 is one ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` in a
clean clone at commit 0bd9685, started from an empty build folder with the
lock beside the checkout. It is the first layout of the RTL with slots,
entries and tags separated (specification 15.5), at REQ_QUEUE_DEPTH 24 and
with the flow that keeps registers apart through generic synthesis. No
commit was pulled in and no stage was restarted or restamped during it.
Later commits changed the RTL (kept lines at a fabric reset), so route-7
decides the flow and the physical closure of the separated design, not the
present RTL.

The stage times below are wall-clock seconds, with other work sharing the
machine.

==================  =======  ==================  =======
Stage               Seconds  Stage               Seconds
==================  =======  ==================  =======
synth               204      route_global        1,342
floorplan           25       route_shift_hold    367
pdn                 132      route               4,708
scan                19       eco_extract         132
place               649      eco                 4,933
cts                 692      final               154
cts corner reports  729      gds                 38
==================  =======  ==================  =======

2. Implementation
=================

Synthesis gave 94,950 cells and 19,653 flops (6,424 core, 13,217 fabric,
ratio 0.486), and the floorplan an L of side 206.28 um at 52.9% starting
utilisation, a bounding box of 42,551 um2. Scan made five core and eleven
fabric chains of 1,198 to 1,276 flops.

Setup at placement, with ideal clocks, missed by 22.9 ps on core_clk, on a
path of 20 levels from probe_ctrl's wb_order_rd to the line FIFO's storage.
After the trees it was met with 28.8 ps. Global routing had no overflow
(32.5% of the resources used) and left 607 endpoints at -44.0 ps on the
global-route parasitics, which repair on the global routes brought to
+0.7 ps. Detailed routing converged to 0 violations. An STA of the
detailed-route database with its extracted parasitics (func, SS, OCV and
the locked uncertainty, run beside the flow) gave a worst setup slack of
+3.3 ps on core_clk, from slot_table's kept flags to the request FIFO, and
+2.6 ps on fab_clk, to fab_req_addr.

The ECO stage found the scan-enable and test-mode slew misses of route-6
again, changed 1,143 instances and routed every net again to 0 violations.
It repairs slew, load and hold but not setup, and after it the same
kept-line path missed by 19.1 ps. Its 22 levels run from the kept flags
through the lowest-slot pick and the 20-to-1 multiplexer of the slot's
line into the request FIFO's write data:

::

   u_core_side.u_slot_table.kept[2]$_SDFFE_PP0P_/QN   381.5
   _104992_/Y (AND5x1) ... _133789_/Y (OR2x4)          844.4
   place12374/Y (BUFx6f), place12371/Y (BUFx2)          979.5
   _134541_/Y ... _167242_/Y (AO21x1)                  1358.0
   u_request_fifo.storage[1][31]$_DFFE_PP_/D  required 1338.9, slack -19.1

Kept lines are pushed only after a fabric-reset drain, so the pick can be
registered a clock ahead without cost, as req_queue picks its free entry.
The ECO stage also needs a setup repair on the extracted parasitics before
its hold repair, since a full reroute moves slack by tens of picoseconds.

Insertion delay and skew from ``make flow-final-reports`` on the final
database are given below (latest and earliest sink, ps).

=======  ======  ====================  ====================
Mode     Corner  core                  fab
=======  ======  ====================  ====================
func     SS      316.3 / 280.2, 36.1   323.3 / 274.2, 49.0
func     TT      251.4 / 219.6, 31.8   252.8 / 209.7, 43.1
func     FF      217.4 / 186.7, 30.7   216.2 / 174.8, 41.5
capture  SS      330.1 / 294.0, 36.1   338.2 / 289.1, 49.0
capture  FF      226.7 / 196.0, 30.7   225.6 / 184.1, 41.5
shift    SS      271.7 / 235.5, 36.1   315.8 / 266.7, 49.0
=======  ======  ====================  ====================

3. Sign-off
===========

The lock check passed (2 of 2). By the time of this record these checks
had finished: lock, size, design, structure, grid, equiv, placement,
macros, coverage, bench (17 of 17), rtl (6 of 6 on the final database),
lvs, gatesim (24 of 24), crossings, power, electrical, parasitics,
corners, drc and ir passed, and antenna was N/A. The mutation check was
open on its pending row (19 of 30 with that commit's bench). slack failed
on the setup of section 2:

::

   FAIL  slack        61 of 63 items passed, 2480 s
     fail setup/func/SS: -0.019062 ns (at least 0), u_core_side.u_slot_table.kept[2]$_SDFFE_PP0P_/QN
          to u_request_fifo.storage[1][31]$_DFFE_PP_/D; 21 of 39836 endpoints miss, by 0.1724 ns in all
     fail setup/capture/SS: the same path

The timing group (clocks, sdc, constrained, exceptions), routing, goals
and record were still running, so route-7 has no verdict line here. With
slack failed and no pending row for it, the verdict cannot be better than
SIGNOFF FAIL.

4. Own Checks
=============

The run's own checks gave the results below. scan_shift and four_state
failed in the run because their benches still declared core_prb_id and
core_prs_id three bits wide, and both checks fail on any simulator warning.
With the width fixed (commit c1f9c2c) both passed on route-7's final
netlist, run after the run from the same database.

===============  ===================================================
Check            Result
===============  ===================================================
insertion_skew   pass, every domain, mode and corner within limits
floorplan_final  pass (the L, keep-outs, pin sides, chains, SLVT)
scan_shift       fail in the run; pass after c1f9c2c, 16 chains of
                 1,198 to 1,276 flops shifted through 1,404 cycles
four_state       fail in the run; pass after c1f9c2c, 11 of 11
                 control outputs known after reset
handoff_views    pass, the views built from the final database
handoff_check    still running at this record
occ_positions    not yet run at this record
occ_netlist      not yet run at this record
===============  ===================================================

5. Not Checked
==============

The ECO stage's setup repair and the registered kept-line pick were not
tried, so no database of this RTL meets setup yet. Route-7 is of commit
0bd9685, before the lines kept over a fabric reset were added to the RTL,
so none of its figures covers that logic.
