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
Outstanding transactions           32 (fabric tags)
In-order queue                     REQ_QUEUE_DEPTH entries, 24 (24 to 32,
                                   even)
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
                               write data pin registers, slot reservations,
                               the two request readies
slot_table        core         read-buffer and write-buffer slot records and
                               free lists, forward copy list, request FIFO
                               push
snoop_compare     core         inbound request against every undelivered
                               read ordered ahead, every writeback not
                               presented and the request pin register, in
                               one core cycle
probe_ctrl        core         twelve probe slots, probe issue, probe
                               responses, re-snoop by applying the outcome to
                               fills, fill delivery and forward copies
fab_arbiter       fab          distributed rotating-priority arbitration with
                               the priority agent override
fab_request       fab          request FIFO pop, writeback table, requests
                               in order with reads past waiting writebacks,
                               retry, writeback gate, same-line hold,
                               data-out check
req_queue         fab          REQ_QUEUE_DEPTH in-order queue entries and 32
                               fabric tags, their free lists and the entry
                               storage
fab_response      fab          in-order response queue, deferred replies,
                               fill completion, per-tag state and stamp
snoop_in          fab          inbound pin register, window decode, stamp,
                               sequence numbers, markers
snoop_result      fab          results in inbound order, credits, snoop data
cfg_decoder       fab          configuration registers, answers on
                               fab_rsp_out
ecc_decode        fab          SEC-DED check and correction, four lanes
ecc_encode        fab          SEC-DED check bits, four lanes, poison
fab_data_in       fab          fab_din pin register, decode pipeline, read
                               buffer writes
fab_data_out      fab          snoop data jobs in the order of section 6.2,
                               writeback data jobs, write buffer reads,
                               fab_dout pin register
line_buffer       two          four macros, 32 line slots; instance
                               u_read_buffer (written on fab_clk, 32 read
                               slots) and u_write_buffer (written on
                               core_clk, 20 write slots and 12 probe slots)
async_fifo        two          Gray-pointer FIFO of any power-of-two depth
crossing_reset    two          reset handshake of section 8
reset_sync        per domain   reset synchroniser, re-timed assertion
sync_2ff          per domain   two-flop synchroniser wrapper
occ               per domain   on-chip clock controller
clock_gate        per domain   ICG wrapper
clock_mux         per domain   clock mux wrapper
sram_2clk         per macro    wrapper of fakeregfile_64x64
core_side         core         the core-domain units and their crossing ends
fab_side          fab          the fabric-domain units and their crossing ends
================  ===========  ================================================

The top ``kamacite_biu`` holds the two sides, the five crossing FIFOs, the
buffers, both OCCs and the reset logic. Each side sees a crossing FIFO only
as a push or pop interface in its own clock.

3.2 Transaction Flow
--------------------

A read is accepted on core_req with a read-buffer slot that the core side
reserved for it. The slot's record takes the line, the requester and the
snoop state, and the request crosses whole in the request FIFO. The fabric
side presents it in the order of section 4.3 when the unit owns the request
bus, and takes a free in-order queue entry and a free fabric tag at that
edge. The DATA response frees the entry. The two decoded beats are written
into the read buffer at the slot that the tag names, and the tag is free
again once both beats have been captured. The slot number then crosses in the fill FIFO. The
core side reads the two rows, presents them on core_rd with the state of the
line on beat 1, and puts the slot back on its free list.

A writeback is accepted on its own ready with a write-buffer slot, and the
slot's record takes the line. Its data arrives on core_wd into the slot, and
the slot number crosses in the line-ready FIFO. The request waits on the
fabric side in the writeback table, apart from the reads. The fabric side
presents the writeback once its data is ready and its beats can leave at
once, taking an entry and a tag, and sends the two beats with fresh check
bits. DONE frees the entry and the tag, and the
slot returns to the core side through a marker in the snoop FIFO.

An inbound request is captured at the fabric pin, stamped with the slots
whose requests are ordered ahead of it in a way that the core side cannot
yet know, and given a sequence number. A snooped request crosses in the
snoop FIFO, is compared in one core cycle and goes to the probe pin
register. The probe response is combined with the recorded compare outcome
into a result, which crosses in the result FIFO and leaves on fab_snr in
inbound order. Where the result is hitm, the line leaves on fab_dout from a
write-buffer slot: a probe slot's own slot for a modified probe response,
the slot of a cancelled writeback, or a write slot that a forwarded fill
takes when it is copied after delivery.

4. Request Path
===============

4.1 Core Request Port
---------------------

core_req is captured by the pin register every clock. Each kind of request
has its own ready: core_req_wb_ready for a writeback and core_req_ready for
every other command. A transfer is valid where core_req_valid was high and
the registered ready of the presented command was high at that edge, so a
writeback that cannot be taken never stops a read. Because the kind of the
next request is not known in advance, the core side reserves one free
read-buffer slot while core_req_ready is high and one free write-buffer slot
while core_req_wb_ready is high, and each reservation moves into the pin
register at every edge at which its ready is high. The captured request
keeps the slot of its kind, and a reservation that moved without a capture
of its kind returns a clock later. At the edge after the capture the slot's
record is written and the request is pushed into the request FIFO, so a
writeback's data always has a place when it arrives.

Both readies are driven from registers, so when they are loaded two
captures are still undecided: the one that the present readies admit at the
next edge and the one that the new values admit after it. One edge captures
one request at most. core_req_ready is high only when a read reservation is
held, and core_req_wb_ready only when a write reservation is held. Both also
need the request FIFO, as the core side sees it, to have room for the
request in the pin register and for both undecided captures, which is three
places while either ready is high and two while both are low. The
reservations need no such margin, because a pick loads the reservation
register at the same edge at which the old reservation moves into the pin
register. A write slot that is freed while a forward copy waits goes to the
copy first (section 5.4), so the write reservation can be held up by
forwards. Both readies are low while the core domain is in reset or the
fabric side holds the core side, and after a fabric reset until the request
word of every kept line is in the request FIFO (section 8.3). The hold of a
fabric reset reaches the core side through a synchroniser, so after the fall
of fab_rst_n the readies fall only once it has crossed (interface
specification, section 7.1). core_wd_ready is low only while the core domain
is in reset and for the two clocks of a forward copy (section 5.4).

4.2 Slots, Entries and Tags
---------------------------

Three numbers follow a request through the unit. Its buffer slot is taken by
the core side at acceptance and names its line on both sides. Its in-order
queue entry and its fabric tag are taken by the fabric side at the edge at
which the request is presented. The entry keeps the request while it may
have to be presented again, and the tag names the transaction on the fabric
until the fabric has finished with it. Write slots 0 to 19 serve
writebacks and forwarded fills, and probe slot n owns write-buffer slot
20 + n. The table below gives when each resource is taken and when it is
free again.

====================  ===============  =========================================
Resource (count)      Taken            Free again
====================  ===============  =========================================
Read slot (32)        core side, at    core side, after delivery on core_rd and
                      acceptance       any forward copy, once the marker that
                                       announces the read as ordered has been
                                       taken; a read never ordered frees it at
                                       delivery
Write slot (20)       core side, at    core side, when a marker releases it
                      acceptance, at   after DONE or ERROR, after a cancelled
                      a forward copy,  writeback's snoop data and its drop, or
                      or for a kept    after a forwarded line's snoop data,
                      line (8.3)       and at a fabric reset unless kept (8.3)
Probe slot (12)       core side, at    core side, when its result is pushed, or
                      the compare      by its toggle once a modified line has
                                       been read for fab_dout, or for a line
                                       pinned over a fabric reset with the
                                       write slot that names it (8.3)
Entry (depth)         fabric side, at  fabric side, at the DATA, DEFER, DONE or
                      presentation     ERROR response to that presentation, or
                                       when a retried writeback is dropped; it
                                       is kept over RETRY
Tag (32)              fabric side, at  fabric side, when both beats of a read
                      presentation     have reached the syndrome stage, at DONE
                                       or ERROR, or when a retried writeback is
                                       dropped
====================  ===============  =========================================

Each read-buffer slot has the record below in the core domain. It is written
at the edge after the capture and read by the compare and by fill delivery.

=================  =====  ====================================================
Field              Bits   Use
=================  =====  ====================================================
line               40     line address, compared with snoops
core, id           7      requester, returned on core_rd
own                1      read for ownership, which a snoop may forward
used               1      record written and slot not yet free again
allocated          1      held by a read not yet delivered
ordered            1      set by the marker that announces the read as
                          ordered (section 5.1)
unordered          1      delivered after ERROR, so no marker will come
started            1      beat 0 has loaded the core_rd pin register
cap                2      cap on the delivered state (none, shared, invalid)
forward            2      pending forward, set by a compare and cleared
                          when the line has been copied to a write slot,
                          and its result pushed, set by the probe slot
=================  =====  ====================================================

Each write slot (0 to 19) has a record of its line (40 bits) and three
flags: held from acceptance until the slot is free again, cancelled once a
snoop has hit it, and forward while it holds a forwarded fill instead of a
writeback. A forward slot is
never compared. Two more flags follow a line kept over a fabric reset until
its request word and then its line-ready word have been pushed
(section 8.3). The fabric side never reads these records and the core side
never sees an entry or a tag.

The request FIFO word carries cmd (2), addr (46), attr (8) and the slot of its
kind (5). On the fabric side an entry holds that word and its tag, and the
per-tag state of section 4.4 holds the slot of a read. An entry also records
whether its writeback has been presented and waits for its response, for the
hold of section 4.3. REQ_QUEUE_DEPTH is even, from 24 to 32. Entries and tags
come from two free lists whose lowest free number is picked one clock ahead,
so a presentation never waits on a pick, and both are freed in any order.

4.3 Issue
---------

fab_request pops the request FIFO in order. A read lands in one of six
candidate places. A writeback goes into the writeback table, which has a row
for every write slot, so a writeback never holds up the pop. A row keeps the
line, the attributes and the places that held reads popped before it, and a
place leaves that set when its read is presented or dropped. The rows leave
the table in acceptance order: the oldest moves into a free place when fewer
than three places hold writebacks, which leaves three places to reads. One place lands per clock, and a read that
can land goes first unless no place holds a writeback. A row stays open from
its pop until its writeback is presented or dropped. The table, like the
places, is cleared whenever the fabric side drops its unpresented requests
(a reset of either domain, section 8.3).

