=====================================
Kamacite-BIU Interface Specification
=====================================

1. Overview
===========

Kamacite-BIU joins a four-core cluster to the coherent fabric of the server
processor. Every port in this document belongs to the level ``kamacite_biu``.
The fabric side runs on ``fab_clk`` and the core side on ``core_clk``. The two
clocks are asynchronous to each other. Every input is captured by a register
at the pin and every output is driven by a register, so no combinational path
runs from an input to an output.

Unless a signal says otherwise, a request or beat is transferred at a rising
edge of its clock at which its ``valid`` is high. Where a channel has a
``ready``, the transfer needs both ``valid`` and ``ready`` high at that edge.
Line addresses are bits 45 to 6 of the 46-bit physical address. A line is
64 bytes and moves as two 256-bit beats, beat 0 holding bytes 0 to 31.

2. Port List
============

2.1 Clocks, Resets and Test
---------------------------

The clock, reset and test ports are listed below. The resets are
asynchronous active-low inputs. Each is synchronised inside the unit for its
own domain.

================  ===  =====  ==============================================
Port              Dir  Width  Description
================  ===  =====  ==============================================
core_clk          in   1      Core clock from the cluster PLL, 900 MHz
fab_clk           in   1      Fabric clock from the fabric PLL, 800 MHz
scan_clk          in   1      Test clock, 100 MHz, shift clock and OCC slow clock
core_rst_n        in   1      Core domain reset, active low
fab_rst_n         in   1      Fabric domain reset, active low
test_mode         in   1      Test mode, static during a test
scan_en           in   1      Scan enable
scan_in           in   16     Scan chain inputs
scan_out          out  16     Scan chain outputs
================  ===  =====  ==============================================

2.2 Fabric Arbitration
----------------------

The fabric request bus is shared by four symmetric agents and one priority
agent. Each agent has one request line. The unit is the symmetric agent whose
number is given by ``fab_arb_id``.

================  ===  =====  ==============================================
Port              Dir  Width  Description
================  ===  =====  ==============================================
fab_arb_id        in   2      Agent number of this unit, static after reset
fab_arb_req_in    in   4      Request lines of symmetric agents 0 to 3,
                              bit fab_arb_id is ignored
fab_arb_pri_in    in   1      Request line of the priority agent
fab_arb_req_out   out  1      Request line of this unit
================  ===  =====  ==============================================

2.3 Fabric Request Out
----------------------

The unit presents its own transactions on this channel while it owns the
request bus.

================  ===  =====  ==============================================
Port              Dir  Width  Description
================  ===  =====  ==============================================
fab_req_valid     out  1      Request present
fab_req_cmd       out  3      Command (table 3.1)
fab_req_addr      out  46     Physical address, line-aligned for writebacks
fab_req_tag       out  5      Transaction tag, any of 0 to 31 (section 4.3)
fab_req_agent     out  2      Agent number, equal to fab_arb_id
fab_req_attr      out  8      Attributes from the core request, passed through
================  ===  =====  ==============================================

2.4 Fabric Inbound Request
--------------------------

Every request that another agent places on the fabric request bus is shown to
the unit here, in bus order. Configuration packets arrive on the same channel.
Each inbound request needs one credit (section 4.5).

================  ===  =====  ==============================================
Port              Dir  Width  Description
================  ===  =====  ==============================================
fab_snp_valid     in   1      Inbound request present
fab_snp_cmd       in   3      Command (table 3.2)
fab_snp_addr      in   46     Physical address
fab_snp_id        in   8      Requester's transaction identifier
fab_snp_data      in   16     Write data of an uncached write
fab_snp_credit    out  1      One pulse returns one inbound request credit
================  ===  =====  ==============================================

2.5 Fabric Snoop Result
-----------------------

One result is given for every inbound request, in inbound order.

================  ===  =====  ==============================================
Port              Dir  Width  Description
================  ===  =====  ==============================================
fab_snr_valid     out  1      Result present
fab_snr_hit       out  1      A clean copy stays in the cluster or the unit
fab_snr_hitm      out  1      Modified data follows on the data-out channel
================  ===  =====  ==============================================

2.6 Fabric Response In
----------------------

The fabric answers each request of the unit on this channel.

