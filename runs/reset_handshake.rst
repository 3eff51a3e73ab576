==========================================
Crossing Reset Handshake and Kept Lines
==========================================

1. Handshake
============

The handshake of commit 13c5044 cleared a domain's ends once it saw the
other side's hold, and a clear still held for one reset could count as that
answer for the next. The specification bounded the case by the round trip of
two synchronisers against the shortest reset of 16 clocks, which fails once
either clock is slowed. The unit bench of commit bb4a670 (``make
reset-test``) resets each domain alone in traffic through one FIFO at three
clock ratios. On the old ``crossing_reset`` it gave the lines below.

::

   ERROR 11968.636 ns 8:1 fabric reset 0.000 ns after the core's: the fabric domain left its reset before the core side had cleared its ends
   ERROR 17868.636 ns 8:1 fabric reset 6.666 ns after the core's: word 2253 read but not written, or read twice
   ERROR 43539.093 ns 1:8 core reset 0.000 ns after the fabric's: the core domain left its reset before the fabric side had cleared its ends
   crossing_reset_tb FAIL, 126 errors

Commit 5ed9d93 adds an acknowledge in each direction and runs a four-phase
handshake (specification, section 8.2). A domain clears its ends only on the
other side's acknowledge and leaves reset only once that acknowledge has
fallen again, so no step depends on a clock count. The same commit stops
clearing the probe-slot toggles in a fabric reset, because a release flipped
just before the reset could be cleared away before the core side saw it.

The results of the unit bench at the default seed are listed below. Core
and fabric clock periods are given in ns.

==========  ========  ========  ======================  ======================
Ratio       Core      Fabric    Errors, old handshake   Errors, new handshake
==========  ========  ========  ======================  ======================
1:1         1.111     1.25      0                       0
8:1         8.888     1.25      105                     0
1:8         1.111     10.0      21                      0
==========  ========  ========  ======================  ======================

Each ratio runs 113 resets. The new handshake also passed seeds 1 to 16
(``+verilator+seed+N``). The exit limit of section 8.2 was met with at
least 3.5 ns to spare at 1:1, 14.2 ns at 8:1 and 15.0 ns at 1:8 over seeds 1
to 4. A copy of the bench with the limit lowered by four clocks of the
resetting domain failed on it, so the check can fire.

2. Kept Lines
=============

Commit 17a04c4 keeps a line left in a probe slot at a fabric reset and
writes it back after the drain (review S5, specification section 8.3). In
the bench run fab_reset at seed 7 two probes held open over the reset are
answered with modified lines, and two forwarded fills wait in probe slots,
so four writebacks go out after the reset ahead of the first new read.

::

   BENCH ERROR at 1128.138 ns: fabric: new request cmd 2 addr 0x5a3c08c0 is not the oldest accepted one (kind 0 addr 0x5a3c0ac0)
   BENCH ERROR at 1128.138 ns: fabric: request cmd 2 addr 0x5a3c08c0 tag 2 was never accepted from the cluster

The bench's fabric model still follows the old rule, in which such lines
are dropped, so it rejects the writebacks, and the run fails from there on.
A copy of the fabric and cluster models kept outside the repository took
each such writeback as expected and checked its beats against the line the
cluster returned or the forwarded fill. With that copy, fab_reset passed at
seeds 1 to 12 with 0 to 4 lines kept, and the ten other runs gave the same
verdicts as the repository's bench.

3. Top-Level Bench
==================

``make bench THREADS=3`` on commit 17a04c4 gave the verdicts below, with
the unchanged RTL of commit 13c5044 for comparison.

============  ================  ================  ==============================
Run           13c5044           17a04c4           Cause of a failure
============  ================  ================  ==============================
fab_reset     pass              fail              fabric model rejects the kept
                                                  writebacks (section 2)
credits       pass              fail              fabric model learns of a
                                                  writeback cancel only at the
                                                  probe's transfer
nine others   pass              pass
============  ================  ================  ==============================

The credits failure is not caused by the change. With core_prb_ready held
low, the unit cancels a writeback at the compare and presents a younger
request before the probe is taken, and the model's order check then finds
the cancelled writeback at the head of its accepted list. The unchanged RTL
gives the same error at seed 11.

::

   BENCH ERROR at 2064.388 ns: fabric: new request cmd 1 addr 0x5a3c07ec is not the oldest accepted one (kind 2 addr 0x5a3c0124)

At a core clock of 8.888 ns (``+period_ns=8.888``), run fab_reset failed on
the unchanged RTL with the line below and passed on 17a04c4. core_reset and
workload passed on both.

::

   BENCH ERROR at 1485.538 ns: fabric reset: the first access was accepted at core step 129, core_req_ready first rose at -1

4. Not Run
==========

Synthesis, the flow, the four-state check and the sign-off command were not
run on these commits. The Murphi models have no resets, so the kept-line
rule is not model-checked. No run covers a forwarded fill with a double-bit
error at a fabric reset, the power-up condition of section 8.2, or a reset
that returns during the release steps.

Commit 17a04c4 was not merged. The separation of slots, entries and tags
(specification 15.5) came first, and its kept-line design of
``rtl_kept_lines.rst`` replaced it. The handshake of commit 5ed9d93 is in
the RTL.
