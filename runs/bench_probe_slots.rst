======================================
Bench Run: Probe Slots in the Workload
======================================

1. Runs
=======

The workload run of the bench was repeated with seeds 1 to 16 on the RTL and
bench of commit 13c5044 (``+test=workload +seed=N +period_ns=1.111``). For
the diagnosis, a copy of the RTL outside the repository printed every probe
slot's compare, transfer, response, line, forward copy, snoop data job and
release, and the clocks in which no slot was free. The figures of the runs
are listed below. The clocks without a free slot are counted over the whole
run.

====  ==========================  ===============================  ===========================
Seed  probe_latency_core_clocks   snoop_result_latency_fab_clocks  Clocks with no free slot
====  ==========================  ===============================  ===========================
1     6                           6                                18
2     6                           6                                11
3     7                           6                                37
4     6                           6                                13
5     10                          6                                22
6     6                           6                                3
7     6                           6                                5
8     6                           6                                4
9     6                           6                                11
10    6                           6                                19
11    6                           6                                10
12    6                           6                                3
13    6                           6                                7
14    6                           6                                18
15    6                           6                                3
16    6                           6                                14
====  ==========================  ===============================  ===========================

All eight slots were in use at some clock in every seed. The slot lifetimes
over the sixteen runs are listed below in core clocks, from the compare edge
to the edge at which the slot could be taken again.

=================  =======  ========  ======  =======
Probe              Count    Shortest  Median  Longest
=================  =======  ========  ======  =======
Miss or clean hit  17,708   4         5       10
Writeback hit      3,640    4         5       10
Modified line      1,505    13        16      31
Forwarded fill     2,886    14        23      65
=================  =======  ========  ======  =======

The bench's cluster answered 1 to 3 core clocks after the transfer edge and
sent beat 1 of a modified line 1 to 11 core clocks after its response, since
it chooses at random between probe data and writeback data.

2. Diagnosis
============

The figure of seed 5 is the probe of inbound request 19, captured at
3064.288 ns and presented at 3074.509 ns, 9.20 core clocks later and rounded
up to 10. It followed a shortage of probe slots that began about ten core
clocks before its capture. At 3058 ns the slots were held as follows:

::

  slot 2 seq  1 forward  taken 3024.514  copy 3045.623  free 3062.288  34 clocks
  slot 1 seq  3 forward  taken 3028.958  copy 3052.289  free 3066.732  34 clocks
  slot 4 seq  8 forward  taken 3042.290  copy 3058.955  free 3074.509  29 clocks
  slot 0 seq  9 forward  taken 3044.512  copy 3074.509  free 3090.063  41 clocks
  slot 5 seq 10 forward  taken 3046.734  copy 3092.285  free 3106.728  54 clocks
  slot 6 seq 11 forward  taken 3048.956  copy 3076.731  free 3092.285  39 clocks
  slot 7 seq 12 forward  taken 3052.289  copy 3061.177  free 3076.731  22 clocks
  slot 3 seq 13 clean    taken 3054.511  transferred 3057.844 (core_prb_ready low)

Seven slots held snoops that had hit a read for ownership ordered ahead and
not yet delivered, so each waited for its fill. The fill of request 10 (tag
31) was answered DATA at 3034.4 ns, but its beats reached the pins only at
3066.8 and 3068.0 ns, because the bench fabric's data channel was busy, and
beat 0 reached core_rd at 3091.2 ns, behind other fills and forward
copies. The probe of request 14 found no free slot from 3056.7 ns to
3062.3 ns. The probe register then took one probe every second core clock
against one request every 2.25, so that backlog shrank by only a quarter of
a clock per probe, and requests 17 to 21 took 8.45 to 9.20 core clocks.

The bench left requests 14 to 16 out of the figure but timed 17 to 21. Its
own count of slots in use, which frees a slot when the snoop data is seen on
fab_dout, had not reached eight after their capture, while the shortage
before their capture still delayed them.

3. Outcome
==========

The specification, section 10.1, now derives the slot count from the
cluster's obligations, and the interface specification gives the
obligations (section 5.5) and the bench's timing rule (section 5.6). Eight slots are too few when every inbound request at
the highest rate carries a modified line (twelve are needed), and a
forwarded fill holds its slot for a time that the interface does not bound.
The RTL was not changed, so the probe bound stays open.

Not checked: the derivation takes three-edge synchronisers and d of 0.3 ns,
which the simulation does not produce, and the lowest-slot-first choice of
snoop data jobs was not run with every inbound request carrying modified
data.