================  ===  =====  ==============================================
Port              Dir  Width  Description
================  ===  =====  ==============================================
fab_rsp_in_valid  in   1      Response present
fab_rsp_in_code   in   3      Response code (table 3.3)
fab_rsp_in_tag    in   5      Tag of the answered request
fab_rsp_in_excl   in   1      Read granted exclusive (1) or shared (0)
================  ===  =====  ==============================================

2.7 Fabric Response Out
-----------------------

The unit answers configuration packets on this channel.

==================  ===  =====  ============================================
Port                Dir  Width  Description
==================  ===  =====  ============================================
fab_rsp_out_valid   out  1      Response present
fab_rsp_out_id      out  8      Identifier of the answered inbound request
fab_rsp_out_code    out  3      0 done, 1 unknown register
fab_rsp_out_data    out  64     Register value after the access
==================  ===  =====  ============================================

2.8 Fabric Data In and Out
--------------------------

Both data channels carry one 256-bit beat per clock with 32 check bits, one
SEC-DED (72,64) code for each 64-bit lane. Check bits 8k to 8k+7 cover data
bits 64k to 64k+63 (section 6).

================  ===  =====  ==============================================
Port              Dir  Width  Description
================  ===  =====  ==============================================
fab_din_valid     in   1      Beat present
fab_din_tag       in   5      Tag of the read that the beat answers
fab_din_beat      in   1      Beat number within the line
fab_din_data      in   256    Data
fab_din_check     in   32     Check bits
fab_dout_valid    out  1      Beat present
fab_dout_snoop    out  1      Beat is snoop data (1) or writeback data (0)
fab_dout_tag      out  5      Writeback tag, or inbound sequence number of the
                              snooped request
fab_dout_beat     out  1      Beat number within the line
fab_dout_data     out  256    Data
fab_dout_check    out  32     Check bits
================  ===  =====  ==============================================

2.9 Core Request
----------------

The cluster sends its requests on this channel.

==================  ===  =====  ==============================================
Port                Dir  Width  Description
==================  ===  =====  ==============================================
core_req_valid      in   1      Request present
core_req_ready      out  1      The unit accepts a read (cmd 0 or 1) at this
                                edge
core_req_wb_ready   out  1      The unit accepts a writeback (cmd 2) at this
                                edge
core_req_cmd        in   2      0 read shared, 1 read for ownership,
                                2 writeback, 3 reserved
core_req_addr       in   46     Physical address
core_req_attr       in   8      Attributes, passed to fab_req_attr
core_req_core       in   2      Requesting core
core_req_id         in   5      Requester's identifier, returned on core_rd_id
==================  ===  =====  ==============================================

A request is transferred at an edge at which core_req_valid and the ready of
its command are both high. A writeback waits on core_req_wb_ready alone, so
the write buffer never stops reads. A request that is not transferred at an
edge may be withdrawn, or replaced by another request of either kind, before
the next edge. A writeback presented and not transferred stays the
cluster's (section 5.1). A writeback owes its data from its transfer until
the edge that transfers its beat 1 on core_wd. core_req_wb_ready is low
whenever a transfer at the next edge could leave more than 18 accepted
writebacks owing their data, so the cluster holds back the data of 18
writebacks at most.

2.10 Core Probe and Probe Response
----------------------------------

The unit probes the cluster's caches on the probe channel. The cluster
answers every probe, in probe order, on the probe-response channel.

================  ===  =====  ==============================================
Port              Dir  Width  Description
================  ===  =====  ==============================================
core_prb_valid    out  1      Probe present
core_prb_ready    in   1      The cluster accepts a probe at this edge
core_prb_cmd      out  1      0 the requester reads, 1 the requester takes
                              ownership
core_prb_addr     out  46     Address of the inbound request
core_prb_id       out  4      Probe slot (0 to 11), returned on core_prs_id
core_prs_valid    in   1      Probe response present
core_prs_ready    out  1      The unit accepts a probe response at this edge
core_prs_result   in   2      0 miss, 1 clean hit, 2 modified hit, 3 reserved
core_prs_id       in   4      Probe slot of the answered probe
================  ===  =====  ==============================================

2.11 Core Read and Write Data
-----------------------------

