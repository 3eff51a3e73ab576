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

``make bench THREADS=3`` on commit 5db0672 (both sides and bench branch
commit 3c31e5b merged) gave the verdicts below. Every failure comes from a
check written for the RTL of commit 13c5044.

===========  =======  =====================================================
Run          Verdict  Cause
===========  =======  =====================================================
order        pass
workload,    fail     core_wd_ready low for a forward copy more than nine
collide,              clocks after the forwarded fill, which interface 7.1
responses,            now allows
arbiter,
config,
credits,
scan,
model_cases,
core_reset
writeback    fail     R4 holds 32 reads and then expects a writeback to be
                      accepted, but every request needs a read-slot
                      reservation
fab_reset    fail     the bench's probe id is three bits wide, so the
                      response for probe slot 8 names slot 0 and trips the
                      assertion of probe_ctrl
===========  =======  =====================================================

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

The workload figures of that copy are below, in fabric clocks per line or
request, against the goal of 2.0. The run's settings are those of commit
13c5044 (64 lines, reads behind their own writebacks), not the sustained
workload of specification 10.3, which the bench does not run yet. The
second row uses the run's plusargs +lines=248 +reread=0 +collide=30.

==========================  =====  ========  ========  ===========  ===========
Run                         Depth  Line in   Line out  Request out  Request in
==========================  =====  ========  ========  ===========  ===========
workload                    32     2.941     3.436     2.038        2.000
workload                    24     2.941     3.436     2.038        2.000
workload, 248 lines         32     2.217     2.547     1.290        2.000
workload, 248 lines         24     2.217     2.547     1.290        2.000
==========================  =====  ========  ========  ===========  ===========

Both snoop bounds held in every run: at most 6.10 core clocks to the probe
and 4.91 fabric clocks to the result in the workload run. In the 248-line
run a presented request waited for core_req_ready in 974 core clocks of the
window. Counters added to
a copy of the RTL showed the request FIFO without room in 603 of 3,067 core
clocks, no free read slot in 174 and no free write slot in 101, with 26.0
read slots and 13.8 write slots in use on average. The fabric side pops the
request FIFO too slowly for the goal, and the depth does not change it.

4. Not Run
==========

The sustained workload of specification 10.3, the sixteen seeds, the reset
runs with a slow clock, synthesis and the sign-off were not run on this RTL.
