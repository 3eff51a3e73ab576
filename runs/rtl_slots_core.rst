==============================
Separated Slots: Core-Side RTL
==============================

1. Change
=========

The core side was rewritten for the separation of section 4.2 of the
specification and the twelve probe slots of section 10.1. The new module
``slot_table`` holds the 32 read-slot and 20 write-slot records, their free
lists and the forward copy list. ``core_port`` lost the skid buffer and
reserves a read slot and a write slot ahead of every capture.
``snoop_compare`` compares 32 read records, 20 write records and the request
pin register. ``probe_ctrl`` keeps twelve probe slots, names a forward by
its read-buffer slot and copies a delivered forward into a write slot. The
request FIFO (8 words) replaces the tag and release FIFOs, and
``async_fifo`` gives its writer the fill level.

The review of the change raised six findings. Three changed the core side
and the documents:

- T2: core_req_ready kept room in the request FIFO for only one undecided
  capture, so a ninth word could be written. It now keeps room for both,
  which is three places while it is high (specification 4.1 and 7). With
  the old rule put back in a copy of the RTL, the assertion of slot_table
  that no word is pushed into a full request FIFO failed at 221 ns in run
  workload and at 328 ns in run fab_reset. With the fix it held in every
  run.
- T4: forward copies every eight clocks closed core_wd for a quarter of its
  edges while modified probe lines were owed. No copy now starts while a
  modified probe line is owed (specification 5.4, interface 7.1).
- T1: the interface let the cluster apply a probe after a writeback that it
  only presented. A writeback is now the unit's only once transferred, and
  the cluster answers from one still waiting for core_req_ready
  (interface 5.1), which the bench's cluster model already did.

T6 (one more pick clock in the probe release) does not hold for this RTL,
because a slot whose toggle is seen is taken by the compare without the
pick clock, as specification 5.3 now says. T3 (sequence numbers reused while
snoop data is owed) and T5 (the read-buffer port shared by fills and copies)
are not core-side changes and stay open here.

The fabric-reset drain no longer waits for the data of a dropped writeback.
The cluster may hold that data until it has been probed, while the fabric
side answers inbound requests as misses for as long as the core side
drains. The slot is now kept until the data arrives, without the drain.

2. Lint
=======

``verilator --lint-only -Wall`` of design.json's files with tb/models and
tb/cells, top kamacite_biu, on the merge of the core and fabric sides, gave
seven warnings at REQ_QUEUE_DEPTH 32 and at 24. All are unused
signals or parameters of the top and the package (scan_in, the OCC control
outputs, core_peer_clear, fab_own_clear, PRS_MISS and CORE_RD_SHARED). The
core-side modules alone give none of their own.

3. Bench
========

``make bench THREADS=3`` on commit d9dec42 (both sides and bench commit
c8742f3 merged) gave the verdicts below. Every failure comes from a check
written for the RTL of commit 13c5044.

=============  =======  =====================================================
Run            Verdict  Cause
=============  =======  =====================================================
workload,      pass
order,
arbiter,
config
collide,       fail     core_wd_ready low for a forward copy more than nine
responses,              clocks after the forwarded fill, which interface 7.1
credits,                now allows
scan,
model_cases,
core_reset
writeback      fail     R4 holds 32 reads and then expects a writeback to be
                        accepted, but every request needs a read-slot
                        reservation
fab_reset      fail     the bench's probe id is three bits wide, so the
                        response for probe slot 8 names slot 0 and trips the
                        assertion of probe_ctrl
=============  =======  =====================================================

A copy of the bench kept outside the repository was changed in three places:
four-bit probe ids, any of 32 fabric tags at depth 24, and a core_wd_ready
check that allows two low clocks per forwarded fill delivered earlier, eight
clocks apart. With it ten of the twelve runs passed. writeback failed on R4
as above. fab_reset failed on three expectations that this RTL does not
meet: a line kept in a probe slot over a fabric reset is not written back
afterwards (the kept-line rule of the reset branch was not carried over), 24
writebacks waiting for their data are expected where twelve can wait (eight
in the request FIFO and four in the fabric side's places), and the first
inbound request after the reset is answered as a miss without a probe,
because the core side still drains when it arrives.

The workload run (the sustained workload of specification 10.3) of that
copy gave the figures below, in fabric clocks per line or request, against
the goal of 2.0. The run at depth 32 is the repository's; the figures of
``make bench`` are the same.

=====  ========  ========  ===========  ===========  ==============
Depth  Line in   Line out  Request out  Request in   Probe / result
=====  ========  ========  ===========  ===========  ==============
32     2.092     2.135     1.186        2.000        6 / 5
24     2.096     2.146     1.190        2.000        6 / 5
=====  ========  ========  ===========  ===========  ==============

The last column gives the largest probe latency in core clocks and the
largest result latency in fabric clocks, both within 7. Counters added to a
copy of the RTL for the window at depth 32 showed core_req_ready low in 732
of 3,061 core clocks: the request FIFO had no room in 594, no read slot was
free in 125 and no write slot in 29. On average 26.3 read slots and 14.7
write slots were in use (all 20 write slots at the peak), and 31 forwarded
fills were copied. The fabric side held the bus without a request to
present in 470 of 3,000 fabric clocks. The request FIFO backs up because the
fabric side does not present fast enough, and the read slots, at 26.3
against the 24.3 of specification 10.2, are the next limit.

``make bench-seeds`` on the same commit failed in seeds 1, 2, 5, 9, 11 and
16 of the workload run and in every seed of collide, each only on the
core_wd_ready check above. The bench copy passed all 32 runs. Over the
sixteen workload seeds it gave 2.037 to 2.092 fabric clocks per line in,
and collide gave 2.820 to 3.135. In every seed the largest probe latency
was 5.13 core clocks and the largest result latency 4.89 fabric clocks.

4. Not Run
==========

The reset runs with a slow clock (``make bench-resets``), synthesis and the
sign-off were not run on this RTL.
