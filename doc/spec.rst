=================================
Kamacite-BIU Design Specification
=================================

1. Design
=========

Kamacite-BIU is the system-bus interface unit that joins a four-core cluster
to the coherent fabric of a 96-core server processor. The die carries 24 of
them. The unit is a split-transaction agent on the fabric request bus: it
overlaps the arbitration, request, snoop, response, data and deferred phases
of up to 32 outstanding transactions of its own, and snoops every request of
the other agents against the cluster's caches and its own queues.

The unit is one flat level, ``kamacite_biu``, in ASAP7, closed at the slow
corner (SS, 0.63 V, 100 C). There is no hardened partition, so flat timing
across a hierarchy does not arise. The ports, their protocols and the
outcome of every collision are given in the interface specification; this
document gives the structure that implements them and the derivation of its
sizes and margins.

The main figures are listed below.

=================================  =========================================
Item                               Value
=================================  =========================================
Core clock                         900 MHz (1.111 ns)
Fabric clock                       800 MHz (1.250 ns)
Scan clock                         100 MHz (10.0 ns)
Outstanding transactions           REQ_QUEUE_DEPTH, 32 (24 to 32, even)
Data path                          256 bits, SEC-DED (72,64) on four lanes
Sustained throughput               one request and one line per two fabric
                                   clocks each way (25.6 GB/s)
Memories                           eight fakeregfile_64x64, two clocks each
Planned size                       about 50,000 cells
=================================  =========================================

2. Clocks and Modes
===================

2.1 Clocks
----------

Three clocks are created on their ports in every mode. Each fast clock
reaches its domain through its own on-chip clock controller (OCC). No clock
is generated at an OCC output.

==========  ========  ===========  ==================  =====================
Clock       Port      Period (ns)  Setup / hold (ps)   Reaches
==========  ========  ===========  ==================  =====================
core_clk    core_clk  1.111        30 / 8              core domain, OCC A
fab_clk     fab_clk   1.250        35 / 8              fabric domain, OCC B
scan_clk    scan_clk  10.0         250 / 8             both domains in shift,
                                                       OCC control
==========  ========  ===========  ==================  =====================

2.2 Modes
---------

Each mode is one constraint set under ``constraints/``. The mode table
follows.

=========  =========  ================  ====================  ===============================
Mode       test_mode  scan_en           OCC output            Timed
=========  =========  ================  ====================  ===============================
func       0 (case)   0 (case)          PLL clock, ungated    all functional paths and ports
shift      1 (case)   free, 5 ns input  scan_clk (case on     shift paths at 10 ns, scan_en
                                        the OCC select pin)   fan-out
capture    1 (case)   0 (case)          gated PLL clock       every path inside each fast
                                                              domain at full rate, ports at
                                                              their functional budgets
=========  =========  ================  ====================  ===============================

2.3 On-Chip Clock Controller
----------------------------

Each OCC (module ``occ``, instances ``u_occ_core`` and ``u_occ_fab``) takes
its PLL clock, scan_clk, scan_en and test_mode and drives the root of its
domain's tree. The clock path is an ICG cell, then the functional bypass mux
(test_mode selects the gated clock), then the shift mux (test_mode and
scan_en select scan_clk). ASAP7 has no mux cell, so each clock mux is a
wrapper (``clock_mux``) of instantiated AND-OR and inverter cells, and the
ICG sits in the wrapper ``clock_gate``.

scan_en is first registered on the rising edge of scan_clk and then
synchronised into the PLL clock by two flops. The pulse logic runs on the raw
PLL clock. While the synchronised scan_en is high the counter is idle. On its
fall the counter loads the two pulse-count control bits (0, 1 or 2) and
enables the ICG for exactly that many PLL cycles. The ICG latch is open only
while the PLL clock is low, so every pulse is a full PLL period wide.

The control bits are scan flops on a chain of their own domain. While
scan_en is low they hold their value. All other OCC flops and the reset
synchronisers stay off the chains.

The tester keeps scan_clk low while it changes scan_en. After scan_en falls
it gives one scan_clk pulse, which the shift mux no longer passes, to
register the fall. The capture pulses start after the synchronised fall and
end at least two PLL cycles before the tester raises scan_en again, so the
shift mux never switches on a live clock. The sequence for the test team is
in section 12.3.

