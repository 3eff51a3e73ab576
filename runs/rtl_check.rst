=======================================
RTL Check of the Synthesised Netlist
=======================================

1. Runs
=======

route-5's rtl check left 397 of 15,527 registers unproved (105 differ, 14
undecided, 292 unmatched), and 14 RTL registers had no netlist partner
(``route_slvt.rst``). Commit 13c5044 removed those 14 duplicates from the
RTL. The runs below take the flow from synthesis to placement with three
threads and run the sign-off's rtl check alone on the result
(``signoff run signoff/kamacite_biu.toml --only rtl``), with the synthesised
netlist as ``1_synth.v`` and a placement database as ``8_final.odb``. The
check exports its netlist from that database, and the exported netlist
holds the scan flops that the scan stage swapped in.

The scan stage's own database cannot stand in for the final one, because
its scan_out ports stay unconnected until the chains are stitched at
placement. The check's export then fails:

::

   error run: yosys exited with 1: .../layout/final.v:378849: ERROR: syntax error, unexpected ';'
    assign scan_out[0] = ;

2. Findings
===========

2.1 Merged Retry Bit
--------------------

On 13c5044 with the flow before this record, the unmatched registers and
the missing partners are gone, and the 105 differing registers are those of
route-5. All of them lie in the fabric request path: the tag FIFO's read
pointers, the fetch stage, the candidate places, the request pins and the
arbiter.

::

   fail registers: 105 of 15527 registers' next states differ from the RTL: entry_rd_tag[0], ...

Synthesis had merged the retry bit of the request pick (``pick[4]``) into
``retry_valid``, because both registers load ``retry_next`` and clear to 0
on the same reset. The netlist had no flop named ``pick[4]``, and its request
logic reads ``retry_valid`` where the RTL reads ``pick[4]``. The memory
words of the tag FIFO, the retry store and the candidate places keep their
RTL names in the netlist, word and bit, so those names play no part.

Both designs were compared in Yosys next state by next state. Each flop of
the netlist was paired by name with the RTL register read as the check
reads it, every register became an input and its next state an output. The
register files were replaced by the same stand-in in both designs, and
minisat searched for inputs on which the next states of entry_rd_tag[0],
rd_gray[0], fetch_valid, new_head[0], retry_valid, presented_group[0],
fab_req_valid and fab_req_addr[7] differ. With ``pick[4]`` free it found
one:

::

   pick[4:0] = 10111   retry_valid = 0   new_head = 1   behind = 01000
   fab_req_valid next: RTL 1, netlist 0

Such a state is never reached from reset, because ``pick[4]`` and
``retry_valid`` load the same value on every clock and clear together. With
``pick[4]`` tied to ``retry_valid``, minisat proved all eight next states
equal, so for these the netlist matches the RTL on every reachable state
and the failures are an artefact of the merge. The flow now marks every register keep from memory mapping to the
end of generic synthesis (``flow/synth.tcl``), so no two registers are
merged. Constant and unread flops are still removed.

2.2 ECC Check Bits
------------------

The undecided points are eight bits of fab_dout_check and four odd_q bits
of the inbound decoders, the outputs of 64-bit XOR trees that synthesis
rebuilt. In the same Yosys comparison, minisat proved the next states of
all 32 fab_dout_check bits and of the odd_q and syndrome_q registers of
the four lanes equal to the RTL, in one run of 11.7 minutes. With the merge gone, the
check proved them as well.

3. Result
=========

The runs are compared below. route-5 is the full sign-off, and the others
ran the rtl check alone.

=============  ==========  =============  =======  =========  =========  =======
Run            RTL, flow   Database       Differ   Undecided  Unmatched  Time
=============  ==========  =============  =======  =========  =========  =======
route-5        a115f01     8_final.odb    105      14         292        2806 s
before fix     13c5044     5_place.odb    105      12         0          882 s
trial          13c5044     2_floorplan    0        0          0          272 s
after fix      trial       5_place.odb    0        0          0          282 s
=============  ==========  =============  =======  =========  =========  =======

The trial kept only ``pick[4]`` and ``retry_valid`` apart. After the fix,
the check reports:

::

   pass registers: 15539 of 15539 registers' next states proved equal to the RTL
   fail pending/registers: nothing fails under the pending row kamacite_biu:rtl:registers: remove the row

The netlist gains two flops, ``pick[4]`` and ``u_occ_fab.scan_en_slow``,
which had been merged with its twin in the core OCC (15,544 flops against
15,542). The synthesised area is 12,200.5 um2 against 12,221.4 um2. At
placement, setup is met with 33.8 ps on core_clk and 64.9 ps on fab_clk.

4. Not Checked
==============

No routed database was built with the new flow, so the check has not run
on a final layout, and equiv, gatesim and the other checks were not run.
The Yosys comparison covered the eight next states named in 2.1 and the
ECC registers of 2.2, not all 105. The rtl row of ``signoff/pending`` still
stands and fails the check until it is removed.

5. Present RTL
==============

Commit 7296c23 put the two lines into ``flow/synth.tcl``, and commit
0bd9685 set REQ_QUEUE_DEPTH to 24 and removed the rtl row of
``signoff/pending``. route-7's synthesis and placement of that commit
(94,950 cells, 19,653 flops) were copied to a folder of their own, and the
rtl check ran alone on them with the placement database as
``8_final.odb``. It passed in 282 s:

::

   pass outputs: 765 of 765 outputs proved equal to the RTL
   pass registers: 19648 of 19648 registers' next states proved equal to the RTL
   pass clocks: 19639 of 19639 registers' clocks and edges proved equal to the RTL
   pass resets: 19639 of 19639 registers' resets and sets proved equal to the RTL
   pass macros: 1152 of 1152 macro inputs proved equal to the RTL

The check of route-7's final database is part of its full sign-off.
