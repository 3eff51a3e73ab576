# Kamacite-BIU

Kamacite-BIU is the split-transaction, coherent system-bus interface unit
that joins a four-core cluster to the fabric of a 96-core server processor.
It overlaps the arbitration, request, snoop, response, data and deferred
phases of up to 32 outstanding transactions, snoops every fabric request
against the cluster's caches and its own queues in one core cycle, and moves
256-bit data with SEC-DED on each 64-bit lane through eight two-clock SRAM
macros. The core side runs at 900 MHz and the fabric side at 800 MHz, in
ASAP7 at the slow corner (SS, 0.63 V, 100 C), as one flat level named
`kamacite_biu`.

![Routed layout](runs/routed.png)

The design is **not signed off**. route-19 (`runs/route_19.rst`) lays out
release 1.2, the RTL frozen at commit 9d62f68, with the flow of commit
274232c. `make signoff THREADS=8 SIGNOFF_FLAGS=--record` at commit 0d20a94,
which holds route-19's hand-off views, ended `SIGNOFF OPEN kamacite_biu (not signed off): 28 passed; open: goals`. The hand-off views in
`handoff/`, the datasheets and the layout figures below are route-19's. The
sign-off command `signoff` is the project's sign-off.

Release 1.2 changes the RTL of release 1.1 in three ways (`doc/spec.rst`,
section 15.5, `runs/rtl_fabric_reset.rst` and `runs/rtl_credit_job.rst`).
Every flop of a domain takes a reset at one edge, every line that may be
the only current copy at a fabric reset is kept and written back, a
writeback not yet done included, and the snoop data job that the next
inbound credit waits for goes ahead of the other write-slot jobs. Release 1.1 added a ready of their own for writebacks,
which wait on the fabric side apart from the reads (`doc/spec.rst`, section
15.5, "Writeback path"), and the workload offers more lines out than
fab_dout carries. The CTS stage moves each OCC's clock path to the tree
root and puts a repeater halfway up its clock wire
(`runs/cts_insertion.rst`), which route-11 and route-12 showed to be needed
for the insertion limit and for the OCC clock's duty cycle.

## Targets and Results

