================================================
route-15: The Release 1.2 RTL up to Global Route
================================================

1. Run
======

route-15 ran ``make gds THREADS=6`` on the RTL of release 1.2 from an empty
build folder, beside the continuous-integration run, to see whether the
RTL closes before its full run. It was first started on commit b983fbd (RTL
791dee9) and stopped after placement, and again on commit e69b392 (RTL
7639e76), where it was stopped in detailed routing once global routing had
shown the setup miss below. No ECO, final stage or sign-off ran.

Synthesis gave 108,234 cells against route-14's 107,426, and the floorplan
kept the L of side 217.08 um at 53.0% starting utilisation. The stage times
on RTL 7639e76 were 349 s for placement, 1,053 s for the tree stage with its
repairs and 625 s for global routing, which ended with no overflow (33.8%
of the resources used, 1,092,312 um of wire).

2. Setup
========

Each stage's worst setup slack in func at SS is given below.

================  =====================  ==========================================
Stage             Worst slack (ps)       Path
================  =====================  ==========================================
place, RTL        -147.9 core, -46.0     write-order list read, through the kept
791dee9           fab                    flag of the head writeback, into the
                                         line-ready push and the line FIFO
place, RTL        -131.6 core, -16.2     kept_ready through the pick of the next
7639e76           fab                    kept line-ready word into the line FIFO
tree repair       -25.0, 137 endpoints   the same
global route      -31.4, 85 endpoints    the same
repair
================  =====================  ==========================================

The first path was mended in commit 7639e76 by registering the head's kept
flag. The second starts at the kept_ready flags of the write slots and runs
through a lowest-set pick over 20 bits (three OR5 levels), the line-ready
grant and the push into the line FIFO's storage, about 1,000 ps of logic.
It is also in the RTL of release 1.1, without the owed-line mask that the
new pick adds, and route-14 closed. Repair brought it to -25 ps after the
tree but not further on the global routes, so this RTL does not meet setup
and its layout was stopped. The pick can be registered a clock ahead, as
the push of kept request words already is, since a pick changes only when
a word is granted or a flush starts.

3. Not Checked
==============

Detailed routing, the ECO, hold after routing, the electrical checks, the
own checks and the sign-off did not run on this RTL.