A new request is presented only when an entry and a tag are free, and takes
both at the edge at which it is presented. The oldest place that may go is
presented. A request of either kind may pass older writebacks that wait for
their data, in the writeback gate, for a cancel or for the data-out check
below, but only when every older place still waiting is a writeback and none
of them is to its line. A writeback that the gate holds for an inbound
request to its line therefore does not hold the writebacks behind it. In the clock after a place lands, it records which places are older
and which of those hold its line, and a place leaves these records when it
is presented or dropped. A writeback that moves in from the table records as
older the reads popped before it and the writebacks already in places, and
every live place that it did not record as older records it as older in
the same clock, so the places keep one order. A read also records the open rows of its line, which are
writebacks accepted before it and not yet presented, and is held until each
of them has been presented or dropped. Reads therefore keep their order
among themselves, and no request overtakes a writeback of its own line. The age is kept in these records alone, so the lowest free
place takes the next request. A request answered RETRY is fetched again from
its entry eight fabric clocks later into a place of its own and is presented
ahead of new requests with its own entry and tag. A retried request is never
passed, since no new request is presented while it waits.

A writeback, new or retried, is presented only while fewer than three
writeback data jobs are queued in fab_data_out, counting one on the request
pins and one presented in the same clock (the data-out check). Its beat 0
is then presented on fab_dout no later than the sixth fabric clock edge
after the one that presents the writeback, and two clocks later for each
probe-line, forward or cancelled-writeback job that section 6.2 starts ahead
of it. Probe lines can keep coming, one per inbound request, so no bound is
given. While no such job starts ahead, its DONE is not the answer that holds
back the DATA of a read presented after it. The check is registered, which
can only hold a writeback back. A writeback is issued only
when its slot's line-ready has arrived, and only when no captured inbound
request to its line is waiting for a result (the writeback gate). The gate
compares the writeback's line with every inbound request in the result queue
and with the request in the inbound pin register. An inbound request captured
at the edge at which the writeback is presented is ordered after it, so the
gate needs no look-ahead.

No request is presented to a line while a writeback to that line has been
presented and not answered (interface specification, section 4.3). When a
request lands in a place, its line is compared with the entry of every
presented writeback still waiting for its response, and the matching entries
are recorded with the place. A writeback presented later is compared with
every place from the request pin register. A place is held while any entry
recorded with it waits for its response. The compare is exact, so a request
never waits for a writeback of another line.

A cancel arrives in a result and names the write-buffer slot of the cancelled
writeback. The fabric side keeps one cancel bit per write-buffer slot. A
writeback whose bit is set, when it lands or while it waits in a place, is
dropped from the oldest place and never presented. Its data goes out as snoop data, a retried one
frees its entry and tag, and the bit clears at the drop. The bit is set in
the clock in which the result is taken, and the gate opens for the writeback
one clock later at the earliest, so a cancelled writeback is never
presented.

The arbiter owns the bus as described in the interface specification,
section 4.1. The owner may present one request in every clock, which the
mix of reads and writebacks needs (section 10.2). The request line stays up
while a candidate waits on its own checks and no other agent requests, and
for at most eight clocks while the oldest place is a writeback waiting for
its data and no read can pass it, so the bus is not given up and won again
for every short wait.

4.4 Responses and Tag State
---------------------------

fab_response keeps the in-order queue of presentations, each with its entry,
tag, kind and slot. Each response code is handled as below.

==============  ==========================================================
Code            Action
==============  ==========================================================
DATA            read: entry free, the slot's stamp bit set, wait for both
                beats
DONE            writeback: entry and tag free, slot released by a marker
RETRY           entry and tag kept, request to the retry queue; a
                writeback's stamp bit clears
DEFER           read: entry free, the tag waits for DEFER_REPLY
DEFER_REPLY     read: the slot's stamp bit set, wait for both beats
ERROR           read: entry and tag free, fill FIFO with error;
                writeback: entry and tag free, slot released by a marker
==============  ==========================================================

A response whose tag is not the head of the in-order queue, or a reserved
code, is counted in the PROTOCOL register and handled as if it carried the
head's tag.

Each of the 32 tags has the state below, from its presentation until it is
free again. A read's slot, granted state and error flag pass from its tag to
the decode pipeline with its second beat, so the tag can be reused at once.

=================  =====  ====================================================
Field              Bits   Use
=================  =====  ====================================================
slot               5      read-buffer slot of a read
writeback          1      kind
deferred           1      answered DEFER, waiting for DEFER_REPLY
taken              1      DATA or DEFER_REPLY taken, beats awaited
beats              2      beat 0 and beat 1 seen
excl               1      granted exclusive
error              1      double-bit error seen in a beat
=================  =====  ====================================================

The stamp bits of section 5.1 are kept per slot. A read-buffer slot's bit is
set from its read's DATA or DEFER_REPLY until the marker that announces the
read as ordered is written. A write-buffer slot's bit is set from its
writeback's presentation until a RETRY or until the marker that releases the
slot. The bit is already in the stamp in the clock in which the writeback is
on the pins, because an inbound request captured at that edge is ordered
after it.

5. Snoop Path
=============

5.1 Inbound Pin and Stamp
-------------------------

snoop_in captures fab_snp and numbers every inbound request modulo 32.
Configuration packets (UC_READ or UC_WRITE inside the window) go to
cfg_decoder at the pin register and never enter the core domain. READ_LINE,
READ_OWN and INVALIDATE go to the snoop FIFO with the stamp, unless the core
side is down, in which case their result is miss at once. Every other
command gets a miss result at once. Every inbound request takes a place in
the result queue.

The stamp names the slots whose order against the snoop the core side cannot
yet see in its records. Bit s (0 to 31) is set where read-buffer slot s holds
a read answered DATA or DEFER_REPLY that no marker has yet announced. Bit
32 + s (s from 0 to 19) is set where write slot s holds a writeback
that has been presented, has not been retried and has not been released. The
stamp is formed in the clock in which the snoop word is written into the
FIFO, the same clock in which a marker would clear stamp bits, so a snoop
carries the bit of every slot that a later marker announces or releases and
none of an earlier one.

A snoop FIFO word is one of two kinds, listed below.

===========  ===========================================================
Kind         Fields
===========  ===========================================================
snoop        sequence number (5), ownership (1), address (46), stamp (52)
marker       read-buffer slots now ordered (32-bit mask) and write slots
             released (20-bit mask), in the places of their stamp bits
===========  ===========================================================

Newly ordered read slots and released write slots gather in two masks on the
fabric side. A marker is written when a mask is not empty, the FIFO has room,
no snoop is written in that clock and none waits in its result place, in the
same clock in which the stamp bits of its slots are cleared. A snoop stamped
before the marker therefore reaches the compare stage before it with the bits
set, and a snoop stamped after it finds the read ordered in its slot record or
the write slot free. A write-buffer slot is free again only after its marker,
and a read-buffer slot of an ordered read only after its marker has been
taken, so a new request in a slot is never matched by an old stamp. No stamp
names an entry or a tag, so both can be taken again in the clock after they
are freed.

A snoop that finds the snoop FIFO full waits in its result place with its
stamp and is pushed in order later, so markers never cost an inbound request
its place. Both masks are held back while such a snoop waits, because its
stamp was formed before them. A marker is written at most every other fabric
clock, so that a backlog of snoops drains.

A marker waits behind the snoops ahead of it, and a snoop at the head may
wait for a probe slot. A probe slot that carries a modified line is therefore
not returned by a marker but by its own toggle, one per slot, which the
fabric side flips when the slot's data has been sent and which reaches the
core side through a synchroniser (section 7). A write slot that held a
forwarded fill or a cancelled writeback is released by a marker, like that
of a writeback.

5.2 Compare
-----------

The word at the head of the snoop FIFO is loaded into a head register in the
clock after its pointer has been synchronised, so the FIFO's read multiplexer
is not in the compare clock. A marker in the head register is taken in any
clock. It sets the ordered field of the read-buffer slots that it announces
and returns the write-buffer slots that it releases to their free list. A
marker that reaches the FIFO output while a snoop waits in the head register
moves into a marker register and takes effect at that snoop's compare edge,
so it takes no compare clock. A snoop is taken when the probe pin register is
free and a probe slot is free. In that one core clock the snoop's line is
compared with the following:

- every read-buffer slot record that is allocated, not started and not
  capped invalid, and whose ordered field or stamp bit is set;
- every write slot record that holds a writeback, is not cancelled and
  whose stamp bit is clear, including a line kept over a fabric reset from
  its first beat on (section 8.3);
- the request pin register, where it holds a writeback whose record is
  written at the end of that clock.

A read's record does not depend on its tag, so a line that waits in its slot
after the tag is free is compared like any other undelivered read.

The compare has 53 line comparators (32 read slots, 20 write slots and the
pin register) at every REQ_QUEUE_DEPTH. The compare
clock ends at the probe pin register and at one hit register per slot record
and for the pin register. The probe slot's record and the hit slot records
(cap, forward, cancel) are written from the hit registers in the next clock,
and two compares are at least two clocks apart, so every compare sees the
updates of the one before. Fill delivery reads the hit registers as well, so
a fill whose beat 0 loads at the compare edge or in the clock after still
takes that compare's cap and forward. The request pin register is compared
with a waiting probe's line in every clock up to and including the clock
after the probe's transfer edge, which covers every writeback that was
transferred on core_req before the cluster applied the probe. A writeback
that the cluster presents while core_req_wb_ready is low is still the
cluster's, which answers the probe from it (interface specification,
section 5.1).

The outcome of a hit is given in the interface specification, section 5.2.
A read for ownership that is hit gets a pending forward in its record, unless
it already has one, and the probe slot records the number of its read-buffer
slot. The compare takes no write slot for the forward, so it never waits for
one. A writeback that is hit is cancelled in its slot record, and the result
names its slot with the cancel flag. A writeback hit in the pin register is
cancelled as its record is written, and its result carries the cancel flag
as well, because the request word crosses without it.

5.3 Probe Slots and Results
---------------------------