Read data has no ready: the cluster takes every beat. Every read completes
with exactly two beats on consecutive clocks, beat 0 first. A read that
failed (an ERROR response, a double-bit error, or a fabric reset) completes
with core_rd_error high on both beats and state invalid. The write-data
channel carries writeback lines and the modified lines of probe responses.
The two beats of a line need not be on consecutive clocks, but lines do not
interleave within their kind. A writeback's beat 0 may come in the clock of
its request, not earlier.

================  ===  =====  ==============================================
Port              Dir  Width  Description
================  ===  =====  ==============================================
core_rd_valid     out  1      Beat present
core_rd_beat      out  1      Beat number, beat 1 ends the line
core_rd_core      out  2      Requesting core
core_rd_id        out  5      Requester's identifier from core_req_id
core_rd_state     out  2      On beat 1: 0 invalid (use once), 1 shared,
                              2 exclusive
core_rd_error     out  1      The read failed and the data is not valid
core_rd_data      out  256    Data
core_wd_valid     in   1      Beat present
core_wd_ready     out  1      The unit accepts a beat at this edge
core_wd_kind      in   1      0 writeback data, 1 probe-response data
core_wd_beat      in   1      Beat number within the line
core_wd_data      in   256    Data
================  ===  =====  ==============================================

3. Command and Code Tables
==========================

3.1 Outbound Commands
---------------------

The unit issues the commands below on fab_req_cmd.

=====  ==========  ====================================================
Code   Name        Use
=====  ==========  ====================================================
0      READ_LINE   Read of a line for a shared copy (core read shared)
1      READ_OWN    Read of a line for ownership (core read for ownership)
3      WRITE_LINE  Writeback of a modified line
=====  ==========  ====================================================

3.2 Inbound Commands
--------------------

Inbound requests carry the commands below. Commands 0 to 2 are snooped.

=====  ==========  ====================================================
Code   Name        Action of the unit
=====  ==========  ====================================================
0      READ_LINE   Snooped, the requester wants a shared copy
1      READ_OWN    Snooped, the requester takes ownership
2      INVALIDATE  Snooped as READ_OWN
3      WRITE_LINE  Another agent's writeback, result miss
4      UC_READ     Configuration read inside the window, else result miss
5      UC_WRITE    Configuration write inside the window, else result miss
6, 7   reserved    Result miss
=====  ==========  ====================================================

3.3 Response Codes
------------------

The fabric answers each outbound request with one of the codes below.

=====  ===========  ===================================================
Code   Name         Meaning
=====  ===========  ===================================================
0      DATA         Read ordered, two data beats follow on fab_din
1      DONE         Writeback complete
2      RETRY        Not ordered, the unit issues the request again
3      DEFER        Read ordered later, a DEFER_REPLY follows
4      DEFER_REPLY  Deferred read now ordered, two data beats follow
5      ERROR        Request failed, no data follows
6, 7   reserved     Counted as a protocol error, otherwise ignored
=====  ===========  ===================================================

4. Fabric Protocol
==================

4.1 Arbitration
---------------

Every agent captures all request lines at the pin and evaluates the same
rules on the same registered view, so all agents agree on the owner. A
rotating number holds the last owner and is 3 after reset, so agent 0 has
first priority. When no agent owns the bus, or the owner's line is seen low,
the next agent after the rotating number in circular order whose line is
high becomes owner, and the rotating number takes its value.

The unit asserts fab_arb_req_out while it has a request to issue. It drops
the line for at least one clock after it has issued the number of requests
in the configuration register BURST (default 4) while another symmetric
agent's line is high. Its last request is presented no later than the clock
at which it drops its line, and the next owner presents its first request no
earlier than two clocks after the drop is seen. One bus clock is therefore
always idle between requests of different agents.

The priority agent asserts fab_arb_pri_in and presents its first request no
earlier than three clocks later. The unit presents no new request at an edge
where the fab_arb_pri_in it captured at the previous edge is high. The
priority agent presents its last request no later than the clock at which
it drops its line.

The owner may present one request in every clock. The fabric presents at
most one inbound request per two clocks.

4.2 Order
---------

The order of transactions on the fabric is the order of their request
phases, as the mesh stop sees them. The unit's own requests and the inbound
requests shown on fab_snp form one sequence. An inbound request captured at
edge t is ordered after every request of the unit presented before edge t,
and before every request presented after edge t. A read presented at the
edge at which an inbound request to its line is captured is ordered after
that request; a writeback presented then is ordered before it.