3. Architecture
===============

3.1 Units
---------

The units below make up the RTL, one module per file. Every port of the
level is registered at the pin.

================  ===========  ================================================
Unit              Domain       Function
================  ===========  ================================================
core_port         core         core request, probe, probe-response, read and
                               write data pin registers, request skid buffer
req_queue         core, fab    REQ_QUEUE_DEPTH entries from a free list, entry
                               storage, tag FIFO order to the fabric side
snoop_compare     core         inbound request against every entry ordered
                               ahead, the request pin register and skid, and
                               every undelivered fill, in one core cycle
probe_ctrl        core         probe slots, probe issue, probe responses,
                               re-snoop by applying the outcome to fills, fill
                               delivery and forwarding
fab_arbiter       fab          distributed rotating-priority arbitration with
                               the priority agent override
fab_request       fab          in-order issue of tags, retry, writeback gate
fab_response      fab          in-order response queue, deferred replies,
                               fill completion, per-tag state and stamp
snoop_in          fab          inbound pin register, window decode, stamp,
                               sequence numbers, release markers
snoop_result      fab          results in inbound order, credits, snoop data
cfg_decoder       fab          configuration registers, answers on
                               fab_rsp_out
ecc_decode        fab          SEC-DED check and correction, four lanes
ecc_encode        fab          SEC-DED check bits, four lanes, poison
fab_data_in       fab          fab_din pin register, decode pipeline, read
                               buffer writes
fab_data_out      fab          writeback and snoop data jobs, write buffer
                               reads, fab_dout pin register
line_buffer       two          four macros, 32 line slots; instance
                               u_read_buffer (written on fab_clk, slot = tag)
                               and u_write_buffer (written on core_clk, 24
                               writeback and 8 probe slots)
async_fifo        two          Gray-pointer FIFO of any power-of-two depth
crossing_reset    two          reset handshake of section 8
reset_sync        per domain   two-flop reset synchroniser
sync_2ff          per domain   two-flop synchroniser wrapper
occ               per domain   on-chip clock controller
clock_gate        per domain   ICG wrapper
clock_mux         per domain   clock mux wrapper
sram_2clk         per macro    wrapper of fakeregfile_64x64
core_side         core         the core-domain units and their crossing ends
fab_side          fab          the fabric-domain units and their crossing ends
================  ===========  ================================================

The top ``kamacite_biu`` holds the two sides, the six crossing FIFOs, the
buffers, both OCCs and the reset logic. Each side sees a crossing FIFO only
as a push or pop interface in its own clock.

3.2 Transaction Flow
--------------------

A read is accepted on core_req, takes a tag from the free list in the core
domain and is written into the entry storage. Its tag crosses in the tag
FIFO. The fabric side issues it in order when the unit owns the request bus,
takes the in-order response, writes the two decoded beats into the read
buffer at the tag's slot and pushes the tag into the fill FIFO. The core side
reads the two rows and presents them on core_rd with the state of the line
on beat 1. The core side then sends the tag back in the release FIFO. The
fabric side clears the tag's state and returns it to the core side through a
release marker in the snoop FIFO, and the core side puts it on the free list
when the marker reaches the compare stage.

A writeback takes a tag and a write-buffer slot when it is accepted. Its data
arrives on core_wd into the slot, and the slot number crosses in the
line-ready FIFO. The fabric side issues the writeback once its data is ready,
sends the two beats with fresh check bits, and frees the tag and slot through
a release marker on DONE.

An inbound request is captured at the fabric pin, stamped with the set of the
unit's tags ordered ahead of it, and given a sequence number. A snooped
request crosses in the snoop FIFO, is compared in one core cycle and goes to
the probe pin register. The probe response is combined with the recorded
compare outcome into a result, which crosses in the result FIFO and leaves
on fab_snr in inbound order.

4. Request Path
===============

4.1 Core Request Port
---------------------