There are twelve probe slots (PROBE_N), and probe slot n owns write-buffer
slot 20 + n. A free slot is picked one clock ahead of the compare. While no
slot is picked, a slot whose toggle is seen is taken by the compare in the
same clock, so the release by toggle costs no pick clock (section 10.1). The
probe slot number (0 to 11) goes out on core_prb_id. A slot is taken when a
snoop is compared and records the sequence number, the command, the line
and the compare outcome, with the hit write slot or read-buffer slot. The probe
response is matched to the slot, combined with the record, and the result
word is pushed into the result FIFO. The slot is freed in that clock unless
the response is modified, in which case its write-buffer slot carries the
line and the fabric side returns the slot by its toggle at the edge at which
the second row of the line is read from the write buffer. A forwarded fill
never holds a probe slot. While the fabric side is down, a modified line
goes to a write slot instead, and the probe slot is freed once the line is
in, or the line stays pinned in its probe slot under a write slot's name
(section 8.3).

A result word holds the fields below.

=========  =====  =========================================================
Field      Bits   Meaning
=========  =====  =========================================================
seq        5      inbound sequence number
hit        1      a clean copy stays
hitm       1      a line follows as snoop data
slot       5      where the line comes from, as the two flags select
cancel     1      slot is the write slot of a cancelled writeback
forward    1      slot is the read-buffer slot of a forwarded fill
=========  =====  =========================================================

With both flags clear, slot is the probe slot's own write-buffer slot
(20 to 31). Data sources are taken in the order cancelled writeback,
forwarded fill, probe response. A forwarded fill is delivered shared or
invalid, so the cluster never answers its probe modified.

5.4 Fill Delivery and Forwarding
--------------------------------

probe_ctrl pops the fill FIFO and reads the two rows of the slot from the
read buffer. Beat 0 goes out one clock before beat 1. The read's fill counts
as started from the edge at which beat 0 loads the core_rd pin register. The
requester and the cap come from the slot record, and the state on beat 1 is
the granted state capped by the record's cap. A compare in the clock in which
beat 0 loads can still add a forward, so the forward is final only after
delivery. A fill with a pending forward then joins the forward copy list, a
list of read-buffer slot numbers in delivery order, and fill delivery goes on
without it.

A write slot is reserved for the copy at the head of the list as soon as
one is free. The copy starts when four conditions hold: the result that names
its read-buffer slot has been pushed, its write slot is reserved, at least
eight core clocks have passed since the previous copy started, and the
cluster owes no line of a modified probe response. The copy is armed one
clock before its first row is read, which keeps the next fill off the read
port, so it never meets the second row of a fill. It reads the two rows from
the read buffer a second time and writes them into the write slot, whose
record is marked held and forward. core_wd_ready is low in the clock of the
arm and the clock after it, so that the write port of the write buffer is
free in the two clocks in which the rows are written. The line-ready word
then names the write slot, the read-buffer slot and the forward flag, and
the read record's forward flag clears.

The write slot is taken at the copy and not at the compare because nothing
bounds how long a forward waits for its fill, and a compare must neither wait
nor fail for want of a slot. When no write slot is free, the copy waits at
the head of the list and takes the first write slot that is freed, ahead of
the core request's reservation (section 4.1). The read-buffer slot stays
held meanwhile, so it still names the forward to the fabric side. Write slots
are freed by DONE and ERROR responses and by snoop data jobs, none of which
waits for a copy, so a waiting copy always gets a slot. The spacing of eight
clocks keeps core_wd_ready low for at most two of the edges that a modified
probe line may take (section 10.1). A copy could otherwise start every eight
clocks while the cluster sends one modified line for every inbound request
at the highest rate: the channel would then carry 0.675 beats/ns against the
0.8 that the lines need, and the cluster's backlog would grow by about 0.3
counted edges per probe until it broke the 6-edge obligation. No copy starts
while a modified line is owed, so the closed edges of a copy never fall
behind a backlog of such lines. A copy is not held back for probes that are
still unanswered, because at the highest inbound rate with an answer time of
3 or 4 core clocks some probe is always unanswered, and copies would then
wait for as long as the inbound stream lasts.

The read-buffer slot is free again after delivery, or after the forward copy,
as soon as its ordered field is set. A read answered ERROR was never ordered,
so its slot is free at delivery. The fill word tells the two cases apart.

5.5 Snoop Results
-----------------

snoop_result keeps the result queue of 16 places in inbound order, each with
the line address, a ready flag and the result. The head leaves on fab_snr
when ready, and its credit is returned. A hitm result queues a snoop data job
with its slot, its two flags and its sequence number.

A line is owed from the departure of its result until fab_data_out starts
its snoop data job, and nothing bounds that time for a forwarded fill or a
cancelled writeback. The credit that would let the fabric send inbound
request P is therefore held back while the line of request P - 32, which
has the same sequence number, is still owed (interface section 4.5).
snoop_result keeps one owed flag per sequence number, cleared at the edge
at which the job starts, and counts the credits it has returned modulo 32.
The credit pulse for request P comes at the earliest one fabric clock after
the job start, and beat 1 of the job is presented three clocks after it,
because the job reads its two rows with no stall. The credit pulse
therefore comes at most two clocks before beat 1 of request P - 32. Request
P is captured two clocks after its credit at the earliest, its line is owed
only once its result has left, and a job that has started is presented
before any job that starts later, so two owed lines never share a
fab_dout_tag. A job is owed at least 16 credits before its number comes
round, so the flags may lag the job by a clock.

At the highest inbound rate the credit for request P is due about 42 fabric
clocks after the result of request P - 32 has left. A forwarded fill can
arrive after that credit is due, so snoop_result tells fab_data_out the
sequence number that the next credit waits for, and the write-slot job with
that number starts next once no probe-line job is ready (section 6.2).

A forward job names a read-buffer slot, and fab_data_out finds its write slot
from the line-ready word of the copy, which names both. The job and the word
may arrive in either order, so fab_data_out keeps, for each read-buffer slot,
the owed job with its sequence number and the write slot of an arrived copy.
The old job of a read-buffer slot must be matched before a new forward of the
slot. A forward's line-ready word that finds its read-buffer slot still
holding an unmatched copy stays in the line-ready FIFO, and a forward result
that finds its read-buffer slot still owing a job stays at the head of the
result queue, until the old pair has been matched. Both waits end, because
the old result and the old word are already on their way, and they cannot
wait for each other, because results are pushed in inbound order. They are
not expected at the nominal clocks. The copy waits for the result's push and
the slot is freed only after the copy, so the old result reaches the result
queue before a new read in the slot can cross in the request FIFO, and it
leaves within 16 fabric clocks. A new copy's word or a new forward's result
needs the new read's presentation, its fill or a new snoop, and two
crossings, which take longer. The protocol models assume these latencies
in place of the two waits (section 14.1).

The write slot of a cancelled writeback is released after its data job has
been sent and the writeback has been dropped, and that of a forwarded fill
after its data job has been sent. Both join the released mask of the next
marker.

6. Data Paths
=============

6.1 Fill Path
-------------

fab_din is captured by the pin register. The next stage computes the four
lanes' syndromes, the following corrects the data and writes row
{slot, beat} of the read buffer, where the slot is the one that the beat's
tag names. Corrected and uncorrectable errors are counted. The tag is free
again at the edge at which the second beat of its line reaches the syndrome
stage, because the fabric uses it for nothing more, and the slot, the granted
state and the error flag travel on with that beat. When both beats of a read
are written and its response has been taken, the fill word is pushed into
the fill FIFO. It carries the slot, the granted state, the error flag and
whether the read was ordered (DATA or DEFER_REPLY, not ERROR).

6.2 Write Path
--------------

core_wd beats are written straight into the write buffer. Writeback beats
go to the write slots in acceptance order, and probe-response beats to
the probe slots in the order of modified probe responses. After beat 1 the
slot is pushed into the line-ready FIFO.

fab_data_out starts at most one job every second fabric clock. A job reads
both rows of its slot, encodes fresh check bits and presents two beats on
consecutive clocks. A job is ready once its line-ready has arrived, or once
the core side can no longer supply its line (section 8.3). Among the ready
jobs it starts the first of the following:

1. a probe-line job (write-buffer slots 20 to 31), the one whose result left
   first;
2. the forward or cancelled-writeback job whose sequence number the next
   inbound credit waits for (section 5.5);
3. a forward or cancelled-writeback job, in the order in which they became
   ready, once every writeback job that was queued when it became ready has
   started;
4. a writeback job, in issue order.

Probe-line jobs go first because only their lines arrive within a bound, and
they go in the order of their results because the slot count of
section 10.1 counts on it. A forward or cancelled-writeback job waits for the
writeback jobs already queued, because those writebacks have been presented
and the fabric answers every later read only after their DONE. The one job
that holds the inbound credits does not wait, because every clock of the hold
can stop the inbound requests. It delays those writebacks by two clocks, and
the probe-line jobs not at all. The data-out
check of section 4.3 keeps at most three such jobs queued, so the wait is at
most six clocks, plus two for each probe-line job that starts in between.
Probe lines come at most one per inbound request, so a run of modified
probes at the highest inbound rate of one request per two fabric clocks can
hold the queued writebacks, and the jobs waiting for them, for as long as
it lasts. A pick of the lowest-numbered slot, as in the RTL
of commit 13c5044, lets later jobs pass an earlier one without limit while
every inbound request carries a modified line, and puts the lines of
cancelled writebacks, whose data has no bound, ahead of every probe line.

7. Crossings
============

Every crossing is a synchroniser or a qualified scheme. Every FIFO is a power
of two deep whatever REQ_QUEUE_DEPTH is, and an assertion checks that each
Gray pointer changes by at most one bit per clock. FIFO words and macro
rows are read only after the pointer that covers them has been synchronised.
No storage of one domain is read by the other except through a FIFO or a
macro. Each crossing is bounded by set_max_delay -ignore_clock_latency with
set_false_path -hold.

The five FIFOs are listed below.

==============  ==========  =====  ============================================
FIFO            Direction   Depth  Word
==============  ==========  =====  ============================================
request         core, fab   8      cmd (2), addr (46), attr (8), slot (5)
fill            fab, core   32     slot (5), exclusive (1), error (1),
                                   ordered (1)
snoop           fab, core   32     kind (1) and the fields of 5.1, 105 bits
result          core, fab   16     fields of 5.3, 14 bits
line-ready      core, fab   32     write slot (5), poison (1), forward
                                   (1), and the read-buffer slot of a
                                   forward or else the write-buffer slot
                                   that holds the line (5)
