#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# four_state.py
# Control outputs known after reset, from an unknown state
# ----------------------------------------------------------------------------

import argparse
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist
from gate_netlist import CheckError

OUTPUTS = [
    ("fab_arb_req_out",   "control"),
    ("fab_req_valid",     "control"),
    ("fab_snp_credit",    "control"),
    ("fab_snr_valid",     "control"),
    ("fab_rsp_out_valid", "control"),
    ("fab_dout_valid",    "control"),
    ("core_req_ready",    "control"),
    ("core_req_wb_ready", "control"),
    ("core_prb_valid",    "control"),
    ("core_prs_ready",    "control"),
    ("core_rd_valid",     "control"),
    ("core_wd_ready",     "control"),
    ("fab_req_cmd",       "payload"),
    ("fab_req_addr",      "payload"),
    ("fab_req_tag",       "payload"),
    ("fab_req_agent",     "payload"),
    ("fab_req_attr",      "payload"),
    ("fab_snr_hit",       "payload"),
    ("fab_snr_hitm",      "payload"),
    ("fab_rsp_out_id",    "payload"),
    ("fab_rsp_out_code",  "payload"),
    ("fab_rsp_out_data",  "payload"),
    ("fab_dout_snoop",    "payload"),
    ("fab_dout_tag",      "payload"),
    ("fab_dout_beat",     "payload"),
    ("fab_dout_data",     "payload"),
    ("fab_dout_check",    "payload"),
    ("core_prb_cmd",      "payload"),
    ("core_prb_addr",     "payload"),
    ("core_prb_id",       "payload"),
    ("core_rd_beat",      "payload"),
    ("core_rd_core",      "payload"),
    ("core_rd_id",        "payload"),
    ("core_rd_state",     "payload"),
    ("core_rd_error",     "payload"),
    ("core_rd_data",      "payload"),
    ("scan_out",          "test"),
]

CORE_PERIOD_PS    = 1111
FAB_PERIOD_PS     = 1250
RELEASE_PS        = 40300
RUN_FAB_CYCLES    = 400
SETTLE_CYCLES     = 0
END_PS            = RELEASE_PS + RUN_FAB_CYCLES * FAB_PERIOD_PS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    started = time.time()
    controls = [name for name, kind in OUTPUTS if kind == "control"]

    netlist = None
    try:
        netlist = gate_netlist.load_netlist(args.netlist)
        outputs = {group.name for group in netlist.port_groups.values() if group.direction == "output"}
        listed = {name for name, _ in OUTPUTS}
        if outputs != listed:
            raise CheckError(f"outputs not in the table: {sorted(outputs - listed)}, "
                             f"table entries not in the netlist: {sorted(listed - outputs)}")

        for line in netlist.conflict_lines():
            print(line)

        wrapper = out_dir / "kamacite_biu_buses.v"
        gate_netlist.write_bus_wrapper(netlist, wrapper, "kamacite_biu_buses")
        trace_file = out_dir / "four_state_trace.txt"
        if trace_file.exists():
            trace_file.unlink()
        sources = [gate_netlist.PACKAGE, Path(__file__).resolve().parent / "four_state_tb.sv", wrapper, netlist.path]
        sources += gate_netlist.write_cell_models(netlist, out_dir)
        sources += list(gate_netlist.MACRO_MODELS.values())
        output = gate_netlist.run_icarus(
            sources, "four_state_tb", out_dir, timeout=args.timeout,
            defines=[f"CONTROL_OUTPUTS={{{','.join(controls)}}}"],
            plusargs=[f"+release_ps={RELEASE_PS}", f"+end_ps={END_PS}", f"+trace={trace_file}"])
        if "four_state_tb: done" not in output:
            raise CheckError("the simulation did not finish")
        lines = trace_file.read_text().splitlines()
    except (CheckError, OSError) as error:
        causes = [str(error)]
        if netlist is not None and netlist.conflicts:
            causes.insert(0, f"{len(netlist.conflicts)} nets have several drivers")
        for cause in causes:
            print(f"error: {cause}")
        print(f"FOUR STATE FAIL: {len(causes)} errors, {time.time() - started:.0f} s")
        return 1

    # Samples after release
    release = None
    checked = {"core": 0, "fab": 0}
    unknown = {}
    at_release = {}
    for line in lines:
        fields = line.split()
        if fields[0] == "release" and len(fields) == 3:
            release = {"core": int(fields[1]), "fab": int(fields[2])}
            continue
        if len(fields) != 3 or fields[0] not in checked or len(fields[2]) != len(controls):
            print(f"FOUR STATE FAIL: malformed trace line '{line}'")
            return 1
        if release is None:
            at_release = {name: bit for name, bit in zip(controls, fields[2]) if bit not in "01"}
            continue
        clock = fields[0]
        cycle = int(fields[1]) - release[clock]
        if cycle < SETTLE_CYCLES:
            continue
        checked[clock] += 1
        for name, bit in zip(controls, fields[2]):
            if bit not in "01":
                entry = unknown.setdefault(name, {"first": (clock, cycle, bit), "edges": 0})
                entry["edges"] += 1

    failures = []
    if netlist.conflicts:
        failures.append(f"{len(netlist.conflicts)} nets have several drivers")
    if release is None:
        failures.append("no reset release in the trace")
    minimum = {"core": RUN_FAB_CYCLES * FAB_PERIOD_PS // CORE_PERIOD_PS - 1, "fab": RUN_FAB_CYCLES - 1}
    for clock, count in checked.items():
        if count < minimum[clock] - SETTLE_CYCLES:
            failures.append(f"only {count} {clock}_clk edges checked")

    print(f"reset released after {release['core'] if release else '-'} core and "
          f"{release['fab'] if release else '-'} fabric clocks, checked from {SETTLE_CYCLES} cycles after, "
          f"{checked['core']} core and {checked['fab']} fabric edges")
    print(f"{'output':<20} {'verdict':<8} first unknown")
    for name in controls:
        if name in unknown:
            clock, cycle, bit = unknown[name]["first"]
            print(f"{name:<20} {'FAIL':<8} {bit} at {clock}_clk edge {cycle} after release, "
                  f"{unknown[name]['edges']} edges unknown")
            failures.append(f"{name} unknown")
        else:
            print(f"{name:<20} {'PASS':<8} -")
    if at_release:
        print(f"unknown at the last edge in reset: {', '.join(sorted(at_release))}")

    elapsed = time.time() - started
    if failures:
        print(f"FOUR STATE FAIL: {'; '.join(failures)}, {elapsed:.0f} s")
        return 1
    print(f"FOUR STATE PASS: {len(controls)} control outputs known, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