core_req is captured by the pin register every clock. A transfer is valid
where core_req_valid was high and the registered core_req_ready was high at
that edge. core_req_ready is driven from a register and is high only when
the skid buffer (two entries) can take one more transfer beyond those in
flight, a tag is free, and, for the case of a writeback, a writeback slot is
free. Because the kind of the next request is not known in advance, ready
needs both a tag and a writeback slot. A writeback takes its slot when it is
accepted, so its data always has a place when it arrives. core_req_ready is
low while either domain is in reset or the fabric side holds the core side
(section 8). core_wd_ready is low only while the core domain is in reset and
for the two clocks of a forward copy (section 5.4).

4.2 Request Queue
-----------------

The queue holds REQ_QUEUE_DEPTH entries, even, from 24 to 32. Entries come
from a free list, so they are freed in any order and a deferred transaction
holds only its own entry. The entry number is the fabric tag and the read
buffer slot. Each entry holds the fields below, written once at allocation
and stable until the tag is released.

=================  =====  ====================================================
Field              Bits   Use
=================  =====  ====================================================
addr               46     physical address
cmd                2      read shared, read for ownership, writeback
attr               8      attributes for fab_req_attr
core, id           7      requester, returned on core_rd
wb_slot            5      write-buffer slot of a writeback
cancel             1      a writeback hit by a snoop before it entered the
                          queue
cancel_seq         5      sequence number of that snoop
=================  =====  ====================================================

The core side also keeps, for each entry, its state (free, quarantined,
allocated), whether its fill has started on core_rd, the cap on the delivered
state (none, shared, invalid), and a pending forward with its snoop slot.
These are never read by the fabric side.

The fabric side reads the entry storage by tag only after the tag has come
out of the tag FIFO, whose pointer has been synchronised. This is a
qualified crossing.

4.3 Issue
---------

fab_request pops tags in order. A retried tag waits eight fabric clocks and
is then issued ahead of new tags. A writeback is issued only when its slot's
line-ready has arrived, and only when no captured inbound request to its line
is waiting for a result (the writeback gate). The gate compares the
writeback's line with every inbound request in the result queue and with
the request in the inbound pin register. An inbound request captured at the
edge at which the writeback is presented is ordered after it, so the gate
needs no look-ahead. A writeback marked cancelled, by
its entry or by a result, is never issued: its data goes out as snoop data
and its tag and slot are released.

The arbiter owns the bus as described in the interface specification,
section 4.1. The owner may present one request in every clock, which the
mix of reads and writebacks needs (section 10.2). The request line stays up
while a candidate waits on its own checks and no other agent requests, and
for at most eight clocks while a writeback waits for its data, so the bus is
not given up and won again for every short wait.

4.4 Responses and Tag State
---------------------------

fab_response keeps the in-order queue of issued tags. Each response code is
handled as below.

==============  ==========================================================
Code            Action
==============  ==========================================================
DATA            read: wait for both beats, then push the fill FIFO
DONE            writeback: release tag and slot
RETRY           tag back to the retry queue
DEFER           read leaves the in-order queue and waits for DEFER_REPLY
DEFER_REPLY     read: wait for both beats, then push the fill FIFO
ERROR           read: push the fill FIFO with error; writeback: release
==============  ==========================================================

A response whose tag is not the head of the in-order queue, or a reserved
code, is counted in the PROTOCOL register and handled as if it carried the
head's tag. The per-tag state on the fabric side gives the stamp bit of each
tag. A read is ordered ahead from its DATA or DEFER_REPLY response. A
writeback is ordered ahead from its issue until a RETRY. Both stay ordered
ahead until the release marker that returns the tag is written.

5. Snoop Path
=============

5.1 Inbound Pin and Stamp
-------------------------

snoop_in captures fab_snp and numbers every inbound request modulo 32. The
stamp is formed in the clock in which the snoop word is written into the
FIFO, the same clock in which a marker would clear stamp bits, so a snoop
never names a tag released ahead of it.
Configuration packets (UC_READ or UC_WRITE inside the window) go to
cfg_decoder at the pin register and never enter the core domain. READ_LINE,
READ_OWN and INVALIDATE go to the snoop FIFO with the stamp, unless the core
side is down, in which case their result is miss at once. Every other
command gets a miss result at once. Every inbound request takes a place in
the result queue.

A snoop FIFO word is one of two kinds, listed below.

===========  ===========================================================
Kind         Fields
===========  ===========================================================
snoop        sequence number (5), ownership (1), address (46), stamp
             (32 bits, bit t set where tag t is ordered ahead)
