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

The design is **not signed off**. route-10, the release run, is one
uninterrupted `make signoff` from an empty build folder in a clean clone at
commit 7e464ab (release 1.0), whose RTL is that of commit 67e7de0
(`runs/route_10.rst`). It meets setup and hold in func, shift and capture
at SS, TT and FF, and passes DRC, LVS, equivalence, the rtl check, the
bench on RTL and netlist, the crossings, power, the rebuilt check of the
committed hand-off views and every own check. The sign-off gave SIGNOFF
OPEN, with 28 checks passed and the goals check open on 3 of its 7 items.
The throughput goals on lines in and out and the outline goal are missed,
each listed in `signoff/pending` with its figure and cause. route-10
repeats route-9, the closing run of the same RTL and flow
(`runs/route_9.rst`), with identical reports and views. The picture above
is the routed layout of both.

Since release 1.0 the RTL has changed: writebacks have a ready of their
own and wait on the fabric side apart from the reads (`doc/spec.rst`,
section 15.5, "Writeback path", commits a8eaff1 and 7f8d01c), and the
workload offers more lines out than fab_dout carries. The bench figures
below are of that RTL. The layout figures are route-10's, of the RTL of
release 1.0, unless the row names route-13. route-11, the first run of the
changed RTL to GDS, missed the 350 ps insertion limit in capture at SS
(`runs/route_11.rst`). The CTS stage now moves the OCC's clock path to the
tree root and builds larger sink clusters (`runs/cts_insertion.rst`).
route-12, a full `make signoff` of that flow (`runs/route_12.rst`), met the
insertion limit, but its core clock reached a tree leaf with a low phase
33 ps short of half the PLL period, against the OCC netlist bench's 30 ps
allowance. The CTS stage now also puts a repeater halfway up each OCC's
clock wire (`runs/cts_insertion.rst`, section 5). route-13, a full `make
signoff` of that flow at commit 9cc5441 without `--record`
(`runs/route_13.rst`, picture `runs/route_13.png`), met the insertion limit
(capture at SS 315.2 ps core, 335.4 ps fab), setup and hold in every mode
and corner, and passed 27 sign-off checks, every one of the layout and
function among them. Its sign-off failed only the rebuilt check, against
route-12's views, and the record check, against release 1.0's figures. The
OCC netlist simulation passes on route-13's netlist at SS and FF, with the
check scripts of commit 70dcd66, which follow the new repeater. The
hand-off views in `handoff/` are route-13's, and the release run of this
RTL and flow is still to be made.

## Targets and Results

