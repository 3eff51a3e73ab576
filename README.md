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

The design is **not signed off**. It has been routed on M2 to M7 and
streamed to GDS, and the run route-5 (RTL of commit 158fcfa, flow of commit
a115f01) has been judged by one `make signoff` from a clean checkout in all
three modes at SS, TT and FF. It gave SIGNOFF FAIL: 25 checks passed,
the goals check stayed open on three throughput figures, and the rtl check
failed on register pairing. Both are listed in `signoff/pending`, the rtl
row since the run.

## Targets and Results

Each measured figure names the run that made it. route-5 figures come from
the sign-off command and the own checks of one `make signoff` run
(`runs/route_slvt.rst`, recorded in `runs/signoff.csv`); the bench figures
come from its bench check.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup, all modes | met at SS with 5% OCV | met in func, shift and capture at SS, TT and FF; worst +33.2 ps (func and capture at SS), shift +121.1 ps | route-5 sign-off |
| Hold, 8 ps | met at SS and FF | met in every mode at SS, TT and FF; worst +19.0 ps at SS (shift) and +0.2 ps at FF (capture) | route-5 sign-off |
| Insertion delay | at most 350 ps in every mode | SS: func 296.6 core, 289.1 fab; capture 310.9, 304.3; shift 239.6, 259.7; at most 245.2 at TT and 212.8 at FF | route-5, `make flow-final-reports` |
| Skew | at most 80 ps per domain | 28.5 ps core, 40.9 ps fab at SS, macro pins included | route-5, `make flow-final-reports` |
| Slew and capacitance | Liberty's limits | met: no pin over its slew or capacitance limit in any mode or corner, every input meets logic through a buffer | route-5 sign-off |
| Routing, DRC, LVS | clean | router 0 violations after the ECO; sign-off routing, drc (258 rules) and lvs pass | route-5 sign-off |
| Static IR drop | at most 3% per rail, 2 mW per macro | 1.21% on VDD, 1.21% on VSS, fed over the M7 pins | route-5 sign-off |
| Cells | about 50,000 (ceiling 100,000) | 75,055 synthesised; 87,261 logic cells after trees and repair | synthesis, route-5 |
| SLVT share | at most 25% of cells | 1,079 of 87,261 cells (1.2%), the clock path | route-5, `make flow-check-final` |
| Utilisation of the L | 53% at the start of placement | 53.1% | route-5, `make flow-check-final` |
| Hand-off views | GDS, abstract, timing models and constraints for the three modes | written from route-5's database; abstract, SDC and Liberty checks pass, models equal to flat timing at their characterisation point; models optimistic by up to 45.5 ps on output hold and 14.7 ps on clock-to-output under load (`checks/handoff.rst`) | route-5 database, `make handoff-check` |
| Scan chains | 16, each in one domain, lengths within 10% | 16: 5 core and 11 fabric, 939 to 1,022 flops (8.1% apart), all shift in the final netlist | route-5, `make scan-sim` |
| Control outputs after reset | none unknown | 11 of 11 known | route-5, `make four-state` |
| Coverage | 90% of lines and branches | 100% and 100% | route-5 sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | route-5 sign-off |
| Lines in | at most 2.0 fabric clocks per line | 2.924 | bench workload |
| Lines out | at most 2.0 fabric clocks per line | 3.421 | bench workload |
| Requests out | at most 2.0 fabric clocks per request | 2.013 | bench workload |
| Requests in | at most 2.0 fabric clocks per request | 2.000 | bench workload |
| Fabric pin to probe | at most 7 core clocks | 6 | bench workload |
| Probe response to result | at most 7 fabric clocks | 6 | bench workload |

## Status

Closed in this state: the specification, the interface and the review table
(`doc/`); the protocol models (`make model`); the RTL, frozen at commit
158fcfa (`doc/spec.rst`, section 15.5); the self-checking bench with eleven
runs at 100% line and branch coverage; the OCC unit bench; the constraints
of the three modes; the flow from RTL to GDS with its ECO stage and own
checks; and a full sign-off run of route-5. The design is a single flat
level, so flat timing across a hierarchy does not arise. In route-5's
clean checkout the sign-off's lock check had no lock to compare against
and reported N/A.

Open in the sign-off, each listed in `signoff/pending` with its figure:

- Sustained throughput misses its goals for lines in, lines out and requests
  out. Tags are the limit: requests wait behind a writeback to the same line
  until its response, and a read tag lives 66 fabric clocks
  (`doc/spec.rst`, section 10.2). Closing them needs an RTL change past the
  freeze.
- The rtl check proves 15,130 of 15,527 registers' next states against the
  RTL. Fourteen RTL registers have no partner in the netlist, because
  synthesis merged them with registers of equal next state (drop_tag with
  fab_req_tag), and 397 registers are left unproved. The equivalence of the
  synthesised and final netlists and the gate-level runs of the bench on
  both pass.

Open outside the sign-off's checks:

- The probe bound is met by the workload's seed, but one of sixteen seeds
  measured 10 core clocks while all eight probe slots were busy.
- The reset handshake assumes resets of at least 16 clocks and peer clocks
  near their nominal periods; with a 10 ns peer clock a reset that starts as
  the other domain leaves its own can lose crossing data.
- After a fabric reset, modified lines that the cluster returns for probes
  sent before the reset are dropped, not kept as writebacks.
- Timing paths through the register files rest on their typical-only view
  and are estimates, as are the macros' power and IR figures.

## Use

The flow needs the tools installed on this machine kind: the sign-off
command `signoff` (the project's sign-off, configured in `signoff/`), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and, for `make model` only, the Debian package `rumur`.

| Command | Action |
|---|---|
| `make test` | Every check that continuous integration runs (the test command) |
| `make bench` | The eleven runs of the top-level bench in Verilator |
| `make bench-depth24` | The workload run at REQ_QUEUE_DEPTH 24 |
| `make occ-test` | The OCC unit bench |
| `make model` | Both Murphi models with Rumur (outside CI) |
| `make place` | Synthesis, floorplan, power grid, scan, placement in `build/flow` |
| `make flow-check` | Floorplan and scan targets of the placed design |
| `make cts` | Clock trees, hold repair, insertion and skew reports |
| `make route` | Global routing, repair in func and shift, detailed routing |
| `make eco` | Slew, fanout and hold repair on the extracted routes, touched nets rerouted |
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
| `doc/` | Specification, interface specification, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench, OCC unit bench, macro model |
| `model/` | Reference model and Murphi protocol models |
| `constraints/` | SDC of the modes func, shift and capture |
| `flow/` | Yosys and OpenROAD scripts, one per stage, floorplan and insertion checks, pictures |
| `checks/` | Gate-level scan shift and four-state checks, checks of the hand-off views |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Run table and records |
| `tests/` | Model tests, generated and directed cases, CI and sign-off steps |