marker       tags released (32-bit mask), write-buffer slots released
             (32-bit mask)
===========  ===========================================================

Released tags and slots gather in two masks on the fabric side. A marker is
written when a mask is not empty and the FIFO has room, in the same clock in
which the released tags' stamp bits are cleared. A snoop stamped before the
marker therefore reaches the compare stage before the marker, and the tag is
free again only after it.

A snoop that finds the snoop FIFO full waits in its result place with its
stamp and is pushed in order later, so markers never cost an inbound request
its place. A marker is written at most every other fabric clock, so that a
backlog of snoops drains.

A marker waits behind the snoops ahead of it, and a snoop at the head may
wait for a probe slot. A probe slot that carries a line is therefore not
returned by a marker but by its own toggle, one per slot, which the fabric
side flips when the slot's data has been sent and which reaches the core side
through a synchroniser (section 7). A snoop that finds the FIFO full waits in
its result place with its stamp.

5.2 Compare
-----------

The word at the head of the snoop FIFO is loaded into a head register in the
clock after its pointer has been synchronised, so the FIFO's read multiplexer
is not in the compare clock. A marker in the head register is taken in any
clock and returns its tags and slots to the free lists. A marker that reaches
the FIFO output while a snoop waits in the head register moves into a marker
register and takes effect at that snoop's compare edge, so it takes no
compare clock. A snoop is taken when
the probe pin register is free and a probe slot is free. In that one core
clock the snoop's line is compared with the following:

- every allocated read entry whose stamp bit is set and whose fill has not
  started on core_rd and is not capped invalid;
- every allocated writeback entry whose stamp bit is clear and that is not
  cancelled;
- the request pin register and both skid entries, where they hold a
  writeback.

The compare clock ends at the probe pin register and at one hit register per
entry and per pin or skid writeback. The probe slot's record and the hit
entries (cap, forward, cancel) are written from the hit registers in the
next clock, and two compares are at least two clocks apart, so every compare
sees the updates of the one before. Fill delivery reads the hit registers as
well, so a fill whose beat 0 loads at the compare edge or in the clock after
still takes that compare's cap and forward. The request pin register is
compared with a waiting probe's line in every clock up to and including the
clock after the probe's transfer edge, which covers every writeback that the
cluster presented before it applied the probe.

The outcome of a hit is given in the interface specification, section 5.2.
A read for ownership that is hit gets a pending forward to the snoop's probe
slot, unless it already has one. A writeback that is hit is cancelled with
the snoop's sequence number. If the writeback is in the queue, its tag goes
back in the result. If it is still in the pin register or skid, the cancel
is written into its entry at allocation.

5.3 Probe Slots and Results
---------------------------

There are eight probe slots, each tied to write-buffer slot 24 + n. A slot is
taken when a snoop is compared and records the sequence number, the command
and the compare outcome. The probe response is matched to the slot, combined
with the record, and the result word is pushed into the result FIFO. The
slot is freed at once unless its write-buffer slot will carry the line (a
modified probe response or a forwarded fill), in which case the fabric side
returns it by its toggle at the edge at which the second row of its line is
read from the write buffer.

A result word holds the sequence number (5), hit (1), hitm (1), the
write-buffer slot of the data (5), a cancel flag (1) and the cancelled tag
(5).

5.4 Fill Delivery and Forwarding
--------------------------------

probe_ctrl pops the fill FIFO and reads the two rows of the slot from the
read buffer. Beat 0 goes out one clock before beat 1. The entry's fill counts
as started from the edge at which beat 0 loads the core_rd pin register. The
state on beat 1 is the granted state capped by the entry's cap. A compare in
the clock in which beat 0 loads can still add a forward, so the forward is
final only after delivery. A fill with a pending forward is then read from
the read buffer a second time and written into the forward slot, and the
slot's line-ready follows. core_wd_ready is dropped for the two clocks of
that copy, so that the write port of the write buffer is free. The tag is
released after the copy.

5.5 Snoop Results
-----------------

snoop_result keeps the result queue of 16 places in inbound order, each with
the line address, a ready flag and the result. The head leaves on fab_snr
when ready, and its credit is returned. A hitm result queues a snoop data job
with its slot and sequence number. A cancelled writeback named by a result
is released after its data job has been sent.

