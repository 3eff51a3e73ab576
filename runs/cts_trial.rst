======================
Clock Tree Trial Run
======================

1. Run
======

``make cts THREADS=8`` on the placement of commit 66cfba8 (the RTL and flow
stages of this commit are the same) built both trees, repaired setup and
hold and legalised the placement in 697 seconds, at a peak of 2.18 GB. It is
a trial of the new ``cts`` stage, which is not yet part of ``make test``.

The macro clock pins were taken off the nets before the tree was built and
hung on the register tree after it, each behind its own copy of the nearest
leaf buffer, 7 um off the pin edge. Hold was repaired at SS and FF together
with a 10 ps margin in func mode, then again in shift mode.

2. Insertion and Skew
=====================

Insertion is the late arrival from the clock port to the flops and macro
clock pins of each domain, with the SDC's derates. The figures are listed
below.

=======  ======  ========================  ========================  ==========
Mode     Corner  core latest / skew (ps)   fab latest / skew (ps)    Limits
=======  ======  ========================  ========================  ==========
func     SS      483 / 42                  467 / 41                  insertion
func     FF      274 / 35                  258 / 32                  met
capture  SS      505 / 42                  489 / 41                  insertion
capture  FF      285 / 35                  269 / 32                  met
shift    SS      375 / 42                  403 / 41                  insertion
shift    FF      230 / 35                  239 / 32                  met
=======  ======  ========================  ========================  ==========

Skew stays within 80 ps everywhere, macro pins included, but insertion at
SS misses 350 ps by up to 155 ps. On a func core path the port takes 54 ps,
two buffers that the tree builder put on the port net 52 ps, the two AO22x1
clock muxes of the OCC 170 ps and the root, four levels and the leaf about
200 ps.

3. Slack After the Tree
=======================

No endpoint fails in any mode at either corner. The worst slacks are listed
below.

=======  ======  ========================  ========================
Mode     Corner  Setup core / fab (ps)     Hold core / fab (ps)
=======  ======  ========================  ========================
func     SS      100.1 / 22.5              26.5 / 25.5
func     FF      207.5 / 201.6             9.8 / 6.2
capture  FF      207.5 / 201.6             9.8 / 4.7
shift    SS      59.9 / 27.6               39.2 / 37.5
shift    FF      182.5 / 174.9             15.2 / 14.7
=======  ======  ========================  ========================

Hold repair added 6,005 buffers for 2,334 endpoints (3.1% of the area).

4. Next
=======

- Stronger OCC clock muxes ahead of the tree (worth up to about 80 ps).
- Trees built only from the OCC outputs, which removes the port-net buffers
  and the 44 buffers that balanced the five raw-clock OCC flops.
- One tree level fewer, through larger leaf clusters or stronger buffers.
- Clock slew, port skew and routing were not checked.