The fabric keeps these rules, and the testbench checks them:

- Responses with codes DATA, DONE, RETRY, DEFER and ERROR come in the order
  of the requests that they answer. DEFER_REPLY comes later in any order.
- An inbound request to a line is captured at least one edge after the
  response to each request of the unit to that line ordered ahead of it
  has been captured. While a deferred
  read of the unit has no DEFER_REPLY, no inbound request to its line is
  shown.
- The two beats of a read come after its DATA or DEFER_REPLY response, beat
  0 first. Beats of different reads may interleave.
- A writeback is answered only after both of its beats have been captured.
- A READ_OWN answered DATA or DEFER_REPLY is granted exclusive.
- A read for ownership answered DATA or DEFER_REPLY may carry the only
  current copy of the line (memory may be stale). A shared read never does.
- The two beats of a read of the unit that is ordered after an inbound
  request to the same line come after the unit's result for that request.
- Snoop data that follows a hitm result for a READ_LINE is written to
  memory, because the cluster keeps a clean copy.

4.3 Unit Requests
-----------------

Each core request is one fabric transaction. Its tag is one of the 32 values
that no transaction of the unit holds on the fabric. A read holds its tag
until its second beat or its ERROR, a writeback until its DONE or ERROR, and
a deferred read until the second beat after its DEFER_REPLY. A request
answered RETRY is presented again with the same tag. Requests are issued in
the order in which the core side accepted them, with two exceptions. A
request answered RETRY is issued again at least eight fabric clocks later,
ahead of new requests. A read or a writeback may be presented ahead of
earlier writebacks that are not yet presented, when none of them is to its
line and no earlier read is still waiting, so reads keep their order among
themselves and no request passes a writeback of its own line. While a retried request waits, no new request is issued. A
writeback is issued only when its data is in the write buffer and fewer
than three writebacks already issued wait to send their data. A writeback
no longer waits from the edge at which beat 0 of its data is presented. Its
two data beats follow the request on fab_dout in issue order of writebacks,
and are sent again after a RETRY. No request to a line is presented while a
writeback to that line has been presented and not yet answered, so a RETRY
cannot reorder a writeback behind a later read.

A writeback is not issued while an inbound request to its line has been
captured and has no result yet. If that request hit the writeback (section
5.3), the writeback is cancelled and its data goes to the snooping agent. A
writeback answered RETRY is again not issued, so a later inbound request can
hit it in the same way.

4.4 Snoop Results and Snoop Data
--------------------------------

Every inbound request gets one result on fab_snr, in inbound order. The
inbound sequence number counts inbound requests from 0 after a fabric reset,
modulo 32. A result with fab_snr_hitm is followed later by the two beats of
the line on fab_dout, with fab_dout_snoop high and fab_dout_tag equal to the
sequence number. Snoop data of different requests may go out in any order.

4.5 Inbound Credits
-------------------

The fabric holds no credits after a fabric reset. When its reset has ended
and the core side has finished the drain of section 7.1, and after the
writebacks of section 7.1 that hold them back, the unit returns 16 credits,
one pulse of fab_snp_credit per clock. The fabric
spends one credit for each inbound request and gets it back with a later
pulse, after the request's result has left. The unit holds back the credit
that would admit inbound request P while the snoop data of request P - 32,
which has the same sequence number, is owed and not yet started. That
credit pulse comes at most two fab_clk edges before the edge that presents
beat 1 of the snoop data of request P - 32, and the snoop data of request P
never comes before that beat, so no two owed lines carry the same
fab_dout_tag. An inbound request without a credit is a protocol error of
the fabric.

5. Coherence
============

5.1 Probes
----------

Each inbound READ_LINE, READ_OWN or INVALIDATE is compared inside the unit
(section 5.2) and probed on core_prb in inbound order. Section 7.1 gives the
requests that a core reset leaves unprobed. The probe names the line and
whether the requester reads or takes ownership. The cluster answers each
probe, in probe order, with its state before the probe:

- miss: the cluster has no copy.
- clean hit: the cluster had a clean copy. It keeps it shared if the
  requester reads and drops it if the requester takes ownership.
- modified hit: the cluster had the line modified and sends it on core_wd
  with core_wd_kind 1, in the order of such responses. It keeps a clean
  shared copy if the requester reads and drops it otherwise.