6. Data Paths
=============

6.1 Fill Path
-------------

fab_din is captured by the pin register. The next stage computes the four
lanes' syndromes, the following corrects the data and writes row {tag, beat}
of the read buffer. Corrected and uncorrectable errors are counted. When
both beats of a read are written and its response has been taken, the tag is
pushed into the fill FIFO with the granted state and an error flag.

6.2 Write Path
--------------

core_wd beats are written straight into the write buffer. Writeback beats
go to the writeback slots in acceptance order, and probe-response beats to
the probe slots in the order of modified probe responses. After beat 1 the
slot is pushed into the line-ready FIFO.

fab_data_out serves snoop data jobs ahead of writeback data jobs. A job
waits for its slot's line-ready, reads both rows, encodes fresh check bits
and presents two beats on consecutive clocks.

7. Crossings
============

Every crossing is a synchroniser or a qualified scheme. Every FIFO is a power
of two deep whatever REQ_QUEUE_DEPTH is, and an assertion checks that each
Gray pointer changes by at most one bit per clock. FIFO words, entries and
macro rows are read only after the pointer that covers them has been
synchronised. Each crossing is bounded by set_max_delay
-ignore_clock_latency with set_false_path -hold.

The six FIFOs are listed below.

==============  ==========  =====  ============================================
FIFO            Direction   Depth  Word
==============  ==========  =====  ============================================
tag             core, fab   32     tag (5)
fill            fab, core   32     tag (5), exclusive (1), error (1)
snoop           fab, core   32     kind (1) and the fields of 5.1
result          core, fab   16     fields of 5.3
line-ready      core, fab   32     slot (5), poison (1)
release         core, fab   32     tag (5)
==============  ==========  =====  ============================================

The level signals below cross through two-flop synchronisers.

================  ==========  ==============================================
Signal            Direction   Meaning
================  ==========  ==============================================
core_hold         core, fab   the core side is in reset, clearing or draining
fab_hold          fab, core   the fabric side is in reset, clearing or
                              draining
probe_free (8)    fab, core   one toggle per probe slot, flipped when the
                              slot's line has been sent; cleared only with
                              the crossing ends
================  ==========  ==============================================

8. Resets
=========

8.1 Synchronisers
-----------------

Each reset port feeds a reset_sync of two DFFASRHQNx1 flops with an
asynchronous clear and a synchronous release. Everything else uses the
synchronised reset synchronously, because ASAP7 has no scan flop with an
asynchronous reset.

8.2 Crossing Reset Handshake
----------------------------

A crossing pointer is never cleared while the other domain may read it.
crossing_reset keeps, for each domain, the registers below.

===============  =============================================================
Register         Behaviour
===============  =============================================================
active           set by the synchronised reset; cleared when that reset has
                 ended and clear has been set during it
clear            (active and the peer's hold seen) or the peer's active seen;
                 clears this domain's crossing ends
hold             clear, or this side draining; sent to the peer
===============  =============================================================

When one domain resets, the other sees its active through a synchroniser,
stops using the crossings and clears its own ends. It raises hold, which
acknowledges. The resetting domain then clears its ends and leaves reset
when its reset pin has risen. The peer releases its clear when it sees
active fall, and keeps hold high until it has drained. The core side
accepts requests only while fab_hold, as seen in the core domain, is low.

The handshake is safe while the round trip of the two synchronisers is
shorter than the shortest reset, 16 clocks, which holds at the nominal
clocks (about 10 core clocks). A clear that a domain keeps for its own reset
can count as the acknowledgement of a peer reset that starts just as it
ends. With a peer clock as slow as 10 ns, a reset started then can lose
crossing data, which a simulation of the handshake alone has shown. A
separate acknowledge signal would remove the case.

8.3 Drain
---------

During a core reset the fabric side completes every issued transaction,
drops fill data, drops unissued tags, answers snoops as misses and sends any
snoop data it owes as lost data. It lowers hold when no transaction of the
old session is left. During a fabric reset the core side completes every
allocated read with core_rd_error, drops writebacks, takes and drops the
responses and data of open probes, and frees every tag and slot directly.

9. Memories
===========

The eight macros are fakeregfile_64x64 (8.36 x 28.0 um, 64 words of 64 bits,
separate wclk and rclk, pins on one edge on M4). Each buffer is four macros
side by side, so a row is one 256-bit beat and macro k holds bits 64k to
64k+63, the bits that ECC lane k covers. A row address is {slot[4:0], beat}.
The read buffer is written on fab_clk and read on core_clk, the write buffer
the other way round. A read returns the row on rdata_out after the rising
edge of rclk at which ren_in was high. A write stores the bits of wdata_in
selected by wmask_in at the rising edge of wclk at which wen_in was high.
The project's own model of the macro is ``tb/models/fakeregfile_64x64.sv``.
The macro has only a typical Liberty view, so timing figures that rest on it
are estimates and sign-off derates it by 10%.

10. Latency and Throughput
==========================

10.1 Snoop Bounds
-----------------

Each bound counts from the edge at which the input pin register captures
the transfer to the edge at which the output pin register presents the
answer. A Gray pointer that changes just after a receiving edge is seen after
at most three receiving edges, and d is the crossing's set_max_delay (at most
0.3 ns).