==============  ==========  =====  ============================================

The request FIFO is only eight deep. A pop reaches the core side's view of
the FIFO within four core clocks, so eight words cover that delay at one
request per core clock together with the three places that core_req_ready
keeps free (section 4.1). The core side reads the FIFO's fill level from its
write pointer and the synchronised read pointer. A deeper FIFO would let
reads hold read-buffer slots while they wait for an entry and a tag.

The level signals below cross through two-flop synchronisers.

================  ==========  ==============================================
Signal            Direction   Meaning
================  ==========  ==============================================
core_hold         core, fab   the core side is in reset, clearing or draining
fab_hold          fab, core   the fabric side is in reset, clearing or
                              draining
probe_free (12)   fab, core   one toggle per probe slot, flipped when the
                              slot's modified line has been read; cleared
                              only with the crossing ends
write_free (20)   fab, core   one toggle per write slot, flipped when the
                              slot's line has left (DONE or ERROR taken, or
                              the second row of its snoop data read);
                              cleared only with the crossing ends (section
                              8.3)
credit_hold       core, fab   the core side is flushing, holds a line
                              pinned in a probe slot or has a kept line
                              waiting for a write slot (section 8.3)
================  ==========  ==============================================

8. Resets
=========

8.1 Synchronisers
-----------------

Each reset port feeds a reset_sync of two DFFASRHQNx1 flops with an
asynchronous clear and a synchronous release, followed by two plain flops
that re-time the assertion. The output of reset_sync therefore changes only
at an edge of its clock, the second after the reset port falls or the third
when the fall comes within a setup time of the first edge. It is the only
register that takes the reset from the port, and every other flop of the
domain, the request, active and hold registers of crossing_reset and the
slot-release toggles of fab_side included, takes it from that output. They
therefore agree on the edge at which the reset takes effect. Everything
uses the synchronised reset synchronously, because ASAP7 has no scan flop
with an asynchronous reset.

8.2 Crossing Reset Handshake
----------------------------

A crossing pointer is never cleared while the other domain may read it, and
a domain leaves reset only after the other domain has cleared its ends for
it. crossing_reset runs a four-phase handshake for its own domain's reset
and answers the other domain's handshake. Every step waits for a signal from
the other domain, so the handshake holds at any ratio of the two clocks and
for a reset of any length. Each domain keeps the registers below.

===============  =============================================================
Register         Behaviour
===============  =============================================================
request          set by the synchronised reset; cleared when the ends are
                 clear, the reset has ended and the peer's acknowledge is
                 still seen; sent to the peer
own_clear        set when the peer's acknowledge is seen while request is
                 high; cleared when the acknowledge is seen low after
                 request has fallen
peer_clear       the peer's request as seen in this domain
acknowledge      peer_clear one clock later, when the ends have reached
                 zero; sent to the peer
clear            own_clear or peer_clear; clears this domain's crossing ends
active           request or own_clear; the reset of the domain's logic
hold             active, peer_clear or this side draining; sent to the peer
===============  =============================================================

A reset of one domain runs as follows.

1. The synchronised reset raises request, active and hold. The domain's
   logic is held in reset and its ports are not ready.
2. The other domain sees request. Its clear stops its logic from using the
   crossings and clears its ends, and acknowledge follows one clock later.
3. The resetting domain sees acknowledge and clears its own ends.
4. Once its reset pin has risen, it lowers request.
5. The other domain sees request low and releases its clear, and
   acknowledge falls one clock later. Its logic stays flushed while it sees
   hold, which the resetting domain keeps high until step 6.
6. The resetting domain sees acknowledge low, releases its clear and leaves
   reset. Its logic stays flushed while it sees the other domain's hold,
   which covers the drain of section 8.3.

Both ends therefore restart from zero, and neither side uses them until the
other has cleared. A domain returns to rest only once the acknowledge has
fallen, so a reset that starts from rest never takes a stale acknowledge for
its answer. hold
rises with request, so the other domain has seen it long before request
falls in step 4, and its flush runs on without a gap from its clear into
hold. A reset that returns during step 5 or 6 sends the domain back to step
3, or to step 2 once the acknowledge has fallen, since its ends have stayed
clear and its hold high. A domain answers the other's request also while it
is in its own reset, so two resets that overlap both complete.

The steps add two synchroniser round trips to a reset. With c the period of
the resetting domain's clock and p that of the other, and the reset pin
falling at t0 and rising at t1, the domain leaves reset no later than
max(t0 + 8c + 5p, t1 + 5c) + 5p + 4c, and after a fabric reset the core
side adds the time it takes to deliver the fills left in the fill FIFO, two
core clocks a fill (section 8.3). Each synchroniser pass is counted as three
clocks of its receiving domain.

The synchronisers of the handshake are not cleared. At power-up their state
and that of the registers above is undefined until both clocks have run, and
an undefined acknowledge could be taken for an answer. At power-up both
resets must therefore be held until each clock has run eight cycles after
both have started. A reset of one domain alone has no such condition.

The probe-slot and write-slot toggles (sections 5.3 and 8.3) are not
pointers and are cleared only for a core reset, by peer_clear on the fabric
side and by own_clear on the core side. A fabric reset leaves them as they
are, so every flip that the fabric side made before its reset reaches the
core side (section 8.3). They do not flip from the clock in which the
synchronised fabric reset rises, because a second row read at that edge
never reaches the pins. A line therefore counts as read only when its second
beat was loaded into the fab_dout pin register no later than the edge at
which the fabric side takes its reset (section 8.1). While
the fabric side is fenced for a core reset and its drain, the toggles stay
still, so that no release of the old core session frees a slot of the new
one.

8.3 Drain
---------

During a core reset the fabric side completes every presented transaction
and drops its fill data. It drops every request not yet presented, with the
entry and tag of a retried one, answers snoops as misses and sends any snoop
data it owes as lost data, a forward whose copy has not arrived included.
Entries and tags are freed as their transactions end, and those of a dropped
retried request with all others when the drain ends. The stamp bits and the
marker masks are cleared, and no marker is written. The fabric side lowers
hold when no transaction of the old session is left.

During a fabric reset the core side first takes every fill word already in
the fill FIFO. The fabric side pushes no fill word after the edge at which
its reset takes effect, the edge at which it also raises its request, so
two core clocks after the request has been seen the FIFO shows every word.
Until it is empty, the core side holds back its acknowledge and the clear of
the FIFO's read end, and delivers those fills as usual. It then completes
with core_rd_error every read whose slot is allocated and not yet
delivered, including reads whose request was still in the request FIFO. It
takes the responses and data of open probes, and frees every read slot
directly, whether or not its marker has come. The drain waits for the line
of every probe answered modified. It does not wait for writeback data,
because the cluster may hold it back until it has been probed. The fabric
side leaves its reset with every entry and tag free and every stamp bit
clear, and the request FIFO is cleared with the other crossing ends.

Every line that may be the only current copy is kept and written back after
the drain. Three core clocks after the flush starts, every write-slot
toggle flipped before the reset has arrived (section 8.2). The value of a
write slot's toggle is recorded whenever the slot is taken, so a slot whose
toggle has not moved since holds a line that the fabric side never
released. Every such held write slot is then kept: a writeback with its
data in or still owed, a cancelled writeback whose snoop data was not read,
and a forward copy. A copy of a fill with a double-bit error is marked
cancelled and is not kept, since its data is lost already. Every other held
write slot is freed. Writeback data still owed arrives later in acceptance
order and is written into its kept slot as usual.

A modified line that the cluster returns for a probe sent before the reset
is the only current copy, because the cluster gave the line up with its
response and the fabric side has lost the result that would have sent it.
While lines are kept, the core side holds one free write slot in reserve. A
probe line whose beat 0 arrives during the flush takes that slot in place of
the probe slot's own write-buffer slot. The slot's record is written with
the probe's line, as held and kept, at beat 0, and the probe slot is freed
once the line is in. The next free write slot is then reserved for the next
kept line. The reservation for the core request gives up its slot when the
reserve is taken in a clock in which core_req_wb_ready is high, because that
slot has then moved into the request pin register, which returns it.

A line that is already in its probe slot's rows, because its beat 0 came
before the core side saw the fabric side go down or found no write slot
reserved, stays in those rows and is pinned. Each probe slot that still
holds a complete modified line once the flush has settled takes the
reserved write slot in turn, after any beat 0 that arrives in the same
clock. The write slot's record takes the probe's line as held and kept, and
the probe slot stays held. The line-ready word of the write slot names the
probe slot's write-buffer slot, from which the fabric side reads the line
for the writeback, for a retry and for any snoop data. The probe slot is
freed with the write slot, by the marker after DONE or ERROR, or by a later
fabric reset. Only the write slot's name is needed, because the stamp,
marker and cancel bits of the fabric side cover write slots 0 to 19 only.

A forwarded fill is the only current copy where its fill for ownership was
(interface specification, section 5.1), and the fill went to the cluster
shared or invalid because of a forward whose result and data the fabric
side has lost. Every entry on the copy list when the fabric side goes down
is therefore kept. Each head is copied into the reserved write slot as soon
as no probe line is owed, without waiting for its result, and the slot's
record takes the read's line as held and kept. A head whose fill had a
double-bit error is dropped. The read-buffer slot of a forward stays held
until its copy is done or dropped.

No kept line is dropped for want of a write slot. Lines that find none,
pinned lines and entries of the copy list, wait after the flush until kept
lines written back before them free a slot, and the reserve then goes to
them in turn. The drain does not wait for them. At most 18 accepted
writebacks owe their data (interface specification, section 2.9), so
besides the slot reserved for the core request at least one write slot is
always free or held by a line that is written back without the cluster.
Kept lines therefore get write slots in turn while no probe is sent,
whatever the cluster holds back. A kept writeback whose line is still owed
is pushed only once its line is in, or once every other kept line has been
pushed and none waits for a slot, because its request would wait in a
place on the fabric side, and three such places stop every writeback
behind them.

The core side keeps both readies low until no kept line waits for a write
slot and every kept request word has been pushed. It raises credit_hold
from its flush until then and until the last pinned slot is free, and the
fabric side returns no inbound credit meanwhile. No probe then waits for a
pinned slot, which keeps the slot count of section 10.1, no inbound request
can meet a kept line that no compare covers, and no snoop cancels a kept
writeback whose request word the fabric side has not yet received.