A probe is transferred at the edge after the one at which the unit loads it
into the probe pin register. The cluster applies a probe after every fill
whose beat 1 was presented on core_rd at or before the transfer edge, and
after every writeback that was transferred on core_req at or before that
edge. A writeback that the cluster presents while core_req_wb_ready is low
is still the cluster's. The cluster answers a probe to its line from it, and
withdraws the writeback when the probe leaves the line no longer modified.
The unit never asserts core_prb_valid in two consecutive clocks. A probe is
presented whatever core_prb_ready, and one that is not transferred is
presented again every second clock until it is.

The cluster's other obligations are as follows:

- It presents a modified probe response no later than the first beat of its
  data on core_wd.
- It presents at most one read to a line until the fill of that read has
  been delivered.
- It presents no read of a line while it holds a writeback of that line
  that it has presented and that has not been transferred. The order of a
  writeback and a read of its line is therefore the order of their
  transfers.
- It presents no writeback of a line while a read of that line that it has
  transferred waits for its fill. A cluster that reads a line holds no
  modified copy of it, so a conforming cluster keeps this without effort.
- A line delivered exclusive to a read for ownership may be the only current
  copy, so the cluster holds it as modified.

5.2 Snoop Compare
-----------------

Each probed request is compared against the unit's own state in one core
clock. The unit holds a request of its own as ordered ahead of the inbound
request if it was answered DATA or DEFER_REPLY before the inbound request
was captured, and its fill has not yet started on core_rd. Deferred,
retried and unanswered requests are not ordered ahead. The outcome, with
the cluster's probe response, decides the result as shown below.

=====================================  ============  =================================================
Unit state for the line                Inbound cmd   Outcome
=====================================  ============  =================================================
Nothing                                any           Result from the probe response alone
Shared read ordered ahead, not         READ_LINE     Fill delivered shared; result hit
delivered
Shared read ordered ahead, not         READ_OWN,     Fill delivered invalid (use once)
delivered                              INVALIDATE
Read for ownership ordered ahead, not  READ_LINE     Fill delivered shared and forwarded; result hit
delivered                                            and hitm
Read for ownership ordered ahead, not  READ_OWN,     Fill delivered invalid and forwarded; result hitm
delivered                              INVALIDATE
Read of either kind not ordered ahead  any           No effect: the read is ordered after the inbound
                                                     request and its fill is current
Writeback accepted, not yet presented  any           Result hitm, the writeback's line is forwarded,
                                                     and the writeback is cancelled
Writeback already issued               any           No effect: memory receives the writeback first
=====================================  ============  =================================================

A fill is forwarded at most once. A read for ownership whose fill has been
forwarded to a READ_LINE will be delivered shared, so later inbound requests
treat it as a shared read ordered ahead: a READ_LINE gives hit, and a
READ_OWN or INVALIDATE caps it invalid. A fill that is to be delivered
invalid is no copy at all, and later inbound requests to the line do not see
it. The result is hitm if any source supplies modified data (the probe
response, a forwarded fill or a cancelled writeback), and hit if a clean
copy stays in the cluster or in a fill that will be delivered shared.

5.3 Writebacks and Snoops
-------------------------

A writeback accepted on core_req is covered by the compare from the edge at
which the request pin register captures it. A probe loaded at edge e is
transferred at e+1, so a writeback captured at e+1 or e+2 (presented at or
before the transfer edge) is compared against that probe in the clocks
ending at those edges, and the cluster's rule in 5.1 holds without a gap. The writeback's
data may arrive after the snoop result, and the snoop data then follows when
it arrives.

5.4 Requests That Meet on One Line or Resource
----------------------------------------------

The outcomes below are fixed. Where a case is not listed, each request is
handled on its own in the order given above.

=============================================  ==============================================
Case                                           Outcome
=============================================  ==============================================
Snoop ordered after the unit's read of the     Outcome of 5.2 for a read ordered ahead
line (case B of the review)
Snoop ordered before the unit's read of the    The read's fill is current, the snoop sees only
line (case A of the review)                    the cluster
Snoop against a fill that crossed into the     The probe outcome is applied to the fill before
core side after its probe left                 delivery, without a second probe
Snoop against a writeback captured on          Result hitm, data from the writeback, writeback
core_req and not yet presented                 cancelled
Snoop to a line whose read for ownership is    Result hitm, the fill is forwarded after it
ordered ahead and not yet filled               arrives and delivered shared or invalid
Two cluster requests to one line               At most one read per line is outstanding (5.1).
                                               A writeback and a later read of its line are
                                               issued in order, the read after the writeback's
                                               response
