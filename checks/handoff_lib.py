#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_lib.py
# Timing models against the flat block's port timing
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_common import CORNERS, MODES, CheckError, marked, print_results, problems, run_all, run_sta

ENVIRONMENT = re.compile(r"^set_(driving_cell|load|input_delay|output_delay|timing_derate) ")
TOP_LINES   = re.compile(r"^(create_clock|set_clock_uncertainty|set_propagated_clock|set_units)\b"
                         r"|^set_case_analysis \S+ \[get_ports ")
PORT_DELAY  = re.compile(r"^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{([^}]+)\}\]$")
LOAD        = re.compile(r"^set_load -pin_load (\S+) \[get_ports")


# ----------------------------------------------------------------------------
# Inputs of the two sessions
# ----------------------------------------------------------------------------

# Commands of the SDC, each with its continuation lines
def commands(text):
    command = []
    for line in text.splitlines():
        if command and line[:1].isspace():
            command.append(line)
            continue
        if command:
            yield "\n".join(command)
        command = [line]
    if command:
        yield "\n".join(command)


# Bit 0, the middle bit and the top bit of each bus, every scalar port
def sample(ports):
    buses = {}
    for port in ports:
        match = re.match(r"^(\w+)\[(\d+)\]$", port)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses[port] = None
    chosen = []
    for base, bits in sorted(buses.items()):
        if bits is None:
            chosen.append(base)
        else:
            bits = sorted(bits)
            chosen += [f"{base}[{bit}]" for bit in sorted({bits[0], bits[len(bits) // 2], bits[-1]})]
    return chosen


def prepare(sdc_text, out, mode):
    flat, top, derates, model_derates = [], [], [], []
    excepted = set()
    clocks = {}
    directions = {}
    loads = set()
    for command in commands(sdc_text):
        first = command.splitlines()[0]
        match = PORT_DELAY.match(first)
        if match:
            clocks.setdefault(match.group(3), set()).add(match.group(2))
            directions[match.group(3)] = match.group(1)
        match = LOAD.match(first)
        if match:
            loads.add(float(match.group(1)))
        if re.match(r"^set_(max_delay|min_delay|false_path|multicycle_path)\b", first):
            excepted |= set(re.findall(r"\[get_ports \{([^}]+)\}\]", command))
        if first.startswith("set_timing_derate"):
            derates.append(command)
            if "get_lib_cells" not in command:
                model_derates.append(command)
        if not ENVIRONMENT.match(first):
            flat.append(command)
        if TOP_LINES.match(first):
            top.append(command)
    if len(loads) != 1:
        raise CheckError(f"{mode}: output loads {sorted(loads)}, expected one value")
    several = sorted(port for port, names in clocks.items() if len(names) > 1)
    if several:
        raise CheckError(f"{mode}: ports with several clocks, first {several[:3]}")
    ports = sample(port for port in clocks if port not in excepted)
    (out / f"{mode}_flat.sdc").write_text("\n".join(flat) + "\n")
    (out / f"{mode}_top.sdc").write_text("\n".join(top) + "\n")
    (out / f"{mode}_derates.tcl").write_text("\n".join(derates) + "\n")
    (out / f"{mode}_model_derates.tcl").write_text("\n".join(model_derates) + "\n")
    (out / f"{mode}_ports.tsv").write_text("".join(f"{port}\t{directions[port]}\t{next(iter(clocks[port]))}\n"
                                                   for port in ports))
    return ports, loads.pop(), sorted(excepted & set(clocks))


# Ports of the model's cell, as buses and scalars
def model_ports(lib_text):
    widths = {name: (int(high), int(low)) for name, high, low in
              re.findall(r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', lib_text)}
    ports = []
    for kind, name, direction in re.findall(r'^    (bus|pin)\("(\w+)"\) \{\n(?:\s+bus_type : \w+;\n)?\s+direction : (\w+);',
                                            lib_text, re.M):
        ports.append((name, direction, widths.get(name) if kind == "bus" else None))
    if not ports:
        raise CheckError("the model has no ports")
    return ports


# Ports of the netlist's top module, in the same form
def netlist_ports(path):
    ports = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", line)
            if match:
                width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
                ports.append((match.group(4), match.group(1), width))
            elif ports and re.match(r"^\s*(wire|\w+_ASAP7|\w+ \w+ \()", line):
                break
    return ports


def wrapper(lib_text):
    ports = model_ports(lib_text)
    lines = [f"module kamacite_biu_top ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
    lines += [f"  kamacite_biu u_block (\n    {connections});", "endmodule"]
    return "\n".join(lines) + "\n"


# The model's insertion from each clock port to its registers, in ps
def model_insertion(lib_text):
    insertion = {}
    for clock, body in re.findall(r'pin\("(\w+)"\) \{\n\s+direction : input;\n\s+clock : true;(.*?)\n    \}',
                                  lib_text, re.S):
        for kind, rise, fall in re.findall(r'timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*'
                                           r'values\("([-\d.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-\d.]+)"\);',
                                           body):
            insertion[(clock, kind, "rise")] = float(rise)
            insertion[(clock, kind, "fall")] = float(fall)
    return insertion


# ----------------------------------------------------------------------------
# Sessions and comparison
# ----------------------------------------------------------------------------

def session(view, mode, corner, args, load):
    out = Path(args.out)
    stem = out / f"{mode}_{corner}_{view}"
    variables = {"VIEW": view, "CORNER": corner, "PORTS": out / f"{mode}_ports.tsv", "LOAD": load,
                 "RESULTS": f"{stem}.tsv"}
    if view == "flat":
        variables.update(NETLIST=args.netlist, SPEF=args.spef.format(corner=corner), SDC=out / f"{mode}_flat.sdc",
                         DERATES=out / f"{mode}_derates.tcl")
    else:
        variables.update(MODEL=Path(args.handoff) / f"kamacite_biu_{mode}_{corner}.lib", WRAPPER=out / f"{mode}_{corner}_top.v",
                         SDC=out / f"{mode}_top.sdc", DERATES=out / f"{mode}_model_derates.tcl")
    log = f"{stem}.log"
    text = run_sta("checks/handoff_lib.tcl", variables, log, args.timeout)
    if "RESULTS-WRITTEN" not in text:
        raise CheckError(f"no results written, see {log}")
    steps = {name: problems(marked(text, name, log)) for name in ("SDC", "DELAYS", "LOADS", "DERATE")}
    values = {}
    if view == "flat":
        clock = None
        for line in marked(text, "LATENCY", log).splitlines():
            match = re.match(r"^Clock (\S+)$", line)
            if match:
                clock = match.group(1)
            match = re.match(r"^(rise|fall) -> (rise|fall)$", line)
            if match:
                edge = match.group(1)
            match = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", line)
            if match:
                values[("clock", "plain", clock, edge)] = (float(match.group(1)), float(match.group(2)))
        if not any(key[0] == "clock" for key in values):
            raise CheckError(f"no clock latency reported, see {log}")
        macros = marked(text, "MACROS", log)
        steps["MACROS"] = problems(macros)
        pins = 0
        for line in macros.splitlines():
            words = line.split("\t")
            if words[0] == "macro":
                pins += 1
                clock, early, late = words[1], float(words[3]), float(words[4])
                key = ("clock", "plain", clock, "rise")
                if key not in values:
                    raise CheckError(f"{words[2]} on {clock}, which has no latency, see {log}")
                earliest, latest = values[key]
                values[key] = (min(earliest, early), max(latest, late))
        if pins != 16:
            raise CheckError(f"{pins} register-file clock pins timed, expected 16, see {log}")
    for line in Path(f"{stem}.tsv").read_text().splitlines():
        words = line.split("\t")
        values[tuple(words[:4])] = tuple(None if v == "-" else float(v) for v in words[4:])
    return steps, values


def compare(mode, corner, ports, flat, model, insertion, tolerance, clock_tolerance):
    results = []
    notes = []
    tag = f"{mode}/{corner}"
    for view, (steps, _) in (("flat", flat), ("model", model)):
        found = [line for lines in steps.values() for line in lines]
        results.append((f"read/{view}/{tag}", not found, f"{len(found)} messages" + (f", first: {found[0]}" if found else "")))

    # Worst difference of each kind of arc in each state
    directions = {port: direction for port, direction, _ in ports}
    groups = {("input", "setup"): "input_setup", ("input", "hold"): "input_hold",
              ("output", "setup"): "clock_to_output", ("output", "hold"): "output_hold"}
    worst = {}
    missing = []
    for (kind, state, port, check), flat_value in flat[1].items():
        if kind != "port":
            continue
        model_value = model[1].get((kind, state, port, check), (None,))
        if flat_value[0] is None and model_value[0] is None:
            continue
        if flat_value[0] is None or model_value[0] is None:
            missing.append(f"{port} {check} {state} flat {flat_value[0]} model {model_value[0]}")
            continue
        difference = model_value[0] - flat_value[0]
        key = (groups[(directions[port], check)], state)
        if key not in worst or abs(difference) > abs(worst[key][0]):
            worst[key] = (difference, port)
    results.append((f"arcs/{tag}", not missing, f"{len(missing)} ports timed on one side only"
                    + (f", first {missing[0]}" if missing else "")))

    # Judged without external load or derates, where the model is exact
    for group in ("input_setup", "input_hold", "clock_to_output"):
        difference, port = worst.get((group, "plain"), (None, "-"))
        results.append((f"{group}/{tag}", difference is not None and abs(difference) <= tolerance,
                        "no port timed" if difference is None else
                        f"worst model - flat slack {difference:+.2f} ps at {port}, tolerance {tolerance} ps"))
    for state in ("plain", "loaded", "derated"):
        for group in ("input_setup", "input_hold", "clock_to_output", "output_hold"):
            if (group, state) in worst and (state != "plain" or group == "output_hold"):
                difference, port = worst[(group, state)]
                notes.append(f"note: {tag} {group} {state}: model - flat slack {difference:+.2f} ps at {port}")

    # Insertion carried by the model against the flat arrivals at the sinks
    for (kind, state, clock, edge), values in flat[1].items():
        if kind != "clock":
            continue
        for side, flat_time in zip(("min", "max"), values):
            carried = insertion.get((clock, side, edge))
            results.append((f"insertion/{clock}/{side}_{edge}/{tag}",
                            carried is not None and abs(carried - flat_time) <= clock_tolerance,
                            f"model {'none' if carried is None else f'{carried:.2f}'} ps, "
                            f"flat sinks {flat_time:.2f} ps, tolerance {clock_tolerance} ps"))
    return results, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="folder of the written views")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="parasitics, with {corner} for the corner's name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", default=" ".join(MODES))
    parser.add_argument("--corners", default=" ".join(CORNERS))
    parser.add_argument("--tolerance", type=float, default=2.0, help="port arcs, ps")
    parser.add_argument("--clock-tolerance", type=float, default=1.0, help="insertion, ps")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    results, notes = [], []
    try:
        pairs = [(mode, corner) for mode in args.modes.split() for corner in args.corners.split()]
        for path in [args.netlist] + [args.spef.format(corner=corner) for corner in args.corners.split()]:
            if not Path(path).is_file():
                raise CheckError(f"missing {path}")
        prepared = {}
        for mode in args.modes.split():
            sdc = Path(args.handoff) / f"kamacite_biu_{mode}.sdc"
            if not sdc.is_file():
                raise CheckError(f"missing {sdc}")
            prepared[mode] = prepare(sdc.read_text(), out, mode)
            if prepared[mode][2]:
                notes.append(f"note: {mode}: {len(prepared[mode][2])} ports under exceptions left out, "
                             f"first {prepared[mode][2][:2]}")
        insertion = {}
        netlist = sorted(netlist_ports(args.netlist))
        for mode, corner in pairs:
            lib = Path(args.handoff) / f"kamacite_biu_{mode}_{corner}.lib"
            if not lib.is_file():
                raise CheckError(f"missing {lib}")
            text = lib.read_text()
            model = sorted(model_ports(text))
            differ = sorted(set(model) ^ set(netlist))
            results.append((f"ports/{mode}/{corner}", not differ and bool(netlist),
                            f"{len(model)} ports against {len(netlist)} in the netlist"
                            + (f", first difference {differ[0]}" if differ else "")))
            (out / f"{mode}_{corner}_top.v").write_text(wrapper(text))
            insertion[(mode, corner)] = model_insertion(text)
        calls = []
        for mode, corner in pairs:
            for view in ("flat", "model"):
                calls.append((session, view, mode, corner, args, prepared[mode][1]))
        sessions = run_all(args.jobs, calls)
        for index, (mode, corner) in enumerate(pairs):
            ports = [tuple(line.split("\t")) for line in (out / f"{mode}_ports.tsv").read_text().splitlines()]
            found, noted = compare(mode, corner, ports, sessions[2 * index], sessions[2 * index + 1],
                                   insertion[(mode, corner)], args.tolerance, args.clock_tolerance)
            results += found
            notes += noted
    except CheckError as error:
        print(f"error: {error}")
        print("LIBERTY CHECK FAIL")
        return 1
    for note in notes:
        print(note)
    return print_results(results, "LIBERTY CHECK")


if __name__ == "__main__":
    sys.exit(main())
