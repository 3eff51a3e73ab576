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
streamed to GDS, and one `make signoff` run (route-3, RTL of commit
158fcfa, flow of commit a2b4c30) has judged it in all three modes at SS, TT
and FF. That run's misses are listed in `signoff/pending` and below.

## Targets and Results

Each measured figure names the run that made it. route-3 figures come from
the sign-off command and the own checks of one `make signoff` run
(`runs/route_signoff.rst`, recorded in `runs/signoff.csv`); the bench
figures come from its bench check.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup, all modes | met at SS with 5% OCV | met in func, shift and capture at SS, TT and FF | route-3 sign-off |
| Hold, 8 ps | met at SS and FF | met in func and capture; shift misses by 10.0 ps at one endpoint (scan_in[4] to a scan flop) | route-3 sign-off |
| Insertion delay | at most 350 ps in every mode | SS: func 365.9 core, 354.2 fab; capture 382.8, 371.2; shift 314.1, 323.4 (missed at SS in func and capture); met at TT and FF | route-3, `make flow-final-reports` |
| Skew | at most 80 ps per domain | 34.9 ps core, 45.3 ps fab at SS, macro pins included | route-3, `make flow-final-reports` |
| Slew and capacitance | Liberty's limits | 558 pins over 320 ps at SS on the scan-enable tree (worst 381 ps), one output at 24.1 fF against 23.0; scan_in[4] meets logic unbuffered | route-3 sign-off |
| Routing, DRC, LVS | clean | router 0 violations; sign-off routing, drc and lvs pass | route-3 sign-off |
| Static IR drop | at most 3% per rail, 2 mW per macro | 1.23% on VDD, 1.21% on VSS, fed over the M7 pins | route-3 sign-off |
| Cells | about 50,000 (ceiling 100,000) | 75,241 synthesised; 87,341 logic cells after trees and repair | synthesis, route-3 |
| SLVT share | at most 25% of cells | 0% | route-3, `make flow-check-final` |
| Utilisation of the L | 53% at the start of placement | 52.8% | route-3, `make flow-check-final` |
| Scan chains | 16, each in one domain, lengths within 10% | 16: 5 core and 11 fabric, 942 to 1,023 flops (7.9% apart), all shift in the final netlist | route-3, `make scan-sim` |
| Control outputs after reset | none unknown | 11 of 11 known | route-3, `make four-state` |
| Coverage | 90% of lines and branches | 100% and 100% | route-3 sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | CI at commit 158fcfa |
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
of the three modes; the flow from RTL to GDS with its own checks; and one
full sign-off run. The design is a single flat level, so flat timing across
a hierarchy does not arise.

Open, each listed in `signoff/pending` with its figure:

- Insertion delay misses 350 ps at SS in func and capture mode, by up to
  33 ps. The clock pins sit on the south edge, up to 190 um from the far
  end of each domain, and the two OCC muxes come ahead of five tree levels
  (`runs/cts_occ_roots.rst`, `runs/route_signoff.rst`).
- The scan-enable tree built at placement exceeds the slew limit after
  routing; repair after the tree holds scan_en constant and does not see it.
  One shift-mode hold path from scan_in[4] misses by 10 ps. `flow/eco.tcl`
  repairs hold on the routed database but is not yet part of `make`.
- Gate simulation of the final netlist fails the bench's scan run: the
  bench checks functional port rules while the real chains shift, which the
  RTL's scan stand-in never does.
- Sustained throughput misses its goals for lines in, lines out and requests
  out. Tags are the limit: requests wait behind a writeback to the same line
  until its response, and a read tag lives 66 fabric clocks
  (`doc/spec.rst`, section 10.2).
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
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff` |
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
| `checks/` | Gate-level scan shift and four-state checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Run table and records |
| `tests/` | Model tests, generated and directed cases, CI and sign-off steps |