When the drain ends, the request word of each kept line (a writeback of its
line with attributes 0 and its write slot) is pushed into the request FIFO,
one per clock, lowest slot first, from the second clock after the flush, and
the request words of lines kept later follow as they get their slots. The
slot to push is picked a clock ahead and is not picked during the flush,
which may still add kept lines. Its line-ready word follows in a later
clock once the line is in, as for a writeback accepted from the core. A
line that comes in for a kept slot after the flush is announced this way
only. Both readies stay low until every kept request word is in the FIFO,
so the kept writebacks come before every new request in the FIFO, and the
fabric side presents each of them ahead of every new request of its line.
New requests of other lines may pass a kept writeback that waits, as
section 4.3 allows. A kept line is in the compare from the moment it has a
write slot, so a snoop after the reset that meets it cancels it and
receives its data as for any other writeback. Once both words are pushed it
is an ordinary writeback, and a later fabric reset keeps it again if the
fabric side has not released its slot by then.

After a fabric reset the fabric side returns no inbound credit until the
core side's hold and credit_hold, as seen in the fabric domain, are both
low. The cluster keeps its lines over a fabric reset, and the fabric side
answers every snoop as a miss while it is fenced, so an inbound request
taken during the core side's drain would leave a modified line in the
cluster unseen. The register that opens the credits is cleared only by the
fabric side's reset. A core reset therefore does not stop the credits, and
snoops during it are answered as misses as before.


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
probe response to      FIFO word and pointer (1 core), synchroniser (3   7.36 ns + d, 6.1    7 fab
result                 fab), result queue flag (1 fab), result register  fab clocks          clocks
                       (1 fab)
=====================  ================================================  ==================  =========

The head register takes 1.11 ns of the 1.8 ns that the plan left, because
the FIFO's read multiplexer and the compare do not fit one core clock
together at the slow corner (the placed path was 1.65 ns against 1.06 ns).
Re-snoops take no probe slot and no second round trip, so a result never
waits for another snoop's re-snoop.

Both bounds rest on the cluster's obligations of the interface
specification, section 5.5: every probe taken at the edge after it is
presented, every probe answered exactly A core clocks (at most 4) after its
transfer edge, and beat 1 of a modified line at most 6 core clocks after
that edge.

The probe path leaves 0.67 ns, less than one core clock, so a snoop must be
compared in the first clock in which it reaches the head register. The probe
register is then free, because it takes a probe every second core clock and
inbound requests arrive every 2.25 core clocks at most. A probe slot must be
free as well, which the slot count below provides.

Results leave in inbound order, one per fabric clock, so a result can also
wait behind the result of an earlier probed request and the results of the
requests between them. The worst case has one other request between two
probed ones. Their captures are 5.0 ns apart and the probe path varies by
2.52 ns (2 core clocks and d), so their probes are presented at least 2.48 ns
apart. With a fixed answer time their responses are as far apart, and the
second result is presented at most 7.66 + 2.50 - 2.48 = 7.68 ns after its
response (6.1 fabric clocks). An answer time that varies by one core clock
adds 1.11 ns and gives 8.79 ns, above the limit, which is why the answer
time is fixed.

A probe slot is taken at the compare edge. It is freed once its result is
formed, or, when the probe response is modified, by its toggle after the
line's second row has been read for fab_dout (section 5.3). A forwarded fill
frees its probe slot with the result like a miss, and its line waits for
the fill in a write slot of its own (section 5.4). The lifetime of a slot is
counted from the capture of its inbound request to the edge at which the next
compare can take the slot. The steps for a modified line are listed below.

===============================================  ===============  =========  ==========
Step                                             Clocks           Time (ns)  Total (ns)
===============================================  ===============  =========  ==========
Capture to the compare edge, longest             1 fab, 5 core    7.11       7.11
                                                 and d
Probe transferred                                1 core           1.11       8.22
Beat 1 of the line transferred                   6 core, and 2    8.89       17.11
                                                 with
                                                 core_wd_ready
                                                 low for a copy
Line-ready word and pointer written              1 core           1.11       18.22
Synchroniser                                     3 fab and d      4.05       22.27
Line-ready taken, snoop data job picked          2 fab            2.50       24.77
Job started behind another job's second row      2 fab            2.50       27.27
Two rows read, toggle flipped                    2 fab            2.50       29.77
Toggle synchroniser                              3 core and d     3.63       33.40
Slot taken by the next compare                   1 core           1.11       34.51
===============================================  ===============  =========  ==========

Forward copies start at least eight core clocks apart (section 5.4), so at
most one copy falls between a probe's transfer edge and the beat 1 that the
cluster owes 6 counted edges later. A second copy would have to start within
7 clocks of the first. Each copy keeps core_wd_ready low for two edges,
which the obligation does not count, so beat 1 comes at most 8 core clocks
after the transfer edge.

The result reaches the data job earlier, at 21.57 ns: the response 4 core
clocks after the transfer (12.66 ns), its word and pointer (13.77 ns), the
synchroniser (17.82 ns), the queue flag and the departure that queues the
job (20.32 ns) and the pick. Probe-line jobs go ahead of every other job and
start in the order of their results (section 6.2). A probe-line job of an
earlier request was captured at least 2.5 ns earlier, so by the same steps
its latest ready time is at least 2.5 ns earlier, and by induction it has
started by the latest ready time of the later job. The later job then waits at most for the second
row of a job already started, which the table counts. A miss, clean hit,
writeback hit or forwarded fill frees its slot when its result is pushed,
one core clock after the response (13.77 ns), and the next compare takes it
at 14.88 ns.

A slot is in use from its compare edge, at the earliest 4.58 ns after the
capture (1 fab and 3 core), until the release above. Inbound requests are
captured at least 2.5 ns apart, so the slots in use at one time belong to
requests captured within a window of the release less 4.58 ns, and the count
needed is the window divided by 2.5 ns, rounded down, plus one. The counts
are listed below.

======================================================  ===========  ==========  =====
Probes at the highest inbound rate                      Release      Window      Slots
======================================================  ===========  ==========  =====
Every probe a miss, clean hit, writeback hit or         14.88 ns     10.30 ns    5
forwarded fill
Every probe a modified line                             34.51 ns     29.93 ns    12
Every probe a modified line, A = 1 and beat 1 two       30.06 ns     25.48 ns    11
clocks after the transfer, a copy in between
======================================================  ===========  ==========  =====

Twelve slots (PROBE_N) therefore hold the probe bound at the highest inbound
rate with every probe carrying a modified line, for every cluster that keeps
the obligations. The margin is small: the window is 0.07 ns short of the
2.5 ns step that would need a thirteenth slot, and it already contains d at
each of its three crossings. In the third row the line, not the result,
sets the release: the line is ready for its job at 20.32 ns, the result at
18.24 ns.

The write buffer holds 32 lines, so twelve probe slots leave twenty write
slots (WB_SLOTS) for writebacks and forwarded fills, and probe slot n owns
write-buffer slot 20 + n. core_prb_id and core_prs_id are four bits wide.
The budget of the twenty write slots is in section 10.2.

10.2 Throughput and Queue Depth
-------------------------------

One request and one 64-byte line per two fabric clocks each way is
25.6 GB/s at 800 MHz. A line is two beats, so the goal of 2.0 fabric clocks
per line holds only while fab_din and fab_dout are never idle in the
measurement window. Reads at one per two clocks fill fab_din. Writebacks and
snoop data share fab_dout, so the writebacks needed are one per two clocks
less the rate of snoop data. fab_req carries one request per clock and
fab_rsp_in one response per clock, and the reads and writebacks of the
workload in section 10.3 load each to 0.9.

Each request holds the resources of section 4.2 for a time set mostly by the
fabric. The bench fabric sends beat 0 of a read 24 fabric clocks after the
request is presented, and DATA four clocks before beat 0. It answers a
writeback after both of its beats and, like every response, after the
responses to all earlier requests, so a writeback presented just after a read
gets DONE about 20 clocks after its own presentation. The demand for a
resource is the sum over reads and writebacks of rate times holding time, and
it must fit the resource's count.

The RTL of commit 13c5044 bound entry, tag and read-buffer slot into one
number, returned through a marker after delivery. Its workload run (64
lines, seed 7) was repeated with the tags traced in a copy of the bench that
is not kept. The lifetimes below are averages in fabric clocks over the tags
allocated in the window.

==============================  ==========  ==========  ==========  ==========
Step                            Read, 32    WB, 32      Read, 24    WB, 24
==============================  ==========  ==========  ==========  ==========
Queued before the fetch         12.5        11.3        8.0         6.1
Fetch to presentation           6.9         5.7         6.9         6.1
Presentation to response        21.5        20.2        21.3        19.0
Response to fill pushed         12.1                    11.9
Fill FIFO crossing              3.6                     3.5
Delivery on core_rd             1.8                     1.8
Delivery to release FIFO        0.5                     0.6
Release FIFO crossing           2.5                     2.5
Release to marker written       1.5         1.5         1.5         1.5
Marker to free list             3.1         3.1         3.1         3.2
Total                           66.0        41.8        61.1        35.9
==============================  ==========  ==========  ==========  ==========

At depth 32 the run allocates 0.340 reads and 0.217 writebacks per fabric
clock, which hold 22.6 and 8.2 tags on average, and 1.2 tags are free. It
gives 2.924 fabric clocks per line in, 3.421 per line out, 2.013 per request
out and 2.000 per request in. At depth 24 (the bench's depth-24 wrapper of
that commit) the figures are 3.468, 4.060, 2.443 and 2.000. Of the 2,938 clocks at depth 32 in
which a request could be presented, 811 (28%) waited behind a writeback of
the same group of lines, 371 (13%) waited in the writeback gate and 180 (6%)
dropped cancelled writebacks. That RTL's hold counted writebacks in 64
groups of lines, one line to a group over 64 lines. The same run over 256 lines
with 10% of snoops aimed at held lines waits behind a writeback of its group
in 1,192 of 2,935 clocks (41%), more than over 64 lines, and gives 3.488
fabric clocks per line in.