=====================  ================================================  ==================  =========
Bound                  Path                                              Worst case          Limit
=====================  ================================================  ==================  =========
fabric pin to probe    FIFO word and pointer (1 fab), synchroniser (3    6.81 ns + d, 6.4    7 core
                       core), head register (1 core), compare into the   core clocks         clocks
                       probe register (1 core)
probe response to      FIFO word and pointer (1 core), synchroniser (3   6.11 ns + d, 5.1    7 fab
result                 fab), result register (1 fab)                     fab clocks          clocks
=====================  ================================================  ==================  =========

The probe bound holds when core_prb_ready is high, a probe slot is free and
the probe register is free. The head register takes 1.11 ns of the 1.8 ns
that the plan left, because the FIFO's read multiplexer and the compare do
not fit one core clock together at the slow corner (the placed path was
1.65 ns against 1.06 ns). Re-snoops take no probe slot and no second round
trip, so a result never waits for another snoop's re-snoop and results
leave in inbound order within the bound.

10.2 Throughput and Queue Depth
-------------------------------

One request and one 64-byte line per two fabric clocks each way is
25.6 GB/s at 800 MHz. Reads at one per two clocks fill the inbound data
channel, and writebacks at one per two clocks, with snoop data, fill the
outbound one. Outbound requests therefore reach one per clock, which the
request channel allows, while inbound requests arrive at one per two clocks. An entry lives from allocation to the release marker,
so the queue must cover two fabric clocks per entry lifetime. With the
testbench fabric at 24 fabric clocks from request to first beat, the
lifetime was estimated at about 45 fabric clocks: 4 to cross and issue, 24
to the first beat, 2 beats, about 6 to cross and deliver, and about 9 for the
release and its marker. The smallest accepted depth, 24, allows 48.

The workload of the bench carries reads and writebacks at once, so tags must
cover both. Measured in that run (RTL of commit 29a7388, seed 7), a read tag
lives 66 fabric clocks: 12.7 queued before its fetch, 5.9 from fetch to
issue, 22.0 to the response, 10.5 to both beats written and 15.0 back to the
free list. Of the clocks in which the unit could present a request, 27%
wait behind a writeback to the same line until its DONE (the rule of
interface 4.3), 12% wait in the writeback gate and 6% drop cancelled
writebacks. These limits, not the logic, keep the figures at 2.92 fabric
clocks per line in, 3.42 per line out and 2.01 per request out.

11. Floorplan
=============

11.1 Outline
------------

The die is an L: a square bounding box of side S with the fabric mesh stop's
notch taking the north-east quarter. The outline is derived from 53%
utilisation over the L-shaped core, counting standard cells and macros at
the start of placement. The first estimate was about 6,500 um2 of cells and
1,873 um2 of macros, so the L would have been about 15,800 um2 and S about
145 um. The synthesised design is larger (section 13): at commit 66cfba8 it
held 10,300 um2 of cells, 1,129 um2 more for the scan flops, 103 um2 of tap
cells and 1,873 um2 of macros, so the L is 25,379 um2 and S is 186.84 um.
OpenROAD accepts the L as a rectilinear die and core, so the notch needs no
blockages.

11.2 Placement Plan
-------------------

