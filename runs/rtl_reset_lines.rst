=============================================
Lines Kept over a Fabric Reset: Core-Side RTL
=============================================

1. Cause
========

Review S5 asks that a modified line which the cluster returns for a probe
sent before a fabric reset is never dropped, because it can be the only
current copy. Commit 5d9275c kept such a line only when its beat 0 arrived
during the core side's flush (``rtl_kept_lines.rst``), and specification
8.3 listed three cases that still lost a line. Each was worked through the
specification and the interface specification as below.

=====================  ==============================================  ===========
Case                   Who else holds the line                         Decision
=====================  ==============================================  ===========
Probe line in its      Nobody. The cluster gave it up with its         lost, fixed
probe slot, not read   response, and the result and snoop data are
by the fabric side     gone with the fabric side's state.
Forwarded fill,        Memory only when the fill came from memory.     lost, fixed
copied or on the copy  A fill for ownership may be the only current
list                   copy (interface 5.1). The cluster got it
                       shared or invalid, and no one writes a shared
                       copy back.
Probe line with no     Reachable. The interface puts no bound on       lost, fixed
write slot free        writeback data, so twelve owed writebacks and
                       twelve probe lines already exceed the twenty
                       write slots.
=====================  ==============================================  ===========

A line that the fabric side may already have sent must not be written back,
because the snooper may have modified and written it back in the meantime.
Each fix therefore keeps only lines that the core side can prove unsent.

2. Fix
======

The commits below carry the RTL with specification 7, 8.2, 8.3 and 15.5 and
interface 4.5 and 7.1.

=========  ==================================================================
Commit     Change
=========  ==================================================================
2039c61    Three core clocks into the flush, once every probe-slot toggle
           sent before the reset has arrived, a probe slot that still holds
           a complete modified line is pinned: the reserved write slot takes
           its record, and its line-ready word names the probe slot's rows,
           which ``fab_data_out`` reads for the writeback (a table of the
           rows of each write slot). The probe slot is freed with the write
           slot. ``credit_hold`` keeps the inbound credits back while a line
           is pinned. The toggles no longer flip from the clock in which the
           synchronised fabric reset rises.
15e1932    A writeback still owed its data frees its write slot at the
           flush. Its data, which comes in acceptance order, is dropped by
           a count without being written. The dropped and owed flags of the
           write slots are gone.
69c6f9e    The copy list survives the flush and is copied into kept write
           slots. Twenty write-slot toggles, flipped at each release, tell
           which copies already in write slots were never sent; those are
           kept. A copy of a fill with a double-bit error is not kept.
9bfebe2    A declaration moved ahead of its use, which the synthesis front
           end requires (Verilator accepted it).
=========  ==================================================================

The flops below were counted by clock net with Yosys (proc, memory map,
flatten, no optimisation across flops), on each commit.

=========  ===========  ==========  =====
Commit     Core flops   Fab flops   Ratio
=========  ===========  ==========  =====
9292a3c    6,424        13,226      0.486
2039c61    6,439        13,328      0.483
15e1932    6,405        13,328      0.481
69c6f9e    6,465        13,348      0.484
=========  ===========  ==========  =====

Commit 2039c61 adds 12 pinned flags, 2 flush-age bits and credit_hold on the
core side, and the 100-bit row table and a 2-flop synchroniser on the fabric
side. Commit 15e1932 removes 40 flags and adds a 6-bit count. Commit 69c6f9e
adds 20 recorded toggle values and a 40-flop synchroniser on the core side
and 20 toggles on the fabric side. The design also elaborates at
REQ_QUEUE_DEPTH 32 (6,465 core and 13,948 fab flops). Lint with
``-Wall`` gives the seven warnings of the top and the package at both depths.

3. Bench
========

The bench of the repository was run on each commit.