The wait before the fetch comes from the head of the stream waiting behind a
writeback, which the exact same-line hold of section 4.3 and a workload
without same-line reads (section 10.3) remove. The rest is set by the fabric
and by the crossings. Separating only the read-buffer slot from a tag that is
still taken at acceptance and returned through a marker once the fill is in
its slot would hold a read's tag for about 45 clocks (8 to present, 31 on the
fabric with a line of backlog, 6 to return) and a writeback's for about 37.
At the 0.5 reads and 0.4 writebacks per clock of section 10.3 that is 36.9
tags, more than 32 at every depth. The tags are therefore taken at
presentation and freed on the fabric side, and an entry is held only through
the in-order phase.

The holding times below count from the edge at which the request is
presented, or for a slot from its acceptance, up to the edge at which the
resource can be taken again. They include one line of backlog on each data
channel, two clocks, which a channel needs so as never to be idle. A
deferred read holds its tag about 13 clocks longer, 0.2 tags at a DEFER rate
of 3%.

====================  ==========  ==========  ===================================
Resource (count)      Read        Writeback   Demand at 0.5 reads and 0.4
                                              writebacks per clock
====================  ==========  ==========  ===================================
Tag (32)              32          25          16.0 + 10.0 + 0.2 = 26.2
Entry                 24          25          12.0 + 10.0 = 22.0
Read slot (32)        48                      24.0
Write slot (20)                   36.6        14.6, and 18.5 with snoop lines
                                              (below)
====================  ==========  ==========  ===================================

A read holds its tag for 24 clocks until the fabric sends beat 0, four more
until its second beat reaches the syndrome stage, two until the tag can be
presented again and two of backlog. A read's entry is free at the decode of
its DATA, about 22 clocks after presentation as measured above, and can be
presented again two clocks later. A writeback holds its entry and its tag for
about 21 clocks to the decode of its DONE, as measured above, two more and
two of backlog. A read holds its slot from acceptance for 8 clocks to
presentation, 31 to the fill push, two of backlog, 3 to cross, 3 to deliver
and one for the pick. A writeback holds its slot for 8 clocks to
presentation, 21 to DONE, two of backlog, 4.6 for the marker as measured
above and one for the pick.

The twenty write slots also hold the lines of cancelled writebacks and
forwarded fills until their snoop data has been sent. The workload supplies
about 0.1 snoop lines per clock (section 10.3), shared in a proportion that
the bench has not measured between modified probe responses, which use probe
slots, and these two. The table below gives the demand on the write slots
with the whole 0.1 on each of the two in turn.

=====================================  ==========  ======  ==================
Holder                                 Per clock   Clocks  Write slots
=====================================  ==========  ======  ==================
Writeback presented                    0.4         36.6    14.6
Cancelled writeback                    up to 0.1   29      up to 2.9
Forwarded fill, from its copy          up to 0.1   17.5    up to 1.8
Reservation for the next core request                      1.0
Total, all snoop lines cancelled                           18.5 of 20 (93%)
Total, all snoop lines forwarded                           17.4 of 20 (87%)
=====================================  ==========  ======  ==================

A cancelled writeback is hit at the latest when it would have been presented,
8 clocks after acceptance. It then holds its slot about 11 clocks until its
result leaves, 2 behind a job already started, 2 for its rows, 4.6 for the
marker and one for the pick. A forwarded fill takes its slot at the copy and
holds it for the copy and the line-ready word (3 core clocks), the
synchroniser (3 fab and d), 2 to take the word and pick the job, 2 behind a
job already started, 2 for its rows, 4.6 for the marker and one for the pick.
Its result has normally left by then, since the copy comes after delivery.
The copies are spaced eight core clocks apart (section 5.4), which allows
0.14 of them per fabric clock.

The read port of the read buffer sets a lower limit on copies. It reads one
row per core clock, 0.9 rows/ns, and fill delivery needs 0.8 rows/ns at the
goal, which is 89% of the port and leaves 0.125 rows per fabric clock. A
copy takes its two rows and the arm clock ahead of them, in which no fill
may start, so copies fit only below 0.042 per fabric clock. The workload
run at commit 5d9275c, with counters on the port added to a copy of the
bench that is not kept, gave the figures below for its window of 3,000
fabric clocks (3,376 core clocks).

=====================================  ============  ======================
Port use                               Core clocks   Per fabric clock
=====================================  ============  ======================
Fill rows (1,434 lines)                2,868         0.956 rows
Forward copies (36), rows and arm      at most 108   0.012 copies
Idle                                   at least 400
=====================================  ============  ======================

The copies used 29% of the spare capacity that the port has at the goal,
and their rate is 0.29 of the limit. The 36 copies were 12% of the 308 snoop
lines of the window, of which 246 came from modified probe responses and 26
from cancelled writebacks. Over seeds 1 to 16 of the same run the window
held 33 to 54 copies, at most 0.018 per fabric clock or 0.43 of the limit.
The row of the table above with every snoop line forwarded (0.1 per fabric
clock) is therefore a bound on the write slots only. The collide run copies
160 fills in its window, 0.053 per fabric clock, which its fill rate of one
line per 3.1 fabric clocks leaves room for. A workload that forwarded that
many lines at the goal's fill rate would slow fill delivery.

A forwarded read also holds its read-buffer slot until its copy, about 3
clocks more while a write slot is free, which adds at most 0.3 to the 24.0
read slots in use (at 0.1 forwards per clock).

The budget at each depth is given below. The tags and the buffer slots do not
depend on REQ_QUEUE_DEPTH.

===============  ============  ===========  ==============  ==========================
REQ_QUEUE_DEPTH  Entries used  Entries      Tags used       Goals by this budget
                               spare        (of 32)
===============  ============  ===========  ==============  ==========================
24               22.0 (92%)    2.0          26.2 (82%)      met, with 2 entries spare
26               22.0 (85%)    4.0          26.2 (82%)      met
28               22.0 (79%)    6.0          26.2 (82%)      met
30               22.0 (73%)    8.0          26.2 (82%)      met
32               22.0 (69%)    10.0         26.2 (82%)      met
===============  ============  ===========  ==============  ==========================

The budget counts averages only. The channels stay busy only while the
spare tags and entries cover the swing in the number of writebacks in
flight. At depth 24 the two spare entries are the thinnest margin of the
design, and the goals count as met there only when the workload run at
that depth shows them.

The workload of section 10.3 offers more lines out than fab_dout carries,
so the write slots are full by design: a writeback is accepted whenever one
is freed, and the excess waits in the cluster. Reads do not need a write
slot (section 4.1), and writebacks wait in the writeback table, not in the
candidate places (section 4.3), so the write slots no longer limit reads.
A writeback then holds its slot for about 3.5 clocks until its data, 4
until its line-ready word is taken, its wait in the table, about 21 from
presentation to DONE (the fabric answers it after the read presented before
it) and about 10 for the marker and the pick. At 0.38 writebacks per clock
the slots outside the table hold about 15 writebacks, and the table keeps
the rest. In the workload run of the default seed on the RTL of the
writeback change with two writeback places (section 15.5), measured with
counters on a copy of the bench that is not kept, 19.6 of the 20 write slots were held on average,
the table held 7.4 writebacks and the places 1.2, and core_req_wb_ready was
low in 2,312 of 3,375 core clocks and core_req_ready in 1,226.

The workload runs of the bench (``bench +test=workload +period_ns=1.111
+seed=N``) gave the figures below, in fabric clocks, over seeds 1 to 16 at
depth 24. fab_din is busy in every clock of every window. With two writeback
places (RTL of commit a8eaff1) a writeback held by the gate often held the
only other one, and fab_dout idled in 7 to 39 clocks of the 3,000. With
three places (RTL of commit 7f8d01c) it idles in 0 to 8, and line out stays
just above the goal. The third place is taken only in clocks in which no
read lands, since a read takes a freed place ahead of a move from the
table. During a run of reads, a writeback held by the gate therefore still
holds the writebacks behind it in the table.
At depth 32, with three places, ``make bench-depth32`` at commit e4638d3
gave 2.000 per line in on every seed and 2.000 to 2.004 per line out (2.001
on seed 7).

==================  ========  ===============  ==========================
Writeback places    Line in   Line out         Line out, default seed (7)
==================  ========  ===============  ==========================
two (a8eaff1)       2.000     2.005 to 2.026   2.019
three (7f8d01c)     2.000     2.000 to 2.005   2.002
==================  ========  ===============  ==========================

10.3 Workloads
--------------

The throughput goals are claimed over the sustained workload of the bench
run ``workload``. It stands for a cluster that streams through a working set
larger than its caches right after a phase of writes, so that its caches are
full of modified lines. Each fill displaces the least recently used modified
line, which is written back, and snoops of other agents take further modified
lines from the cluster on top of those writebacks. Lines out are then offered
faster than lines in, and both directions are offered faster than one line
per two fabric clocks. The run's settings are listed below.

===========================  ===================================================
Property                     Setting
===========================  ===================================================
Window                       3,000 fabric clocks after 600
Store                        1,024 modified lines held by the cluster when the
                             traffic starts, owned by the unit on the fabric
                             with memory stale
Reads                        a read ready in every core clock, 85% for
                             ownership and 15% shared, waiting in a slot of
                             their own apart from the displaced writebacks
Line states                  a shared read is granted exclusive when no other
                             agent holds the line, and the cores modify every
                             line they hold exclusive
Writebacks                   every fill displaces the oldest modified line of
                             the cluster, which is written back ahead of the
                             next read unless a snoop has taken it, one
                             writeback per read
Inbound requests             one per two fabric clocks while a credit is held,
                             at least 95% of them snooped (READ_LINE 45%,
                             READ_OWN 40%, INVALIDATE 15%)
Snoops on held lines         30% of snooped requests aim at a line that the
                             cluster holds or that the unit has in flight,
                             about one inbound request in four then supplies a
                             line (modified probe response, forwarded fill or
                             cancelled writeback)
Footprint                    8,192 lines
Read after own writeback     none, since a core does not read a line within
                             256 fabric clocks after presenting its writeback
Fabric                       read latency 24, DEFER on 3% of reads, 20% of
                             beats interleaved, no RETRY, ERROR, other agent or
                             priority agent
Probe ready                  low in 2% of the core clocks in which no probe is
                             presented, so the cluster keeps the obligations of
                             the interface specification, section 5.5