Each measured figure names the run that made it. route-19 figures come
from the sign-off command and the own checks of that run, recorded in
`runs/signoff.csv`, for the RTL of release 1.2. The throughput figures come
from the workload run of the RTL of commit 9d62f68 over seeds 1 to 16 at
REQ_QUEUE_DEPTH 24 and 32, and over seeds 1 to 256 for requests in.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup, all modes | met at SS with 5% OCV | met: +6.6 ps at SS in func and capture (core_active into the slot table's write_line[232]), +75.1 ps in shift; at least +120.9 ps at TT and +170.3 ps at FF | route-19 sign-off |
| Hold, 8 ps | met at SS and FF | met in every mode at SS, TT and FF; worst +15.4 ps at SS (shift) and +3.8 ps at FF (core_wd data into a write-buffer register file, every mode) | route-19 sign-off |
| Insertion delay | at most 350 ps in every mode | at SS: func 299.7 core, 321.3 fab; capture 314.1, 336.7; shift 280.7, 303.9; at most 232.3 at FF | route-19, `make flow-final-reports` |
| Skew | at most 80 ps per domain | 61.5 ps core, 39.2 ps fab at SS; 56.6 ps core, 35.9 ps fab at FF; macro pins included | route-19, `make flow-final-reports` |
| Slew and capacitance | Liberty's limits | met: sign-off electrical check 19 of 19; clock slew at most 45.4 ps against 60 ps at TT (`u_snoop_fifo.u_wr_gray_sync.q[5]`), clocks check 21 of 21 | route-19 sign-off |
| Routing, DRC, LVS | clean | router and both ECO rounds 0 violations; sign-off routing (6 of 6), drc and lvs pass | route-19 sign-off |
| Static IR drop | at most 3% per rail, 2 mW per macro | 1.21% on VDD, 1.21% on VSS at the workload's 103.2 mW (TT), of which 54.4 mW in the register files, an estimate | route-19 sign-off |
| Cells | about 50,000 (ceiling 100,000) | 109,069 synthesised (109,061 without the eight macros), above the ceiling of twice the plan (sign-off size check, at most 1.5 times the 100,000 of the limits, passes); 123,749 in the final database, as `make flow-check-final` counts them | route-19 synthesis and `make flow-check-final` |
| Outline goal | bounding box at most 34,710 um2 | 47,358 um2 (L of side 217.62 um at 53.0%) | route-19 floorplan and sign-off goals check |
| SLVT share | at most 25% of cells | 882 of 123,749 cells (0.7%) | route-19, `make flow-check-final` |
| Utilisation of the L | 53% at the start of placement | 53.0% | route-19, `make flow-check-final` |
| Hand-off views | GDS, abstract, timing models and constraints for the three modes | written from route-19's final database by `make handoff` and committed in `handoff/` at 0d20a94; the rebuilt check passes 13 of 13 and `make handoff-check` passes | route-19 sign-off and own checks |
| Scan chains | 16, each in one domain, lengths within 10% | 16: 5 core and 11 fabric, 1,289 to 1,353 flops (4.7% apart), all shift in the final netlist; no reset synchroniser flop on a chain | route-19, `make scan-sim` and `make flow-check-final` |
| Control outputs after reset | none unknown | 12 of 12 known | route-19, `make four-state` |
| OCC pulses | every count loaded and counted at full width, no glitch into or out of shift | passes at SS and at FF on route-19's netlist with routed delays, and fails on each of four planted faults (`doc/test.rst`, section 5.2) | route-19, `make occ-test-netlist` |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.6% of branches | route-19 sign-off |
| Mutants caught | at least 85%, and 70% in control | 27 of 30 and 20 of 20, survivors 4, 12 and 26 | route-19 sign-off (bench of commit 0d20a94) |
| Lines in | at most 2.0 fabric clocks per line | not met on one seed of 256 (2.001 on seed 101 at depth 24); 2.000 on every other seed of 1 to 256 at depth 24 and on every seed at depth 32, the default seed (7) included | `make bench-seeds`, `make bench-depth32` and `make bench-credit-seeds` at RTL 9d62f68 (`runs/rtl_credit_job.rst`) |
| Lines out | at most 2.0 fabric clocks per line | 2.002 at depth 24 on the default seed, 2.000 to 2.005 over seeds 1 to 16; 2.002 at depth 32 on the default seed, 2.000 to 2.006 over seeds 1 to 16 | `make bench-seeds` and `make bench-depth32` at RTL 9d62f68 |
| Requests out | at most 2.0 fabric clocks per request | 1.173 on the default seed, 1.165 to 1.202 over seeds 1 to 16 at depth 24 | `make bench-seeds` at RTL 9d62f68 |
| Requests in | at most 2.0 fabric clocks per request | met: 2.000 on every seed of 1 to 256 at depths 24 and 32 | `make bench-credit-seeds` at RTL 9d62f68 (`runs/rtl_credit_job.rst`) |
| Fabric pin to probe | at most 7 core clocks | 6 (5.13 core clocks, largest over sixteen seeds); checked on every probe | bench workload and `make bench-seeds` |
| Probe response to result | at most 7 fabric clocks | 5 (4.89 fabric clocks over sixteen seeds); checked on every result | bench workload and `make bench-seeds` |

## Exit Criteria

Each exit criterion of the requirements is listed below with the run that
shows it.

| Exit criterion | Shown by | State |
|---|---|---|
| Setup at SS with OCV, hold at SS and FF, in func, shift and capture | route-19 sign-off (`runs/route_19.rst`) | met: setup +6.6 ps at SS; hold +3.8 ps at worst |
| Every OCC pulse count loaded and counted at full width, no glitch into or out of shift | `make occ-test` on the RTL; `make occ-test-netlist` on route-19's routed netlist at SS and FF (`doc/test.rst`, section 5) | passes on both |
| Both snoop bounds and the sustained throughput measured by the bench | the workload and collide runs, `make bench-seeds` | bounds met on every probe and result; throughput 2.000 per line in and 2.002 per line out against 2.0 (default seed, commit 9d62f68) |
| Insertion delay and skew per domain and mode from the routed database | route-19, `make flow-final-reports` | met: at most 336.7 ps (capture, fab) at SS, and 61.5 ps skew (core, SS) |

## Status

Closed in this state: the specification, the interface and the review
table with its sixth set (`doc/`); the protocol models for the changed
design (`make model`); the function of the RTL of release 1.2, frozen at
commit 9d62f68, with the changes listed in `doc/spec.rst`, section 15.5; the reset check
that stands in for the race no simulation shows (`make reset-check`); the self-checking bench
with nineteen runs, the snoop bounds and the inbound credit order checked
on every probe, result and credit, the sustained and the colliding
workloads, the resets of each domain with either clock at one eighth of its
rate (`make bench-resets`), the workload over seeds 1 to 256 at both
depths (`make bench-credit-seeds`), and the lines kept over a fabric reset
(reset_lines and kept_credits) with the directed cases of review findings
K2 and K3 (cancel_reset and forward_slots); the unit
benches of the OCC, the crossing reset and the snoop data jobs; the
constraints of the three modes; the flow from RTL to GDS with its ECO
stage, own checks and hand-off views (`make handoff`, `make handoff-check`);
the test and integration datasheets (`doc/test.rst`,
`doc/integration.rst`). The design is a single flat level, so flat timing
across a hierarchy does not arise.

Open, each listed in `signoff/pending` with its figure:

- Lines out: 2.002 fabric clocks per line at depth 24 on the default seed,
  2.000 to 2.005 over seeds 1 to 16, and 2.000 to 2.006 at depth 32, against
  2.0 (RTL 9d62f68). `make test` reports `make bench-depth32` as a listed
  miss on this figure. The workload offers about 0.61 lines out per fabric
  clock and fab_din is busy in every clock, but fab_dout idles in 0 to 8 of
  the 3,000 clocks of a window, 43 clocks over seeds 1 to 16 at depth 24.
  On the RTL of commit 7f8d01c every idle clock came where the writeback
  places were refilled too late. A read that can land goes ahead of a move
  from the writeback table while a place holds a writeback, so when the
  data jobs ran out the next writeback was in its first clock in a place,
  held by the writeback gate or short of a tag (`runs/rtl_throughput.rst`,
  section 7.1). The idle clocks of the RTL of release 1.2 were not traced.
  The other orders of moves and the fourth writeback place of section 8 of
  that record do not meet the goal on every seed.
- Outline: synthesis of the RTL of release 1.2 gives 109,069 cells, so the
  L at 53% has a bounding box of 47,358 um2 against the goal of 34,710
  (route-19); route-9 synthesised 100,033 cells for 44,125 um2
  (`doc/spec.rst`, section 13). Depth 24 in place of 32 took back 4%. At
  the floorplan of the RTL of commit 67e7de0, area mapping in ABC gave
  42,107 um2, clock gates on shared enables 38,002 and both together 37,164
  (`runs/area_trials.rst`); none was placed or taken into the flow.
- snoop_lines: at 0.30 snoop lines per fabric clock, twice the workload's,
  some writebacks' data leave fab_dout more than 20 clocks after
  presentation, and their DONE holds the DATA of reads presented after
  them: 125 reads at seed 7 and 78 to 146 over seeds 1 to 16 in the
  snoop_lines run of `make bench` on RTL 9d62f68, against spec 4.3 and
  review W5. Forward and cancelled-writeback jobs that became ready before
  such a writeback go ahead of it, as do probe lines and the job that the
  next inbound credit waits for (Top-Level Testbench, section 3.3). `make
  test` reports it as a listed miss.

Open outside the sign-off's checks:

- Lines in: 2.001 fabric clocks per line on seed 101 of 1 to 256 at depth
  24, and 2.000 on every other seed at depth 24 and on every seed at depth
  32 (RTL 9d62f68, `runs/rtl_credit_job.rst`, section 4). The seed was not
  traced. `make bench-credit-seeds` judges requests in alone, and the
  sign-off's goals check reads the default seed, where lines in is 2.000.
- The cell count, 109,069 after synthesis (109,061 without the macros), is
  above twice the planned 50,000. The sign-off's size check allows 1.5
  times the limits' 100,000 and passes.
- During a core reset an owned fill is dropped without a poisoned line.
- `make test` takes about two hours, far over the 20-minute aim.
  The sign-off's twelve bench runs compile into one C++ function of about
  31 MB (35 MB with the four runs that only `make bench` takes, which the
  sign-off's build leaves out), and the sign-off's builds of the bench and
  the mutants take up to an hour each, so the sign-off's time-outs are
  raised (patience 5).
- Mutants: route-19's sign-off met both bars at 27 of 30 and 20 of 20.
  Survivors 4, 12 and 26 remain in the sign-off's
  draw. Hand-made copies of each survive every run of `make bench` and
  `make bench-resets`. The line_fifo run of `make bench` catches a copy of
  survivor 26 only with fab_clk at one 32nd of its rate, and it is not
  among the sign-off's twelve runs (Top-Level Testbench, section 3.2).
  `make bench-watch` checks the reasons of all three inside the unit over
  65 runs with no watch error, and each watch fired on a copy of the RTL
  changed to break its reason. The reasons are checked in simulation only,
  not proved.
- The core side pushes a line-ready word without looking at the line
  FIFO's full flag. The FIFO cannot overflow because it has as many words
  as there are write and probe slots, and only the RTL's simulation
  assertion in probe_ctrl guards that.
- Review finding W9 (a cancelled writeback that is not in the oldest place
  keeps its place) is open (`doc/design_review.rst`, section 1.4).
- Hold slack inside the block is +3.8 ps at FF after the 8 ps uncertainty
  (route-19).
  The block was not timed flat under a top, so the top must time it flat
  with the netlist and SPEF (`doc/integration.rst`, section 9).
- The shift mode's sinks came 14 ps later in route-13 than in route-12,
  though its clock does not pass the new repeaters. This was not traced
  (`runs/route_13.rst`, section 2).
- A bench run started from random register values
  (`+verilator+rand+reset+2`) stops at time 0 on an RTL assertion in
  async_fifo, before any reset has acted. The sign-off's gate-level runs
  start from random values without the RTL's assertions.
- Timing paths through the register files rest on their typical-only view
  and are estimates, as are the macros' power and IR figures.

## Releases

Each release is named by its commit, which is all that a rebuild needs.
The releases so far are listed below.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 7e464ab | route-10 (`runs/route_10.rst`) | SIGNOFF OPEN: throughput goals on lines in and out, outline goal |
| 1.1 | 1c4431b | route-14 (`runs/route_14.rst`) | SIGNOFF OPEN: throughput goal on lines out, outline goal |
| 1.2 | 0d20a94 | route-19 (`runs/route_19.rst`) | SIGNOFF OPEN: goals on lines out and the outline |

Release 1.2 (commit 0d20a94) goes out from route-19 and is not signed off.
It holds the RTL frozen at commit 9d62f68, the flow of commit 274232c and
route-19's hand-off views. route-19 ran `make gds` and `make handoff` at
THREADS=8 in a clean clone, on a build folder that began with the placement
stages of a clean build of commit a1fc8f1, whose inputs to those stages are
the same, and `make signoff THREADS=8 SIGNOFF_FLAGS=--record` at commit
0d20a94 in that build. The stages from the tree to GDS took 2 hours 28 minutes, with 18 minutes of
views and 3 hours 7 minutes of sign-off. To rebuild release 1.2, check out
commit 0d20a94 in a clean clone and run `make signoff THREADS=8
SIGNOFF_FLAGS=--record` from an empty build folder. A rebuild from an empty build folder at commit 0d20a94 (`make gds` and `make handoff` at THREADS=8) gave the synthesised netlist, the placement, every database from `6_cts.odb` to `8_final.odb`, the final netlist and all 13 committed views byte-identical to route-19's. `6_1_cts.odb` differs in its bytes, and the GDS in 702 bytes of the same length, the first of them in the header's date fields; the rest of those differences was not read. The earlier
release run of release 1.2, route-18 at commit cf35296, failed the slack,
clocks and gatesim checks (`runs/route_18.rst`).

Release 1.1 (commit 1c4431b) goes out from route-14, the full run at that
commit, whose layout repeats route-13's, and is not signed off. The
sign-off gives SIGNOFF OPEN on the line-out and outline goals listed in
`signoff/pending`, each after the attempts recorded in
`runs/rtl_throughput.rst` and `runs/area_trials.rst`. It contains the RTL
frozen at commit 7f8d01c, the constraints of the three modes, the flow and
its own checks, the benches and models, the datasheets in `doc/`, and the
hand-off views that integration takes (`handoff/`: LEF abstract, SDC of
each mode, Liberty model of each mode at SS, TT and FF). The GDS, gate
netlist and SPEF are rebuilt by the flow. Its synthesis gives 107,426 cells
and its die is 47,124 um2, the figures from which the area work starts.

To rebuild release 1.1, check out commit 1c4431b (`git checkout 1c4431b`)
in a clean clone and run `make signoff THREADS=10 SIGNOFF_FLAGS=--record`
from an empty build folder. route-14 took 1 hour 32 minutes to GDS,
5 minutes of views and 1 hour 56 minutes of sign-off, 3 hours 32 minutes
in all. `make handoff` writes every view into `build/handoff`, and the
sign-off's rebuilt check compares the committed views with them. `make
signoff` ends with exit status 1 unless the verdict is SIGNOFF PASS. The
commits after 1c4431b change the RTL for release 1.2 (commit 03836ac), so
they do not build release 1.1's views.

Release 1.0 (commit 7e464ab) goes out from route-10 and is rebuilt the same
way from commit 7e464ab. route-10 took 1 hour 33 minutes to GDS, 4 minutes
of views and 1 hour 17 minutes of sign-off.

## Use

The flow needs the tools installed on this machine kind: the sign-off
command `signoff` (the project's sign-off, configured in `signoff/`), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and, for `make model` only, the Debian package `rumur`.

| Command | Action |
|---|---|
| `make test` | Every check that continuous integration runs (the test command) |
| `make bench` | The nineteen runs of the top-level bench in Verilator; snoop_lines fails as a listed miss (Top-Level Testbench, section 3.3) |
| `make bench-watch` | The runs of bench, bench-resets and bench-seeds with the in-unit watches of mutation survivors 4, 12 and 26 (Top-Level Testbench, section 3.2) |
| `make reset-check` | Each reset port's asynchronous flops reach one re-timing flop and no other (checks README, section 8) |
| `make bench-one RUN=name` | One run of `make bench` by its name; `make test` runs snoop_lines this way as a listed miss |
| `make bench-depth32` | The workload run at REQ_QUEUE_DEPTH 32, the other end of the accepted range, failing above 2.0 fabric clocks |
| `make bench-seeds` | The workload and collide runs over sixteen seeds |
| `make bench-credit-seeds` | The workload over seeds 1 to 256 at REQ_QUEUE_DEPTH 24 and 32, failing above 2.0 fabric clocks per request in |
| `make bench-resets` | Each reset with either clock at one eighth of its rate, four seeds |
| `make occ-test` | The OCC unit bench |
| `make occ-positions`, `make occ-test-netlist` | OCC control bits on the chains, and both OCCs of the final netlist simulated with routed delays at SS and FF (`CHECK_ODB`) |
| `make model` | Both Murphi models with Rumur (outside CI) |
| `make place` | Synthesis, floorplan, power grid, scan, placement in `build/flow` |
| `make flow-check` | Floorplan and scan targets of the placed design |
| `make cts` | Clock trees, hold repair, insertion and skew reports |
| `make route` | Global routing, repair in func and shift, detailed routing |
| `make eco` | Slew, fanout, setup and hold repair on the extracted routes, then a second round of setup repair by cell choice and hold repair on the extraction of the first; the touched nets routed again in each, or every net if that stops |
| `make gds` | Fillers, final database, netlist, SPEF and GDS |
| `make handoff` | GDS, LEF, netlist, SPEF per corner, SDC per mode and Liberty per mode and corner in `build/handoff` |
| `make handoff-check`, `make handoff-check-faults` | The views held to the layout and to flat timing, and the same checks on faulty copies (`checks/handoff.rst`) |
| `make signoff` | Build to GDS, the own checks and the full sign-off (hours) |
| `make datasheet-figures` | The layout figures of a finished build in the order of the datasheets (`checks/handoff.rst`, section 6) |
| `make scan-sim`, `make four-state` | Own gate-level checks of a database (`CHECK_ODB`) |
| `make flow-route-image`, `make flow-congestion` | Routed layout and global-route congestion pictures |

`build/` may be a link to a folder elsewhere. Stages rerun when the content
of their inputs, their settings or the thread count changes. `FLOW_OUT`
selects another build folder for the flow.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface specification, design review, test and integration datasheets |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench, OCC unit bench, macro model |
| `model/` | Reference model and Murphi protocol models |
| `constraints/` | SDC of the modes func, shift and capture |
| `flow/` | Yosys and OpenROAD scripts, one per stage, floorplan and insertion checks, pictures |
| `checks/` | Gate-level scan shift and four-state checks, checks of the hand-off views |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Run table and records |
| `tests/` | Model tests, generated and directed cases, CI and sign-off steps |