Each measured figure names the run that made it. route-10 figures come
from the sign-off command and the own checks of that run, recorded in
`runs/signoff.csv`, and equal route-9's. The bench figures come from the
workload run at REQ_QUEUE_DEPTH 24, default seed, of commit 12b14a4, which
route-10's sign-off measured again on the bench of commit 7e464ab.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup, all modes | met at SS with 5% OCV | met in func, shift and capture at SS, TT and FF; worst +5.4 ps (func and capture at SS, core_clk), shift +47.9 ps | route-10 sign-off |
| Hold, 8 ps | met at SS and FF | met in every mode at SS, TT and FF; worst +15.1 ps at SS (shift) and +1.4 ps at FF (capture) | route-10 sign-off |
| Insertion delay | at most 350 ps in every mode | route-13 at SS: func 300.7 core, 320.1 fab; capture 315.2, 335.4; shift 297.5, 320.6. Release 1.0 at SS: func 303.8 core, 315.8 fab; capture 317.8, 330.6; shift 260.1, 299.3; at most 256.7 at TT and 218.3 at FF | route-13 and route-10, `make flow-final-reports` |
| Skew | at most 80 ps per domain | route-13: 61.6 ps core, 50.7 ps fab at SS; release 1.0: 31.4 ps core, 46.4 ps fab at SS, macro pins included | route-13 and route-10, `make flow-final-reports` |
| Slew and capacitance | Liberty's limits | met: sign-off electrical check 19 of 19 | route-10 sign-off |
| Routing, DRC, LVS | clean | router 0 violations after the ECO; sign-off routing (6 of 6), drc and lvs pass | route-10 sign-off |
| Static IR drop | at most 3% per rail, 2 mW per macro | 1.08% on VDD, 1.06% on VSS at the workload's 106.1 mW (TT), of which 54.3 mW in the register files, an estimate | route-10 sign-off |
| Cells | about 50,000 (ceiling 100,000) | 107,426 synthesised after the writeback change (route-11 synthesis, commit 7f8d01c); release 1.0: 100,033 synthesised (100,025 without the eight macros, as the sign-off counts them), above the ceiling of twice the plan (sign-off size check, at most 1.5 times the 100,000 of the limits, passes); 114,887 in the final database, as `make flow-check-final` counts them | route-10 synthesis and `make flow-check-final` |
| Outline goal | bounding box at most 34,710 um2 | 47,124 um2 after the writeback change (L of side 217.08 um at 52.8%, route-11 floorplan, commit 7f8d01c); release 1.0: 44,125 um2 (side 210.06 um) | route-11 and route-10 floorplans |
| SLVT share | at most 25% of cells | 1,372 of 114,887 cells (1.2%), the clock path | route-10, `make flow-check-final` |
| Utilisation of the L | 53% at the start of placement | 52.9% | route-10, `make flow-check-final` |
| Hand-off views | GDS, abstract, timing models and constraints for the three modes | written from route-10's final database by `make handoff`; LEF, SDC and Liberty of route-9 equal to route-10's (sign-off rebuilt check, 13 of 13); `handoff/` now holds route-13's views of the changed RTL, which no sign-off has checked against a rebuild; `make handoff-check` passes (Liberty 171 of 171), `make handoff-check-faults` 8 of 8 | route-10 sign-off and own checks |
| Scan chains | 16, each in one domain, lengths within 10% | 16: 5 core and 11 fabric, 1,217 to 1,283 flops (5.1% apart), all shift in the final netlist | route-10, `make scan-sim` |
| Control outputs after reset | none unknown | 11 of 11 known | route-10, `make four-state` |
| OCC pulses | every count loaded and counted at full width, no glitch into or out of shift | passes at SS and at FF on route-10's and route-13's netlists with routed delays, and fails on each of four planted faults (`doc/test.rst`, section 5.2) | route-10 and route-13, `make occ-test-netlist` (route-13's with the checks of commit 70dcd66) |
| Coverage | 90% of lines and branches | sign-off coverage check, 4 of 4 items | route-10 sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 and 20 of 20 at commit 12b14a4 (`tb/README.rst`, section 3.2); route-10's sign-off, with the bench of commit 7e464ab, caught the same | `make test` on a clean clone; route-10 sign-off |
| Lines in | at most 2.0 fabric clocks per line | met: 2.000 at depth 24 on the default seed (7) and on every seed of 1 to 16 | bench workload at commit 7f8d01c, seeds 1 to 16 (`runs/rtl_throughput.rst`, section 7) |
| Lines out | at most 2.0 fabric clocks per line | 2.002 at depth 24 on the default seed, 2.000 to 2.005 over seeds 1 to 16 (worst seed 16, best seed 14); 2.001 at depth 32 on the default seed, 2.000 to 2.004 over seeds 1 to 16 | bench workload at commit 7f8d01c, seeds 1 to 16; `make bench-seeds` and `make bench-depth32` at commit e4638d3 |
| Requests out | at most 2.0 fabric clocks per request | 1.179 on the default seed, 1.159 to 1.198 over seeds 1 to 16 at depth 24 | bench workload at commit 7f8d01c |
| Requests in | at most 2.0 fabric clocks per request | 2.000 on every seed | bench workload at commit 7f8d01c |
| Fabric pin to probe | at most 7 core clocks | 6 (5.13 core clocks, largest over sixteen seeds); checked on every probe | bench workload and `make bench-seeds` |
| Probe response to result | at most 7 fabric clocks | 5 (4.89 fabric clocks over sixteen seeds); checked on every result | bench workload and `make bench-seeds` |

## Exit Criteria

Each exit criterion of the requirements is listed below with the run that
shows it.

| Exit criterion | Shown by | State |
|---|---|---|
| Setup at SS with OCV, hold at SS and FF, in func, shift and capture | route-10 sign-off (`runs/route_10.rst`) | met: setup +5.4 ps, hold +1.4 ps at worst |
| Every OCC pulse count loaded and counted at full width, no glitch into or out of shift | `make occ-test` on the RTL; `make occ-test-netlist` on route-10's routed netlist at SS and FF (`doc/test.rst`, section 5) | passes on both |
| Both snoop bounds and the sustained throughput measured by the bench | the workload and collide runs, `make bench-seeds` | bounds met on every probe and result; throughput 2.000 per line in and 2.002 per line out against 2.0 (default seed, commit 7f8d01c) |
| Insertion delay and skew per domain and mode from the routed database | route-10, `make flow-final-reports` | met: at most 330.6 ps and 46.4 ps skew at SS (capture, fab) |

## Status

Closed in this state: the specification, the interface and the review
table with its third set, from the review of the slot and tag change
(`doc/`); the protocol models for the changed design (`make model`); the
RTL, frozen again at commit 67e7de0 with the changes listed in
`doc/spec.rst`, section 15.5; the self-checking bench with twelve runs, the
snoop bounds checked on every probe and result, the sustained and the
colliding workloads, and the resets of each domain with either clock at one
eighth of its rate (`make bench-resets`); the unit benches of the OCC, the
crossing reset and the snoop data jobs; the constraints of the three modes;
the flow from RTL to GDS with its ECO stage, own checks and hand-off views
(`make handoff`, `make handoff-check`); the test and integration
datasheets (`doc/test.rst`, `doc/integration.rst`). The design is a single
flat level, so flat timing across a hierarchy does not arise.

Open, each listed in `signoff/pending` with its figure:

- Lines out: 2.002 fabric clocks per line at depth 24 on the default seed,
  2.000 to 2.005 over seeds 1 to 16, against 2.0. The workload offers about
  0.61 lines out per fabric clock and fab_din is busy in every clock, but
  fab_dout idles in 0 to 8 of the 3,000 clocks of a window. Every one of
  the 48 idle clocks of seeds 1 to 16 at depth 24 comes where the writeback
  places were refilled too late. A read that can land goes ahead of a move
  from the writeback table while a place holds a writeback, so when the
  data jobs ran out the next writeback was in its first clock in a place,
  held by the writeback gate or short of a tag (`runs/rtl_throughput.rst`,
  section 7.1). `make bench-depth32` fails on the same figure at depth 32
  and is reported by `make test` as a listed miss. Lines in is met (2.000
  on every seed at both depths). Five orders of moves ahead of landing
  reads were tried and not taken (Sustained Throughput at Depth 24,
  section 8). The best, commit 9f40127, kept line in at 2.000 and left
  fab_dout idle in 4 clocks over seeds 1 to 16, but still gave 2.001 on
  four seeds, so the RTL is unchanged.
- Outline: route-11's synthesis of the changed RTL gave 107,426 cells, so
  the L at 53% has a bounding box of 47,124 um2 against the goal of 34,710;
  route-9 synthesised 100,033 cells for 44,125 um2 (`doc/spec.rst`,
  section 13). Depth 24 in place of 32 took back 4%. At the floorplan,
  area mapping in ABC gave 42,107 um2, clock gates on shared enables
  38,002 and both together 37,164 (`runs/area_trials.rst`); none was
  placed or taken into the flow.

Closed since route-7, each with its record:

- Setup: route-7 missed by 19.1 ps after its ECO. The kept-line pick is
  registered (commit d7ddcb4), the heads of route-8's long paths are
  registered (commit 67e7de0, `runs/route_8.rst`), and the ECO stage
  repairs setup on the extracted routes and routes only the touched nets
  again (commits d0e7cf1 and 1ea3250). route-9 and route-10 meet with
  +5.4 ps.
- Mutants: 26 of 30 and 20 of 20 at commit 12b14a4 and in route-10's
  sign-off; the survivors and the reasons no run reaches them are in
  `tb/README.rst`, section 3.2.
- Kept lines: a probe line left in its probe slot, a forwarded fill and a
  line short of a write slot are kept over a fabric reset and written back
  (`runs/rtl_reset_lines.rst`). Directed fab_reset cases aim at each kind
  (`+kept_case=NAME` runs one alone). The write slot that one case found
  given to two kept lines is fixed at commit 595c9bb.
- `make bench-resets`: 16 of 16 pass at commit 448b99c, with the slow-clock
  first-access check of commit 5238a69.
- Hand-off: the views of route-9 are committed in `handoff/` and named
  under `[[rebuilt]]`. route-10's sign-off, a full run at commit 7e464ab,
  passed its rebuilt check on them (13 of 13), and `make handoff` wrote
  every one of them byte-identical.

Open outside the sign-off's checks:

- OCC netlist simulation: route-13's own checks ran the check scripts of
  commit 9cc5441, whose OCC checks did not follow the new clock repeater and
  failed on it. The checks of commit 70dcd66 follow buffers and pass on
  route-13's database at SS and FF with all four planted faults found
  (`runs/route_13.rst`, section 4). No full run has yet made them part of
  `make signoff`.

- The cell count, 100,033 after synthesis (100,025 without the macros), is
  above twice the planned 50,000. The sign-off's size check allows 1.5
  times the limits' 100,000 and passes.
- At a fabric reset a writeback not yet done and a fill not yet delivered
  are still dropped, as interface 7.1 defines, and a kept line that finds
  none of the nineteen write slots left is dropped
  (`runs/rtl_reset_lines.rst`). During a core reset an owned fill is
  dropped without a poisoned line.
- Two runs at THREADS=10 from the same commit do not give identical
  databases: route-10's tree stage mirrored one instance fewer than
  route-9's in detailed placement, though every report and view compared
  was equal (`runs/route_10.rst`, section 5).
- Hold slack inside the block is +1.4 ps at FF (capture) after the 8 ps
  uncertainty. The block was not timed flat under a top, so the top must
  time it flat with the netlist and SPEF (`doc/integration.rst`,
  section 9).
- Timing paths through the register files rest on their typical-only view
  and are estimates, as are the macros' power and IR figures.
- At 0.28 snoop lines per fabric clock, twice the workload's, some
  writebacks' data leave fab_dout more than 20 clocks after presentation
  (30 writebacks at seed 7), and their DONE holds the DATA of reads
  presented after them: 57 reads at seed 7 and 45 to 103 over seeds 1 to 16
  in the snoop_lines run of `make bench`, against spec 4.3 and review W5.
  Forward and cancelled-writeback jobs that became ready before such a
  writeback still go ahead of it, as do probe lines (Top-Level Testbench,
  section 3.3).

## Releases

Each release is named by its commit, which is all that a rebuild needs.
The releases so far are listed below.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 7e464ab | route-10 (`runs/route_10.rst`) | SIGNOFF OPEN: throughput goals on lines in and out, outline goal |

Release 1.0 (commit 7e464ab) goes out from route-10, the full
run at that commit, whose layout repeats route-9's, and is not signed off:
the sign-off gives SIGNOFF OPEN on the throughput and outline goals listed
in `signoff/pending`, each after the attempts recorded in
`runs/rtl_throughput.rst` and `runs/area_trials.rst`. It contains the RTL
frozen at commit 67e7de0, the constraints of the three modes, the flow and
its own checks, the benches and models, the datasheets in `doc/`, and the
hand-off views that integration takes (`handoff/`: LEF abstract, SDC of
each mode, Liberty model of each mode at SS, TT and FF). The GDS, gate
netlist and SPEF are rebuilt by the flow.

To rebuild release 1.0, check out commit 7e464ab
(`git checkout 7e464ab`) in a clean clone and run `make signoff THREADS=10
SIGNOFF_FLAGS=--record` from an empty build folder. route-10 took 1 hour 33 minutes to GDS, 4 minutes of views and
1 hour 17 minutes of sign-off (route-9, with other runs beside it, 2 hours
21 minutes to GDS). `make handoff` writes every view into `build/handoff`,
and the sign-off's rebuilt check compares the committed views with them.
The commits after 7e464ab that record route-10 change only the README, the
datasheets and `runs/`, so they build the same views.

## Use

The flow needs the tools installed on this machine kind: the sign-off
command `signoff` (the project's sign-off, configured in `signoff/`), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and, for `make model` only, the Debian package `rumur`.

| Command | Action |
|---|---|
| `make test` | Every check that continuous integration runs (the test command) |
| `make bench` | The thirteen runs of the top-level bench in Verilator; snoop_lines fails as a listed miss (Top-Level Testbench, section 3.3) |
| `make bench-one RUN=name` | One run of `make bench` by its name; `make test` runs snoop_lines this way as a listed miss |
| `make bench-depth32` | The workload run at REQ_QUEUE_DEPTH 32, the other end of the accepted range, failing above 2.0 fabric clocks |
| `make bench-seeds` | The workload and collide runs over sixteen seeds |
| `make bench-resets` | Each reset with either clock at one eighth of its rate, four seeds |
| `make occ-test` | The OCC unit bench |
| `make occ-positions`, `make occ-test-netlist` | OCC control bits on the chains, and both OCCs of the final netlist simulated with routed delays at SS and FF (`CHECK_ODB`) |
| `make model` | Both Murphi models with Rumur (outside CI) |
| `make place` | Synthesis, floorplan, power grid, scan, placement in `build/flow` |
| `make flow-check` | Floorplan and scan targets of the placed design |
| `make cts` | Clock trees, hold repair, insertion and skew reports |
| `make route` | Global routing, repair in func and shift, detailed routing |
| `make eco` | Slew, fanout, setup and hold repair on the extracted routes; the touched nets routed again, or every net if that stops |
| `make gds` | Fillers, final database, netlist, SPEF and GDS |
| `make handoff` | GDS, LEF, netlist, SPEF per corner, SDC per mode and Liberty per mode and corner in `build/handoff` |
| `make handoff-check`, `make handoff-check-faults` | The views held to the layout and to flat timing, and the same checks on faulty copies (`checks/handoff.rst`) |
| `make signoff` | Build to GDS, the own checks and the full sign-off (hours) |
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