Back-to-back configuration packets             Answered in inbound order, each after the one
                                               before has taken effect
Configuration packet and snoop together        Results in inbound order; the configuration
                                               response is independent of the results
Deferred transaction                           Keeps its tag and read-buffer slot until the
                                               DEFER_REPLY and its data; other tags are issued
                                               and freed meanwhile
Retried transaction                            Issued again after at least eight fabric clocks,
                                               ahead of new requests
Error response to a read                       The read completes on core_rd with core_rd_error
Error response to a writeback                  The writeback is dropped and counted
Buffer slot freed while a snoop stamped        The slot is not reused until every inbound
with it waits                                  request captured before its release has been
                                               compared, so a new request in the slot is
                                               never matched by an old stamp
=============================================  ==============================================

5.5 Snoop Bounds
----------------

The unit must answer every probed inbound request within the two bounds
below. Each bound runs from the edge at which an input register of the unit captures the
transfer to the edge at which an output register presents the answer.

======  ===================================  ===================================  =================
Bound   From                                 To                                   Limit
======  ===================================  ===================================  =================
Probe   fab_clk edge that captures the       core_clk edge at which               7 core clocks
        inbound request on fab_snp           core_prb_valid first presents its    (7.777 ns)
                                             probe
Result  core_clk edge that transfers the     fab_clk edge at which fab_snr_valid  7 fabric clocks
        probe response on core_prs           presents the request's result        (8.750 ns)
======  ===================================  ===================================  =================

Both bounds hold only while the cluster keeps the obligations below for
every probe. A is the cluster's answer time. It is fixed for the cluster and
at most 4 core clocks.

==============  ================================================================  =============
Channel         Obligation                                                        Bound
==============  ================================================================  =============
core_prb_ready  High at every edge at which core_prb_valid is high, so every      probe
                probe is transferred at the edge after it is first presented
core_prs        Each probe answered exactly A core clocks after its transfer      probe, result
                edge, which keeps probe order
core_wd         Beat 1 of the line of a modified response transferred at most     probe
                6 core clocks after the probe's transfer edge, edges at which
                core_wd_ready is low not counted
==============  ================================================================  =============

The probe bound rests on all three through the probe slots. A slot is held
until the probe's result is formed and, for a modified line, until the line
has been read for fab_dout, so a late answer or a late line delays the
probes that follow. The result bound rests on the answer time because results
leave in inbound order. A result answered early can wait behind the result of
an earlier request that was answered late, and behind the results of the
requests between them. The specification derives both bounds and the slot
count from these obligations in its section 10.1. A forwarded fill holds no
probe slot, so its fill time does not enter the probe bound. While a forward
copy is written into the write buffer, core_wd_ready is low for two clocks,
and copies start at least eight clocks apart (section 7.1). At most one copy
therefore falls inside the window of the core_wd obligation, and beat 1 of a
modified line that keeps it is transferred at most 8 core clocks after the
probe's transfer edge.

5.6 Timing Rule for the Testbench
---------------------------------

The testbench measures each bound of 5.5 as the time between its two edges,
divided by the period of the clock in which the limit is stated. A timed
latency above 7.0 is an error.

Every probe that the unit sends for an inbound READ_LINE, READ_OWN or
INVALIDATE is timed, whatever the outcome of its compare and whatever holds
the probe slots, except in the cases below.

1. Its request was captured while either reset was asserted, or before the
   first clock after that reset in which core_req_ready is high.
2. It was presented one core clock after the transfer edge of the previous
   probe, and that probe was not transferred at the edge after it was first
   presented, or was itself not timed.
3. At an edge from the capture of its request to its presentation, a probe
   that broke an obligation of 5.5, or that was itself not timed, held its
   slot.