===========================  ===================================================

A fill adds one modified line to the cluster and displaces another, so fills
leave the store at its size. Only snoops take lines from it, at about 0.14
lines per fabric clock, and a place that a snoop has freed is not refilled.
The 1,024 lines (64 KB) therefore last about 7,400 fabric clocks, twice the
3,600 clocks of traffic before the window closes, and the store still holds
more than half of its lines at the end of the window. The rates
of the mix do not decay within the window, and a cluster is in this state
after any phase that has written more than 64 KB, such as a buffer copy, for
as long as it then streams through new data.

The offer of each direction is counted on the cluster's side over the
window. core_req carries one request per core clock, so each core clock in
which a read stands ready, presented or waiting behind a writeback, counts as
one line offered in. Lines offered out are the writebacks made by
displacement and the modified lines that the cluster supplies to probes,
whether or not the unit has accepted them yet. A writeback that is withdrawn
because a probe took its line is counted once, as a probe line. The offers
at the full read rate of one read per two fabric clocks are listed below.

=========  =====================================  ==============  ==============
Direction  Offer                                  Lines per       Margin over
                                                  fabric clock    0.5
=========  =====================================  ==============  ==============
In         a read ready in all 3,375 core clocks  1.125           0.625
           of the window
Out        0.5 writebacks and 0.10 to 0.12        0.60 to 0.62    0.10 to 0.12
           modified probe lines
=========  =====================================  ==============  ==============

The writebacks follow the reads that the unit accepts, so the offer out is
the accepted read rate plus the probe lines. It stays at 0.5 or more only
while the unit accepts about 0.4 reads per fabric clock or more (2.5 fabric
clocks per line in). The cluster presents the writeback at the head of its
queue while core_req_wb_ready is high, and otherwise a read in its place,
as the interface specification, section 2.9, allows. Reads are then taken
while the write slots are full, and the queue of displaced writebacks not
yet accepted grows by the excess of about 0.1 lines per fabric clock, which
is intended.

At the goal fab_dout carries writebacks at 0.5 lines per clock less the
snoop lines, about 0.35, and fab_req then carries about 0.85 requests per
clock. The snoop lines that hold write slots, cancelled writebacks and
forwarded fills, stay at about 0.03 per fabric clock, within the budget of
section 10.2. Modified probe responses use their probe slots.

The run checks its own mix over the window and fails with ``BENCH ERROR``
under any of the conditions below.

==============================================  ===============================
Measure over the window                         Required
==============================================  ===============================
Lines offered in per fabric clock               at least 0.5
Lines offered out per fabric clock              at least 0.5
Writebacks made per read accepted               0.95 to 1.0
Lines of snoop data per inbound request         0.20 to 0.40
Share of inbound requests snooped               at least 95%
Reads accepted while a writeback of their       none
own line is open
==============================================  ===============================

Every fill displaces one modified line while the store lasts, so fewer than
0.95 writebacks per read means that the store ran out or that the victims
were clean. The snoop lines are the excess on fab_dout. Their lower bound
keeps at least 0.1 lines per fabric clock on top of the writebacks. The
share rises with the lines that the unit holds in flight, because snoops
cancel writebacks that wait in the writeback table. Seeds 1 to 16 give 0.28
to 0.33 on the RTL of release 1.2. The upper bound of 0.40 keeps the snoop
lines below 0.2 per fabric clock and shows a change in the snoop model.
The run prints the six FIGURE lines of the goals, the offer per direction,
the writebacks queued and the modified lines held at both ends of the
window, the idle clocks of fab_din and fab_dout, and how many snoop lines
came from modified probe responses, forwarded fills and cancelled
writebacks.

The run snoop_lines doubles the snoop lines to 0.30 per fabric clock (0.60
per inbound request, 0.11 of them probe lines, at seed 7). On the RTL of
release 1.2 a writeback's DONE there holds the DATA of 125 reads per window
at seed 7 and of 78 to 146 over seeds 1 to 16, against section 4.3 and
design review W5. The job order of section 6.2 lets forward and
cancelled-writeback jobs that became ready before a writeback was presented
go ahead of it, and the job that the next inbound credit waits for also goes
ahead of the queued writebacks. That run is a listed miss. The snoop-line
rate at which such holds begin was not measured.

A read queued behind a writeback of its own line is legitimate, but it waits
for that writeback's DONE and stops the requests behind it, so it does not
stand for sustained traffic. It gets the run ``collide``, which keeps the
settings that the workload run had at commit 13c5044: 64 lines, half of the
snoops aimed at held lines, writebacks in half of the requests for which the
cluster holds a modified line, 60% of owned lines modified, and reads allowed
right behind the writeback of their line. Its figures print as
``collide_fab_clocks_per_line_in``, ``collide_fab_clocks_per_line_out``,
``collide_fab_clocks_per_request_out`` and
``collide_fab_clocks_per_request_in`` and are not claimed against the goals.
Both snoop bounds are checked in it as in every run.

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

The timed sequence, the place of each OCC's control bits on its chain and
the encoding of the pulse count are given in the test datasheet
(``doc/test.rst``).

13. Size
========

The workload figures of section 10.2 at depth 24 and at depth 32 differ by
at most 0.016 fabric clocks, so REQ_QUEUE_DEPTH is 24, the depth nearest the
planned size. The flow's synthesis (Yosys, SS Liberty, flops kept by name)
of the RTL of commit 67e7de0 at depth 24 gave the counts below, and the
floorplan and scan stages of route-9 the outline and the chains.

======================  ==============
Figure                  Depth 24
======================  ==============
Cells                   100,033
Flops                   19,914
Core-domain flops       6,477
Fabric-domain flops     13,425
Core to fabric ratio    0.479
Chains                  5 core, 11 fabric, 1,217 to 1,283 flops (5.1% apart)
Side of the L           210.06 um at 52.9% starting utilisation
Bounding box            44,125 um2
======================  ==============

The planned size is therefore 100,033 cells, not the 50,000 of the first
estimate, and 33 cells above the ceiling of twice that estimate. Every pin,
skid, FIFO and ECC stage of the 256-bit paths is a register, ASAP7 has no
flop with an enable, so each held register also takes a multiplexer, and
the separation of section 4.2 keeps a line address for each of the 52
buffer slots, a request word for each in-order entry and a 52-bit stamp in
each snoop FIFO word. The RTL of commit 13c5044, before the separation,
gave 70,367 cells at depth 24 and 75,055 at depth 32, and that of commit
e6dca60, before the lines kept over a fabric reset, 95,226. The core to
fabric ratio lies 0.021 below the limit of 0.500 that five core and eleven
fabric chains allow, so a change that adds core-domain flops must be
checked against it.

``make unit-cells`` synthesises the same RTL with the hierarchy kept and
gives the cells of each unit below. Nothing is optimised across unit
boundaries there, so its total, 104,996, lies 5.0% above the flat count.

==========================  ==========  =========
Unit                        Cells       Flops
==========================  ==========  =========
slot_table                  18,103      3,042
snoop FIFO                  14,157      3,408
fab_request                 10,639      1,275
snoop_result                9,740       1,953
req_queue (in-order)        8,777       1,676
fab_data_out                8,681       1,925
probe_ctrl                  7,549       1,250
fab_response                5,133       997
snoop_compare               4,469       218
fab_data_in                 3,669       966
cfg_decoder                 3,147       742
other crossing FIFOs        6,996       1,520
core_port                   2,045       666
other units and glue        1,891       276
Total                       104,996     19,914
==========================  ==========  =========

14. Verification
================

The bench is self-checking and written from this specification and the
interface specification. The reference model in ``model/`` gives the
expected outcome of every snoop and the throughput and latency figures. The
runs and what each covers are listed in ``tb/README.rst``.

14.1 Protocol Models
--------------------

Two Murphi models in ``model/murphi`` check the protocol of the separated
slots, entries and tags exhaustively with one line: one of the messages
between cluster, unit and fabric, and one of the snoop, probe, result and
fill pipeline clock by clock. They check ownership, fresh data, order, the
slot rules of sections 4.2 and 5.1 and, for the message model, deadlock.
Both models have a ready per kind of request, with a writeback that the
cluster may withdraw while core_req_wb_ready is low, and answer a
writeback only after its beats. The message model also pops writebacks
into a writeback table and holds a read behind a writeback of its line
that waits there. ``make model`` runs both. The figures below come from
``make model THREADS=6`` at commit 8c560ad.

==========  ======  ===========  ==========  ========
Model       Result  States       Rules       Time (s)
==========  ======  ===========  ==========  ========
messages    pass    10,887,159   46,178,541  63
pipeline    pass    3,674,038    14,247,109  13
==========  ======  ===========  ==========  ========

The models found the points below on this design. The sizes, the
decisions taken in writing the models and what they leave out are given
in ``model/README.rst``, and every counterexample is a directed case in
``tests/cases/murphi_cases.rst``.

- The forward table of section 5.5 can hold two jobs for one read-buffer
  slot when the old copy's line-ready word is still crossing as a new
  forward's result leaves (case M12). Latencies exclude it, and the models
  assume them, so the second order and its assertion were added to
  section 5.5.
- A read-buffer slot of an ordered read must stay held until its marker
  has been taken (case M10), a write slot must return only through a
  marker (case M11), and a marker in the marker register must act after
  the compare of the snoop that it waits behind (case P7). The design
  keeps all three.
- With the head register and the result queue flag, the pipeline model
  meets both snoop bounds at the seventh edge, with no edge to spare.
- A read that lands while a writeback of its line waits in the writeback
  table must record that writeback's write slot and wait until it is
  presented or dropped. Without the record the read passes the writeback
  and is answered with stale memory data (case M13).
- The request pin register holds a writeback only when core_req_wb_ready
  was high at its edge, and the compare skips one that was not
  transferred. The cluster answers the probe from that writeback and
  withdraws it.
- The models cover neither a read passing a writeback of another line
  nor the count of writeback data jobs in fab_request, because both need
  a second line or time.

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
eco          7_3_eco.odb           Slew, load, setup and hold repair on
                                   the extracted routes, touched nets
                                   rerouted
             7_4_eco.odb           Setup repair by cell choice and hold
                                   repair on the extraction of 7_3_eco,
                                   touched nets rerouted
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