Fabric data in and out go on the notch's west edge, nearest the buffers,
bit-sliced by ECC lane. Fabric control goes on the notch's south edge. Core
ports go on the west edge, data bit-sliced in the same lane order. Clock and
test pins go on the south edge, core_clk and fab_clk under their OCCs.

The eight macros form one block on the elbow side of the west arm, centred
on the height of the inside corner: a column of four back-to-back pairs,
pair k holding ECC lane k of both buffers, with lane 0 at the south. The
read buffer's macros are R0 with their pins facing west, toward the core
data path that reads them, and the write buffer's are MY with their pins
facing east, toward the fabric data path. No pin edge faces the die edge or
another macro's pin edge. The pin edges have a 6 um keep-out and the other
edges 2 um. The fabric data path
fills the strip between the macros and the notch's west edge, the core data
path the strip between the macros and the west edge. Queue, compare and
probe logic sit in the upper west arm. Arbitration, request, response and
snoop-result logic sit in the south arm. Each OCC is placed near the centroid
of its domain's sinks.

The power grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps as the
block's supply pins. Signals route on M1 to M7. M8 and M9 belong to the top.

12. Test
========

12.1 Scan
---------

Sixteen chains, each inside one clock domain, are split between the domains
in proportion to their scan flops so that every chain length lies within 10%
of the others. Synthesis maps flops to DFFHQNx1-class cells with DFFHQNx4
kept out (it has no scan twin), and the flow swaps each flop for an SDFH cell
and stitches the chains in placement order. OCC internals and reset
synchronisers stay off the chains, and no chain ends on a synchroniser's
first stage.

12.2 Scan Ports
---------------

scan_in and scan_out are declared in the RTL. scan_out is driven low until
the chains are stitched.

12.3 OCC Control Sequence
-------------------------

The tester runs each at-speed capture as follows:

1. Set test_mode high for the whole test.
2. With scan_en high, shift the chains on scan_clk. The OCC control bits of
   each domain are loaded with the pulse count (0, 1 or 2).
3. Hold scan_clk low and lower scan_en.
4. Give one scan_clk pulse. Each OCC registers the fall and, after its
   synchroniser, issues the loaded number of PLL pulses.
5. Wait at least 16 PLL cycles of the slower domain.
6. Hold scan_clk low, raise scan_en and shift out.

13. Size
========

The flow's synthesis (Yosys, SS Liberty, flops kept by name) gave the
counts below. The two runs used the same scripts on the RTL of about the
same time and differ only in REQ_QUEUE_DEPTH.

======================  ============  ============
Figure                  Depth 24      Depth 32
======================  ============  ============
Cells                   70,367        76,365
Flops                   14,529        15,586
Core-domain flops       4,487         5,159
Fabric-domain flops     10,031        10,416
Core to fabric ratio    0.447         0.495
======================  ============  ============

Both counts lie well above the 50,000 of the first estimate, because every
pin, skid, FIFO and ECC stage of the 256-bit paths is a register and ASAP7
has no flop with an enable, so each held register also takes a multiplexer.
Both lie inside the ceiling of 100,000. Sixteen chains within 10% need the
core to fabric ratio between 0.413 and 0.500 for five core and eleven
fabric chains, which both depths meet (the depth-32 run stitched chains of
943 to 1,023 flops, 8.5% apart).

REQ_QUEUE_DEPTH stays at 32. Depth 24 would come nearer the estimate, but
the sustained throughput of section 10.2 is not yet met even at 32, where
tags are the limit (28 of 32 allocated on average in the workload), so a
smaller queue would only widen the miss.

14. Verification
================

The bench is self-checking and written from this specification and the
interface specification. The reference model in ``model/`` gives the
expected outcome of every snoop and the throughput and latency figures. The
runs and what each covers are listed in ``tb/README.rst``.

15. Implementation
==================

15.1 Flow
---------

The flow is driven by make. Each stage is one script under ``flow/`` and
writes a checkpoint under ``build/flow``. A stage runs again only when the
content of its inputs, its settings or its command changes. The stages are
listed below.

===========  ====================  =========================================
Target       Checkpoint            Work
===========  ====================  =========================================
synth        1_synth.v             Yosys mapping for delay, vector ports,
                                   register arrays mapped word by word