For case 3 a probe holds its slot from its first presentation until its result
is presented on fab_snr. When its probe response was modified, the slot is
held until four core clocks after beat 1 of the snoop data on fab_dout. Case 2
covers probes that waited for the probe pin register behind a probe that the
cluster held up, and case 3 those that waited for a slot. A probe that broke
an obligation is itself timed, because its own latency ends before the cluster
acts on it. A forwarded fill never holds a probe slot, so it is not a reason
to leave a probe out.

Every result of a probed request is timed, except in the cases below.

1. Its request was captured under case 1 above, or a reset was asserted
   before its result was presented.
2. Its probe response, or the response of an earlier request whose result
   had not been presented when this response was transferred, did not come
   exactly A core clocks after its probe's transfer edge. A is the cluster
   model's setting.

The run reports how many probes and results it timed and how many it left
out under each case. In the workload run the cluster model keeps every
obligation, so every probe and result of the measurement window is timed
there. Each case is exercised by a run whose cluster breaks the obligation
behind it.

6. Data Protection
==================

Each 64-bit lane carries an extended Hamming SEC-DED (72,64) code. Check bits
0 to 6 are the Hamming parities and check bit 7 is the overall parity of the
lane's 64 data bits and 7 check bits. Hamming position p (1 to 71, powers of
two excluded) holds data bit i, taken in increasing order of p. Check bit j
(0 to 6) is the even parity of the data bits whose position has bit j set.

A single-bit error in a fill is corrected and counted. A double-bit error is
counted, and the line is delivered with core_rd_error. An odd syndrome that
names no position is handled as a double-bit error. Lines sent on fab_dout
get fresh check bits, except that a line whose data was lost (a double-bit
error in a forwarded fill, or a snoop line lost in a core reset) is sent
with check bits 0 and 1 of every lane inverted, which the receiver decodes
as a double-bit error.

7. Resets
=========

7.1 Reset of One Domain
-----------------------

Each reset may be asserted alone, at any time, with both clocks running. The
reset is held for at least 16 cycles of its own clock. A domain takes its
reset at one edge of its own clock, the third after the reset input falls
(the fourth when the fall comes within a setup time of the first edge).
Every output of that domain keeps its function up to and including that
edge and is idle from the next. The other domain keeps working:

- During a core reset, the fabric side completes every outstanding fabric
  transaction and drops its fill data, answers inbound snoops as misses, and
  serves configuration packets. Snoop data that it owes and cannot take
  from the core side is sent as lost data (section 6). The cluster is reset
  with core_rst_n and holds no line after it. After a core reset, every
  snooped request captured at or after the edge at which the first request
  of the new core session is presented is probed; earlier ones may be
  answered miss without a probe.
- During a fabric reset, the core side delivers on core_rd every fill that
  the fabric side had completed, and completes every other outstanding core
  read with core_rd_error. Probes already sent are answered by the cluster
  as usual, and their responses and data are taken. No probe is sent until
  all of them have ended. Every line that may be the only current copy is
  kept and written back after the reset:

  - a writeback transferred on core_req and not answered DONE or ERROR
    before fab_rst_n fell, whether its data has been transferred or is still owed
    on core_wd;
  - the modified line of a probe sent before the reset, and the line of a
    writeback cancelled by an inbound request, unless beat 1 of its snoop
    data was presented on fab_dout at or before the edge at which the
    fabric side takes its reset;
  - a forwarded fill (section 5.2) whose snoop data had not been sent by
    that edge, unless the fill had a double-bit error.

  The fabric captures the beats of snoop data presented up to that edge. After the reset
  each kept line is presented once as WRITE_LINE of its line with
  fab_req_attr 0, ahead of every request of its line accepted after the
  reset, and is handled like any writeback from then on. A kept writeback
  whose data is still owed is presented once its data has come, as any
  writeback (section 4.3). Requests of other lines may pass a kept line as
  they pass any waiting writeback. A kept line whose WRITE_LINE has not
  been answered DONE when another fabric reset comes is kept again. Kept
  lines that find no write slot free wait until kept lines written back
  before them free one. The unit returns no inbound credit, and both
  readies stay low, until every kept line has a write slot and its
  WRITE_LINE is queued. A kept line
  left in a probe slot's rows holds the credits back further, until its
  writeback has been answered DONE or ERROR. Every inbound request after a
  fabric reset is therefore probed, and the lines that the cluster kept
  over the reset are seen.