The tree builder may leave a flop that stands alone among the other
domain's flops far from its driver, or on a net of a higher level of the
tree. Every flop more than 30 um from its driver, or on a net that also
drives tree buffers, is therefore moved onto the net of the nearest leaf
buffer of its domain, where that buffer stands nearer. In route-18 such a
flop, 58.6 um from a fourth-level buffer, had 66.6 ps of clock slew at TT,
over the 60 ps limit.

Once the trees are built, each OCC's pulse gate, bypass mux and shift mux
stand at its tree's root, and a BUFx12f repeater halfway along the wire
from the clock port buffer drives the pulse gate and the bypass mux. The
OCC's flops on the raw clock stay on the port buffer, beside the pin.
Without the repeater the edge at the bypass mux took 116 ps at SS, and the
mux's fall delay then exceeded its rise delay by 21 ps, which narrowed the
functional clock's low phase at a leaf by 33 ps in route-12.

Every cell of the clock path is SLVT: the clock port buffers and repeaters,
the OCC muxes and pulse gates, and the tree buffers. The RTL instantiates the OCC cells
in LVT, and the scan stage swaps them for their SLVT twins. SLVT cells are
kept out of every repair, so the share of SLVT stays at a few hundred
cells.

The insertion delay from a clock pin splits into the port and its input
buffer, the repeater, the two OCC muxes and the tree. The clock pins lie on the south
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
repairs slew, load, the test-tree fanout and func-mode setup and hold, and
routes again only the nets whose pins were added, moved or resized. That
setup repair times the nets it adds on placement estimates, which in
route-18 were 18 ps better than their extraction and left -2.7 ps at SS. A
second round therefore extracts the first round's routes and repairs setup
by cell choice alone (size, pin swap and threshold voltage), which adds no
net to a setup path, then hold, and routes the touched nets again. Fillers of the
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
                         each, lengths within 10%, reset synchronisers off
                         them) and the SLVT share of at most 25% on the
                         final database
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

The architecture changes after the freeze are listed below with their
reasons. A change is in the RTL only once ``runs/`` records it.

================  ==========================================================
Change            Content and reason
================  ==========================================================
Separation        Slot, entry and tag are separated. Read-buffer and
                  write-buffer slots, taken at acceptance, carry the snoop
                  compare. In-order queue entries (REQ_QUEUE_DEPTH) and 32
                  fabric tags are taken at presentation on the fabric side,
                  and a read's tag is free once its beats are in. A request
                  FIFO replaces the tag and release FIFOs, and the writeback
                  hold compares exact lines (sections 4, 5, 6.1, 7, 8.3 and
                  10). The sustained throughput goals missed at depth 32
                  (2.924, 3.421 and 2.013 fabric clocks per line in, line out
                  and request out against 2.0) and at depth 24 (3.468, 4.060
                  and 2.443), because a read's tag lived 66 fabric clocks and
                  the hold stopped requests behind writebacks of other lines
                  (section 10.2).
Probe slots       Twelve probe slots at write-buffer slots 20 to 31 and
                  twenty write slots. A forwarded fill frees its probe slot
                  with its result and takes a write slot at its copy, and
                  copies start eight core clocks apart. Probe-line jobs start
                  first and in the order of their results, and the result
                  and line-ready words name the read-buffer slot of a forward
                  (sections 5.3, 5.4, 6.2 and 10.1). Eight slots held the
                  probe bound only while no line was supplied. At the
                  highest inbound rate with every probe modified twelve are
                  needed, and a forwarded fill held its slot for a time
                  that nothing bounds. In the workload run of seed 5 seven
                  such slots at once delayed a probe to 9.2 core clocks
                  (``runs/bench_probe_slots.rst``).
Reset handshake   The crossing reset completes on an acknowledge from the
                  other domain (section 8.2), and the probe-slot toggles are
                  no longer cleared by a fabric reset. The old handshake took
                  a clear still held for one reset as the acknowledge of the
                  next, so with the core clock at 8.888 ns or the fabric
                  clock at 10 ns the unit bench ``make reset-test`` read
                  words twice and saw domains leave reset too early
                  (``runs/reset_handshake.rst``).
Kept lines        A modified probe line whose first beat arrives during a
                  fabric-reset flush is kept in a write slot, compared like
                  a writeback and written back after the drain, and no
                  inbound credit is returned until the core side has
                  drained (section 8.3). Before, such a line was dropped
                  although it could be the only current copy (review S5),
                  and the first inbound request after a fabric reset was
                  answered as a miss (``runs/rtl_kept_lines.rst``,
                  ``runs/rtl_fabric_order.rst``). The request words of
                  kept lines are pushed from the second clock after the
                  flush, with the slot picked a clock ahead, because the
                  push missed setup by 19.1 ps in route-7. The core
                  request's reservation gives up a slot that the reserve
                  for kept lines takes while core_req_ready is high. It
                  had kept the slot, which the pin register also returned,
                  so one write slot went to two kept lines
                  (``runs/rtl_reset_lines.rst``, section 6).
Request order     A read may pass older writebacks of other lines that wait
                  for their data, the writeback gate or a cancel (section
                  4.3). With the separation alone the sustained workload gave
                  2.092 and 2.135 fabric clocks per line in and out, because
                  requests waited behind writebacks whose data was late
                  (``runs/rtl_fabric_order.rst``).
One register      drop_tag, line_tag and the compare's registered ownership
per next state    and probe slot became wires from the registers that held
                  the same next state (fab_req_tag, rb_waddr and the probe
                  pin register). Synthesis had merged each pair, and the
                  rtl check found 14 RTL registers with no netlist partner
                  (commit 13c5044).
Queue depth       REQ_QUEUE_DEPTH is 24, the depth in the accepted range
                  nearest the planned size (section 13). The workload
                  figures at 24 lie within 0.016 fabric clocks of those at
                  32, so the smaller depth costs no throughput.
Pinned lines      A modified probe line that is already in its probe slot's
                  rows at a fabric reset, and that the fabric side has not
                  read, is kept under a write slot whose line-ready word
                  names those rows. Inbound credits wait until such lines
                  are written back, and the probe-slot toggles stop with the
                  synchronised fabric reset (sections 7, 8.2 and 8.3).
                  Before, the line stayed in its probe slot and was lost
                  although it could be the only current copy (review S5,
                  ``runs/rtl_reset_lines.rst``).
Kept writebacks   Every write slot whose line has not left at a fabric
                  reset is kept, a writeback whose data is still owed
                  included, and the data is written into the slot when it
                  comes. At most 18 writebacks owe their data, kept lines
                  that find no write slot wait after the flush with the
                  readies and credits closed, and fills already in the fill
                  FIFO are delivered (section 8.3, interface 2.9 and 7.1).
                  Writebacks not yet done had been dropped, a kept line that
                  found no write slot was lost, and complete fills were
                  completed with an error, although each could be the only
                  current copy (``runs/rtl_fabric_reset.rst``).
Kept forwards     A forwarded fill whose snoop data the fabric side has not
                  sent at a fabric reset is kept and written back: the copy
                  list is copied out during the flush or after it, and a
                  copy already in a write slot is kept when the write-slot
                  toggle of that slot has not moved (sections 7, 8.2 and
                  8.3). Before,
                  the forward was dropped, although a fill for ownership can
                  be the only current copy (review S5,
                  ``runs/rtl_reset_lines.rst``).
Register heads    The forward copy list's head is held in a register, the
                  probe-line order of fab_data_out takes a new job from
                  registered insert flags, and a job's sequence number is
                  written a clock after its owed flag. The lines kept over
                  a fabric reset had lengthened two paths, and the
                  placement of route-8 missed setup by 166.4 ps on core_clk
                  (copy list into the read-buffer address and the write
                  lines) and by 28.8 ps on fab_clk (snoop result into the
                  probe-line order and the sequence numbers). Each change
                  keeps every output in the same clock, because the head
                  register is loaded with the entry that joins, the order
                  read through the registered flags equals the old order,
                  and a sequence number is read only through a pick made
                  two clocks after its set.
Writeback path    A writeback is accepted on a ready of its own,
                  core_req_wb_ready, and reads on core_req_ready without a
                  write slot. On the fabric side writebacks wait in a
                  table of one row per write slot, move into at most three
                  candidate places in acceptance order, and are presented
                  only while fewer than three writeback data jobs are
                  queued. A writeback may pass an older one of another
                  line that the writeback gate holds, as reads may.
                  Forward and cancelled-writeback jobs wait for the
                  writeback jobs queued ahead of them (sections 4.1, 4.3
                  and 6.2, interface specification 2.9 and 5.1). With the
                  workload of section 10.3, which offers more lines out
                  than fab_dout carries, the RTL of commit 67e7de0 gave
                  2.648 fabric clocks per line in (default seed), because
                  reads waited at the single core_req_ready behind
                  writebacks, and with the former mix fab_din idled where a
                  read's DATA waited behind a writeback without DONE
                  (``runs/rtl_throughput.rst``). The change gives 2.000 per
                  line in over seeds 1 to 16 at depths 24 and 32. It was
                  reviewed before its RTL (design review, section 1.4).
Credit job        The job whose sequence number the next inbound credit
                  waits for starts ahead of the other write-slot jobs, and
                  the owed flag clears at the job start (sections 5.5 and
                  6.2). With the flag cleared when beat 1 was loaded the
                  workload gave 2.001 to 2.005 fabric clocks per request in
                  on 5 of seeds 1 to 256 at depth 24 and 8 at depth 32
                  (``runs/rtl_credit_job.rst``).
Reset re-timing   reset_sync re-times the asynchronous assertion through two
                  plain flops, so every flop of a domain takes the reset at
                  one edge (section 8.1). The flops behind the synchroniser
                  sampled its asynchronously set output on separate paths,
                  so near an edge a probe line could be lost or sent twice
                  (``runs/rtl_fabric_reset.rst``).
================  ==========================================================

The RTL was frozen at commit 67e7de0 for route-9 and route-10
(``runs/route_9.rst``), and again at commit 7f8d01c, with the writeback
path above, for route-11 to route-14. The RTL of release 1.2 adds the
reset re-timing, the kept writebacks and the credit job. Its layouts route-15
and route-16 (``runs/route_15.rst``, ``runs/route_16.rst``) were made before
the credit job, and the RTL is frozen at commit 9d62f68 for route-17.