floorplan    2_floorplan.odb       L-shaped die, macro column, pins
pdn          3_pdn.odb             Rails, straps, M7 supply pins
scan         4_scan.odb            Scan flops, scan_out tie-offs removed,
                                   input buffers on ports that reach logic,
                                   OCC clock cells in SLVT
place        5_place.odb           Global placement, chain stitching with a
                                   buffer at each scan_in, OCC and clock
                                   pins, repair, legalisation
cts          6_cts.odb             Trees, register-file clock pins, setup
                                   and hold repair in func, then shift
route        7_route.odb           Global routing, repair in func and shift,
                                   detailed routing
eco          7_3_eco.odb           Slew, load and hold repair on the
                                   extracted routes, touched nets rerouted
final        8_final.odb           Fillers, netlist, DEF, extracted SPEF
gds          8_final.gds           KLayout stream with the cell layouts
handoff      build/handoff         Abstract, timing models, SDC, netlist,
                                   SPEF, GDS
===========  ====================  =========================================

15.2 Clock Trees
----------------

Each tree starts at the output of its OCC's shift mux, so the OCC's own
flops on the raw PLL clock are not balanced against the domain. The trees
use BUFx12f only, and the wire estimate during the tree stage is that of
M5, since clock nets are routed on M4 to M7. The register files' clock
pins are taken off before the trees are built and hung on them after, each
behind a twin of the nearest leaf buffer of its domain, so that the
register files are clocked with the flops they exchange data with.

Every cell of the clock path is SLVT: the clock port buffers, the OCC muxes
and pulse gates, and the tree buffers. The RTL instantiates the OCC cells
in LVT, and the scan stage swaps them for their SLVT twins. SLVT cells are
kept out of every repair, so the share of SLVT stays at a few hundred
cells.

The insertion delay from a clock pin splits into the port and its input
buffer, the two OCC muxes and the tree. The clock pins lie on the south
edge, about 100 um below the centroid of each domain's flops and up to
190 um from the far end of the domain, so the port net and five tree levels
of about 35 ps each take most of it. The figures of each run are in
``runs/``.

15.3 Routing and Fill
---------------------

Signals route on M2 to M7 and clock nets on M4 to M7. M1 carries only the
cells' own shapes and pin access. Global routing keeps half of M2's tracks,
40% of M3's and a quarter of the upper layers' in reserve. Setup and hold
are repaired again on the global routes, hold in func and in shift mode
with a margin of 10 ps, slew and load with margins of 20% and 10%, before
detailed routing. The fanout of the scan-enable and test-mode trees is
held to 32 there, because a scan-enable net of 87 pins spread over 75 um
had 2.5 times its estimated slew once extracted. These trees are repaired
without their case values. The ECO stage then extracts the detailed routes,
repairs slew, load, the test-tree fanout and func-mode hold, and routes
again only the nets whose pins were added, moved or resized. Fillers of the
LVT and RVT flavours go in after routing. The GDS holds the kit's cell layouts, and the
register files as empty cells, which sign-off treats as black boxes.

15.4 Sign-off
-------------

``make signoff`` builds to GDS where inputs changed, runs the project's own
checks and then the sign-off command on the final database. The own checks
are listed below.

=======================  ===================================================
Target                   Check
=======================  ===================================================
flow-final-reports       Insertion and skew per domain, mode and corner on
                         the extracted final database, against 350 ps and
                         80 ps
flow-check-final         Floorplan, pins, macros, chains (16, one domain
                         each, lengths within 10%) and the SLVT share of at
                         most 25% on the final database
scan-sim                 Shift of a pattern through every chain of the
                         final netlist
four-state               Control outputs known after reset with all state
                         unknown, in Icarus
handoff-check            Abstract against the floorplan and the layout,
                         each mode's stand-alone SDC against the project's
                         constraints, each timing model against the flat
                         block (``checks/handoff.rst``)
=======================  ===================================================

15.5 RTL Freeze
---------------

The RTL under ``rtl/`` is frozen at commit 158fcfa, the last change being
the error counters' carry rule of the interface specification, section 8.
The routed runs of section 15 are built from it. From then on an RTL change
needs a reason from a report, a review or a failing test, and is recorded
with that reason in ``runs/``.