- core_req_ready and core_req_wb_ready are low from the edge after the one
  at which the core side takes its reset, so a request taken at or before
  that edge is dropped with the reset. After fab_rst_n falls they may stay
  high until the core side learns of the reset through the handshake. They
  fall no later than the fourth core clock edge after the edge at which the
  fabric side takes its reset, which at the nominal clock rates is no later
  than the eighth core clock edge after fab_rst_n fell. A request
  taken at or before that edge is handled as one taken before the reset.
  Once low, both stay low while either domain is in reset and until the
  fabric side has drained every transaction of the previous core session.
  core_wd_ready and core_prs_ready stay high except while the core domain is
  in reset, so that data and responses owed from before a fabric reset are
  always taken. core_wd_ready also drops for two clocks while a forwarded
  fill (section 5.2) is copied into the write buffer. A copy starts no
  earlier than the clock after the fill's beat 1 on core_rd and no earlier
  than eight clocks after the previous copy started, and never while the
  cluster owes the line of a modified probe response. It may wait longer
  for a free write-buffer slot, so the interface gives no upper bound.

The first request after a reset ends may be presented in the first clock in
which its ready is high.

fab_rst_n resets the request phases of every agent of the fabric, so every
agent's arbitration restarts with it and every rotating number is 3 again
when it is released. At the fall of fab_rst_n the fabric abandons every
transaction of the unit in flight. It presents no response, data beat or
DEFER_REPLY for any of them after the fall, and it takes no request, snoop
result or data beat of the unit from then on, except the beats of snoop
data presented up to the edge at which the fabric side takes its reset. A
writeback that it had not answered DONE or ERROR before the fall is
presented again
after the reset with the same data, so it may have written that data or
not. For a read that it answered DATA or DEFER_REPLY, it keeps the current
copy of the line, in memory where the line came from another agent's snoop
data, unless beat 1 of the read was presented at the eighth fab_clk edge
before the fall or earlier, counting the last edge before the fall as the
first. The unit delivers the fill of every read whose beats came that
early, and may deliver one whose beat 1 came later. That fill carries the
same data as the copy the fabric keeps, and the cluster holds it as
modified (section 5.1) and writes it back in time.

7.2 Crossings Through a Reset
-----------------------------

No crossing pointer is cleared while the other domain may read it. A
domain's reset reaches the other domain through a two-flop synchroniser. The
other domain stops using the crossings, clears its own ends and
acknowledges, and only then does the resetting domain clear its ends and
leave reset. Both ends therefore restart from zero together.

8. Configuration Registers
==========================

Configuration packets are uncached accesses whose address bits 45 to 16 are
all ones. Address bits 9 to 3 give the register and bits 2 and 1 the 16-bit
lane of an UC_WRITE, which writes fab_snp_data into that lane. Each packet is
answered on fab_rsp_out with the register's value after the access. An
unknown register is answered with code 1 and data 0.

==========  ==========  ====  ===============================================
Register    Name        Type  Contents
==========  ==========  ====  ===============================================
0           ID          RO    Bits 7:0 queue depth, bits 9:8 agent number,
                              bits 63:48 0x4B42
1           CONTROL     RW    Bits 3:0 BURST (default 4, 0 read as 1),
                              bits 63:4 read 0 and ignore writes
2           SCRATCH     RW    Free for software, 0 after a fabric reset
3           ECC_SINGLE  RW    Corrected single-bit errors on fab_din, one
                              count per 64-bit lane
4           ECC_DOUBLE  RW    Double-bit errors on fab_din, one count per
                              64-bit lane
5           PROTOCOL    RW    Protocol errors: reserved codes, tag mismatch
6           RETRIES     RW    RETRY responses received
7           INBOUND     RW    Every inbound request, configuration packets
                              included; a packet's answer does not count
                              the packet itself
==========  ==========  ====  ===============================================

Counters saturate at all ones. A write sets the written lane, and the events
of the same clock are counted on top of the result. Lanes 1 to 3 take one
carry from lane 0 in each clock that neither writes them nor follows a clock
in which they were written or counted up, and a carry waits for such a clock.
A carry is lost only when lane 0 overflows twice before lanes 1 to 3 take the
first, which needs writes of lanes 1 to 3 of that counter in every second
clock for at least 16,384 clocks. Software clears a counter by writing zeros
to its four lanes, lane 0 first.
