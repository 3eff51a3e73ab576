=======================================
Kept Lines and Read Port: Core-Side RTL
=======================================

1. Cause
========

After a fabric reset the core side took the modified line of every probe
still open and freed the probe slot, so a line that the cluster had given up
with its response was lost (review S5). The reset branch had kept such lines
in their probe slots and presented them from there, but in the separated slots
a probe slot's write-buffer slot is in no compare and the fabric side can
present a writeback only from write slots 0 to 19.

2. Fix
======

Commit 5d9275c routes a probe line whose beat 0 arrives during the flush
into a write slot held in reserve for it, writes the slot's record with the
probe's line at beat 0 and keeps it out of the drain and the flush release.
When the drain ends, ``slot_table`` pushes a writeback request word (line,
attributes 0, write slot) for each kept slot and ``probe_ctrl`` pushes its
line-ready word in a later clock. core_req_ready stays low until every
kept request word is in the request FIFO. Each probe slot now records its
line (480 flops), and the routes, kept flags and reservation add 118 more,
counted from the RTL and not synthesised. Specification 8.3 gives the rule
and the three cases that still lose a line.

3. Bench
========

The bench of branch ``bench`` (commit 0e4585f) expects every modified line
of a probe open at a fabric reset back as a writeback. A copy of it kept
outside the repository had the three changes of ``rtl_slots_core.rst``
(four-bit probe ids, 32 fabric tags at depth 24, the core_wd_ready check)
and counters on the read-buffer port. Run fab_reset before and after the
fix gave the figures below.

=========================  ====================  ====================
fab_reset                  integ (1cccaf1)       5d9275c
=========================  ====================  ====================
kept-line errors, seed 7   2                     0 (2 lines kept)
seeds 1, 2, 3              3, 3, 2               0, 0, 0
seeds 4, 5, 6              not run               0, 0, 0
slow core_clk, seeds 1, 2  not run               0, 0
slow fab_clk, seeds 1, 2   not run               0, 0
=========================  ====================  ====================

fab_reset still fails after the fix on two expectations that are not on
the core side: the first inbound request after the reset is answered as a
miss without a probe while the core side drains, and the bench expects 24
writebacks waiting for their data where twelve can wait. The twelve runs of
the bench copy at seed 7 otherwise gave the verdicts of ``rtl_slots_core.rst``:
ten pass, writeback fails on R4 and fab_reset on the two causes above.

The workload figures are unchanged by the fix (2.092, 2.135, 1.186 and
2.000 fabric clocks per line in, line out, request out and request in, and
largest latencies of 6 core and 5 fabric clocks). All sixteen workload
seeds passed. A build of the bench copy at REQ_QUEUE_DEPTH 24 gave 2.096,
2.146, 1.190 and 2.000 in the workload run, and in fab_reset two kept lines
and only the two failures above. The line figures stay above the goal of
2.0 at both depths, as before the fix.

4. Read Port
============

Review T5 asked whether forward copies fit beside fill delivery on the read
port. The counters of the bench copy gave, for the workload window of 3,376
core clocks at seed 7:

.. code-block:: text

   SCRATCH port: 3376 core clocks, 1434 fill row0, 1470 second rows,
   36 copy row0, 36 arms, 763 clocks with a fill word waiting unissued

That is 0.012 copies per fabric clock against the limit of 0.042 derived in
specification 10.2, and 33 to 54 copies (at most 0.018 per fabric clock)
over seeds 1 to 16. The collide run copied 160 fills, 0.053 per fabric
clock, at 3.135 fabric clocks per line in. The copy was left reading the
read buffer.

5. Not Run
==========

Lint was run at REQ_QUEUE_DEPTH 32 and 24 and gave only the seven warnings
of the top and the package. Synthesis, the slow-clock core_reset runs and the
sign-off were not run. No directed test makes the
fabric reset fall while a probe line waits in its probe slot unread, which
the specification lists as a loss.

A copy of the RTL with kept slots left out of the compare until their
request word is pushed passed fab_reset at seeds 7, 1 and 2 with the same
15 errors as the fix, so no run snoops a kept line in the clocks between the
end of the drain and its push. That mutant survives until a test aims a
snoop at a kept line there.