=====================  ========  ========  ========  ========  ========
Target                 9292a3c   2039c61   15e1932   69c6f9e   9bfebe2
=====================  ========  ========  ========  ========  ========
make bench             12 of 12  12 of 12  12 of 12  12 of 12  12 of 12
make bench-resets      15 of 16  15 of 16  15 of 16  15 of 16  15 of 16
make bench-seeds       32 of 32  not run   not run   not run   32 of 32
make bench-depth32     fail      not run   not run   not run   fail
=====================  ========  ========  ========  ========  ========

bench-depth32 fails on both for line figures above 2.0, at 2.001 and 2.044
fabric clocks per line in and out before and 2.005 and 2.051 after, with
largest latencies of 6 core and 5 fabric clocks in both.

On 9292a3c the miss is core_reset with core_clk slow at seed 1
(``core_reset_slow.rst``); from 2039c61 on that run passes and fab_reset with
core_clk slow at seed 2 fails:

::

   BENCH ERROR at 1999.288 ns: fabric reset: the first access was accepted at core step 1038, core_req_ready first rose at -1

A copy of the RTL with messages added, kept outside the repository, shows
the read that the run pushes ten fabric clocks into the reset accepted
26.7 ns after fab_rst_n fell, at the edge at which the core side first saw
the reset. The bench allows core_req_ready high for three fabric and nine
core clocks after the fall, 84 ns with the slow core clock, so the read was
accepted in the old session and completed with an error. The check assumes
that it is accepted after the reset. The first credits after power-up now
also wait for credit_hold, which shifts the inbound stream by a few clocks.
The workload figures at seed 7 moved from 2.001, 2.028, 1.140 and 2.000 to
2.008, 2.056, 1.149 and 2.000 fabric clocks per line in, line out, request
out and request in, with probe and result latencies unchanged at 6 and 5.
Over seeds 1 to 16 the line-in figure lies between 1.999 and 2.016 on
9292a3c and between 1.999 and 2.012 on 9bfebe2, and the line-out figure
between 2.028 and 2.065 and between 2.028 and 2.072.

The same copy counted each mechanism in the fab_reset runs of 69c6f9e,
listed below for the run at the default clocks and the eight slow-clock
runs.

=================================  ========  ==========
Event                              Default   Slow runs
=================================  ========  ==========
Probe lines kept at beat 0         3         6 to 11
Probe lines pinned                 0         0 or 1
Copy-list heads copied and kept    2         3 to 8
Copies in write slots kept         0         0 or 1
Copies released as sent            0         0 or 1
Heads dropped, fill failed         0         0 or 1
Owed writeback lines dropped       2         23 to 36
Lines dropped for want of a slot   0         0
=================================  ========  ==========

Four slow-clock runs pin a line. In fab_reset with core_clk slow at seed 3
a beat 0 came while the reserved write slot was being refilled, the line was
pinned, written back from row 22 (its line-ready word named that row), and
the bench counted it among the three kept lines that it checks. The first
credit came 14 ns after its probe slot was freed. In the other three runs
the core reset that reset_pair puts right after the fabric reset loses the
pinned line again, as the specification requires. With the cluster's held
answers released 0 to 12 fabric clocks before fab_rst_n fell, in that copy
only, 0 to 3 lines were pinned per run and written back from probe-slot rows
(rows 23, 29 and 30 in one run), the fabric model found every written-back
value current, and the first credit came 6.4 ns after the last pinned slot
was freed and 32 ns after the drain ended. Those runs fail the bench's own
check that the held lines come after the reset, which the early release
defeats.

4. Not Run
==========

No directed case of the bench aims at a pinned line, a kept forward or a
write slot shortage, so the bench does not yet check that these lines are
written back, nor that credits wait for pinned lines. Synthesis with
timing was not run: the row table adds a 20-to-1 multiplexer of 5 bits
before ``wb_raddr`` in ``fab_data_out``, and the slot records gain a third
source for their line address, outside the compare clock. The sign-off,
the mutants, the four-state check and the protocol models were not run on
these commits.
