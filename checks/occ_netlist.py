#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# occ_netlist.py
# Both OCCs of a final netlist, simulated with their delays
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist
import occ_positions
from gate_netlist import CheckError

REPOSITORY  = Path(__file__).resolve().parent.parent
BENCH       = REPOSITORY / "tb" / "occ_netlist_tb.sv"
MODULE      = "occ_netlist"
OCCS        = occ_positions.OCCS
FIXED_PORTS = ("core_clk", "fab_clk", "scan_clk", "scan_en", "test_mode")

# Early delays at the fast corner, late delays at the slow one
CORNER_SIDE = {"slow": 1, "fast": 0}


def identifier(name):
    return re.sub(r"\W", "_", name)


# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

class Extract:
    def __init__(self, netlist, located):
        self.netlist = netlist
        self.instances = {}
        self.inputs = {}
        self.nets = {}
        self.assigns = []
        self.rewired = {}

        # Input ports by the name the bench uses
        port_names = {netlist.port_net(name): name for name in FIXED_PORTS}
        for occ in OCCS:
            port_names[netlist.port_net("scan_in", located[occ]["chain"])] = f"scan_in_{occ}"

        members = [instance for instance in netlist.instances.values()
                   if any(occ_positions.occ_member(instance.name, occ) for occ in OCCS)]
        frontier = list(members)
        for instance in members:
            self.add(instance)
        while frontier:
            instance = frontier.pop()
            for pin in instance.cell.inputs:
                net = netlist.pin_net(instance, pin)
                while True:
                    if net.startswith("const:"):
                        break
                    if net in netlist.conflicts:
                        raise CheckError(f"net {net} has several drivers")
                    driver = netlist.drivers.get(net)
                    if driver is None:
                        raise CheckError(f"net {net} has no driver")
                    if driver[0] == "assign":
                        self.assigns.append((net, driver[1]))
                        net = driver[1]
                        continue
                    if driver[0] == "port":
                        if net not in port_names:
                            raise CheckError(f"the OCCs reach input {driver[1]}")
                        self.inputs[net] = port_names[net]
                    else:
                        source = driver[1]
                        if source.cell.sequential and source.name not in self.instances:
                            raise CheckError(f"the OCCs reach {source.cell_name} {source.name}, outside both OCCs")
                        if source.name not in self.instances:
                            self.add(source)
                            frontier.append(source)
                    break
        missing = set(port_names.values()) - set(self.inputs.values())
        if missing:
            raise CheckError(f"the OCCs do not reach {', '.join(sorted(missing))}")

        # Observed nets: each OCC's output, the clock of its nearer control
        # bit at the end of the tree, and the farther bit's QN
        self.outputs = {}
        for occ in OCCS:
            mux = netlist.instances[f"u_occ_{occ}.u_shift_mux.u_and_or"]
            nearer, farther = (bit[3] for bit in located[occ]["bits"])
            self.outputs[f"{occ}_out"] = netlist.pin_net(mux, "Y")
            self.outputs[f"{occ}_leaf"] = netlist.pin_net(nearer, "CLK")
            self.outputs[f"{occ}_tail"] = netlist.pin_net(farther, "QN")

        # Nets that something in the extract reads
        self.loaded = set(self.outputs.values())
        for name in self.instances:
            instance = netlist.instances[name]
            for pin in instance.cell.inputs:
                self.loaded.add(netlist.pin_net(instance, pin))
        self.loaded.update(right for _, right in self.assigns)

    def pin_net(self, name, pin):
        if (name, pin) in self.rewired:
            return self.rewired[(name, pin)]
        return self.netlist.pin_net(self.netlist.instances[name], pin)

    # An input pin moved to another net of the extract
    def rewire(self, name, pin, net):
        if name not in self.instances or net not in self.loaded | set(self.inputs):
            raise CheckError(f"cannot move {name}/{pin} to {net}")
        self.rewired[(name, pin)] = net

    def add(self, instance):
        if instance.cell.macro:
            raise CheckError(f"the OCCs reach the macro {instance.name}")
        name = f"i_{identifier(instance.name)}"
        if name in self.instances.values():
            raise CheckError(f"instances {instance.name} and another both become {name}")
        self.instances[instance.name] = name

    def net_name(self, net):
        if net.startswith("const:"):
            return f"1'b{net[6:]}"
        if net in self.inputs:
            return self.inputs[net]
        if net not in self.nets:
            name = "n_" + identifier(net.lstrip("\\"))
            if name in self.nets.values():
                raise CheckError(f"nets {net} and another both become {name}")
            self.nets[net] = name
        return self.nets[net]

    def write(self, path):
        body = []
        for name in sorted(self.instances):
            instance = self.netlist.instances[name]
            pins = []
            for pin in sorted(instance.pins):
                if len(instance.pins[pin]) != 1:
                    raise CheckError(f"{name}: pin {pin} has {len(instance.pins[pin])} bits")
                net = self.pin_net(name, pin)
                if instance.cell.direction(pin) == "output" and net not in self.loaded:
                    pins.append(f".{pin}()")
                else:
                    pins.append(f".{pin}({self.net_name(net)})")
            body.append(f"  {instance.cell_name} {self.instances[name]} ({', '.join(pins)});")
        for left, right in self.assigns:
            body.append(f"  assign {self.net_name(left)} = {self.net_name(right)};")
        for port, net in self.outputs.items():
            body.append(f"  assign {port} = {self.net_name(net)};")

        ports = [f"  input  wire {name}" for name in sorted(self.inputs.values())]
        ports += [f"  output wire {name}" for name in self.outputs]
        wires = [f"  wire {name};" for name in sorted(self.nets.values())]
        lines = ["// Generated by checks/occ_netlist.py from the final netlist; not edited by hand",
                 "`timescale 1ns / 1ps", f"module {MODULE} (", ",\n".join(ports), ");"]
        lines += wires + [""] + body + ["endmodule"]
        Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------

SDF_VALUE = re.compile(r"\(([-0-9.]*)::([-0-9.]*)\)|\(\)")


def unescape(text):
    return text.replace("\\", "")


# Interconnect and unconditional cell delays of the extracted instances, in
# ns, with one value per transition. Conditional arcs and timing checks go,
# since Icarus takes neither; the unconditional arc is the worst of them.
def filter_sdf(source, target, extract, corner):
    side = CORNER_SIDE[corner]
    text = Path(source).read_text()

    def values(fields):
        converted = []
        for match in SDF_VALUE.finditer(fields):
            if match.group(0) == "()":
                converted.append("()")
                continue
            value = match.group(side + 1)
            if value == "":
                raise CheckError(f"{source}: delay {match.group(0)} has no value on the {corner} side")
            converted.append(f"({float(value) / 1000:.6f})")
        return " ".join(converted)

    def endpoint(text):
        text = unescape(text)
        if "/" in text:
            instance, pin = text.rsplit("/", 1)
            if instance not in extract.instances:
                return None
            return f"{extract.instances[instance]}/{pin}", extract.pin_net(instance, pin)
        try:
            name, index = (re.fullmatch(r"(\w+)\[(\d+)\]", text).groups() if "[" in text else (text, None))
            net = extract.netlist.port_net(name, None if index is None else int(index))
        except (CheckError, AttributeError):
            return None
        if net not in extract.inputs:
            return None
        return extract.inputs[net], net

    interconnects = []
    for match in re.finditer(r"\(INTERCONNECT (\S+) (\S+) (.*)\)\n", text):
        start, end = endpoint(match.group(1)), endpoint(match.group(2))
        if start and end and start[1] == end[1]:
            interconnects.append(f"    (INTERCONNECT {start[0]} {end[0]} {values(match.group(3))})")

    cells = []
    annotated = set()
    for match in re.finditer(r" \(CELL\n  \(CELLTYPE \"(\w+)\"\)\n  \(INSTANCE (\S+)\)\n(.*?)\n \)\n", text, re.S):
        instance = unescape(match.group(2))
        if instance not in extract.instances:
            continue
        delay = match.group(3).split("  (TIMINGCHECK")[0]
        paths = []
        for path in re.finditer(r"^    \(IOPATH (\S+) (\S+) (.*)\)$", delay, re.M):
            paths.append(f"    (IOPATH {path.group(1)} {path.group(2)} {values(path.group(3))})")
        if paths:
            annotated.add(instance)
            cells.append("\n".join([" (CELL", f"  (CELLTYPE \"{match.group(1)}\")",
                                    f"  (INSTANCE {extract.instances[instance]})",
                                    "  (DELAY", "   (ABSOLUTE"] + paths + ["   )", "  )", " )"]))

    # Tie cells have no arcs; every other cell must have its delays
    unannotated = sorted(name for name in extract.instances
                         if name not in annotated and not extract.netlist.instances[name].cell_name.startswith("TIE"))
    if unannotated:
        raise CheckError(f"{source}: no delays for {len(unannotated)} cells, first {unannotated[0]}")
    if not interconnects:
        raise CheckError(f"{source}: no interconnect delays of the extracted nets")

    lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', f' (DESIGN "{MODULE}")', " (DIVIDER /)", " (TIMESCALE 1ns)",
             " (CELL", f'  (CELLTYPE "{MODULE}")', "  (INSTANCE)", "  (DELAY", "   (ABSOLUTE"]
    lines += interconnects + ["   )", "  )", " )"] + cells + [")"]
    Path(target).write_text("\n".join(lines) + "\n")
    return len(interconnects), len(cells)


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit's RVT models with their path delays. Timing checks go, and the
# delayed copies of the inputs that they would drive become the inputs,
# since Icarus leaves them undriven. The time precision becomes 1 ps.
def write_cell_models(extract, out_dir):
    text = "".join((gate_netlist.PLATFORM / "verilog" / "stdcell" / name).read_text()
                   for name in gate_netlist.MODEL_FILES)
    text = re.sub(r"`timescale\s+\S+\s*/\s*\S+", "`timescale 1ns / 1ps", text)

    def keep_paths(module):
        module = re.sub(r"^\s*\$\w+\s*\(.*\);[ \t]*\n", "", module, flags=re.M)
        module = re.sub(r"\bdelayed_(\w+)", r"\1", module)
        ports = set(re.match(r"module \w+ \(([^)]*)\)", module).group(1).replace(" ", "").split(","))

        def declaration(match):
            names = [name.strip() for name in match.group(2).split(",") if name.strip() not in ports]
            return f"{match.group(1)}wire {', '.join(names)};" if names else ""

        return re.sub(r"^([ \t]*)wire ([^;]*);", declaration, module, flags=re.M)

    modules = {}
    for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
        modules[match.group(1)] = keep_paths(match.group(0))
    primitives = {}
    for match in re.finditer(r"^primitive (\w+)\b.*?^endprimitive\b[^\n]*\n", text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))

    needed = sorted({extract.netlist.instances[name].cell_name for name in extract.instances})
    body = ["`timescale 1ns / 1ps"] + list(primitives.values())
    for cell_name in needed:
        base, suffix = gate_netlist.CELL_NAME.match(cell_name).groups()
        if base not in modules:
            raise CheckError(f"no Verilog model of {cell_name}")
        module = modules[base].replace(f"{base}_ASAP7_75t_R", cell_name, 1)
        if re.search(r"\$\w+\s*\(", module):
            raise CheckError(f"a timing check is left in the model of {cell_name}")
        body.append(module)
    path = Path(out_dir) / "occ_cells.v"
    path.write_text("\n".join(body) + "\n")
    return path, needed


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def simulate(extract, models, plusargs, corner, full_sdf, run_dir, timeout):
    run_dir.mkdir(parents=True, exist_ok=True)
    extract.write(run_dir / f"{MODULE}.v")
    sdf = run_dir / f"{MODULE}_{corner}.sdf"
    interconnects, cells = filter_sdf(full_sdf, sdf, extract, corner)
    output = gate_netlist.run_icarus([BENCH, run_dir / f"{MODULE}.v", models], "occ_netlist_tb", run_dir,
                                     defines=[f'OCC_SDF="{sdf}"'], plusargs=plusargs + [f"+corner={corner}"],
                                     timeout=timeout, flags=["-gspecify", "-ginterconnect"])
    return output, interconnects, cells


# Faults that the positions or the bench must find, each with the words
# that its failure must contain
def control_order(netlist, located, extract, plusargs):
    nearer, farther = (bit[3] for bit in located["core"]["bits"])
    nearer.pins["D"], farther.pins["D"] = farther.pins["D"], nearer.pins["D"]
    try:
        occ_positions.locate(netlist)
    finally:
        nearer.pins["D"], farther.pins["D"] = farther.pins["D"], nearer.pins["D"]
    return None


def free_running(netlist, located, extract, plusargs):
    gate = netlist.instances["u_occ_core.u_pulse_gate.u_icg"]
    extract.rewire("u_occ_core.u_bypass_mux.u_and_or", "A1", netlist.pin_net(gate, "CLK"))
    return plusargs


def early_scan_en(netlist, located, extract, plusargs):
    return plusargs + ["+early_scan_en"]


def swapped_code(netlist, located, extract, plusargs):
    swapped = []
    for plusarg in plusargs:
        name, bits = plusarg.split("=")
        if name == "+core_codes":
            bits = "".join(code[1] + code[0] + code[2] for code in (bits[0:3], bits[3:6], bits[6:9], bits[9:12]))
        swapped.append(f"{name}={bits}")
    return swapped


FAULTS = [
    ("control_order", control_order, "the core OCC's two control bits swap their inputs",
     r"expected two adjacent control bits"),
    ("free_running",  free_running,  "the core bypass mux takes the raw PLL clock",
     r"capture pulses, expected"),
    ("early_scan_en", early_scan_en, "the tester lowers scan_en in the high phase of scan_clk",
     r"glitch"),
    ("swapped_code",  swapped_code,  "the core count is shifted in with its bits in the wrong order",
     r"capture pulses, expected"),
]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--faults", action="store_true")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    started = time.time()

    failures = []
    results = []
    try:
        corners = dict(entry.split("=", 1) for entry in args.sdf)
        if set(corners) != set(CORNER_SIDE):
            raise CheckError(f"corners {sorted(corners)}: expected {sorted(CORNER_SIDE)}")
        netlist = gate_netlist.load_netlist(args.netlist)
        located = occ_positions.locate(netlist)
        extract = Extract(netlist, located)
        models, cell_names = write_cell_models(extract, out_dir)
        plusargs = occ_positions.bench_plusargs(occ_positions.load_codes(netlist, located))
        print(f"extract: {len(extract.instances)} cells of {len(cell_names)} kinds, "
              f"inputs {', '.join(sorted(extract.inputs.values()))}")
        print(f"codes: {' '.join(plusargs)}")
    except (CheckError, OSError, ValueError) as error:
        print(f"OCC NETLIST FAIL: {error}")
        return 1

    # One run per corner
    for corner in CORNER_SIDE:
        try:
            output, interconnects, cells = simulate(extract, models, plusargs, corner, corners[corner],
                                                    out_dir / corner, args.timeout)
        except (CheckError, OSError) as error:
            failures.append(f"{corner}: {error}")
            continue
        print(f"--- {corner}: {cells} cells and {interconnects} interconnects annotated from {corners[corner]}")
        print("\n".join(line for line in output.splitlines() if line.startswith(("occ_netlist_tb", "  "))))
        if not re.search(r"^occ_netlist_tb PASS", output, re.M):
            failures.append(f"{corner}: the bench did not pass")
        results.append(corner)

    # Each fault on the slow corner
    if args.faults:
        for name, fault, description, reason in FAULTS:
            fault_extract = Extract(netlist, located)
            try:
                fault_plusargs = fault(netlist, located, fault_extract, plusargs)
                if fault_plusargs is None:
                    report = "positions passed"
                else:
                    report, _, _ = simulate(fault_extract, models, fault_plusargs, "slow", corners["slow"],
                                            out_dir / "faults" / name, args.timeout)
            except (CheckError, OSError) as error:
                report = str(error)
            found = re.search(reason, report) is not None
            first = next((line for line in report.splitlines() if re.search(reason, line)), report.splitlines()[0])
            print(f"fault {name} ({description}): {'found' if found else 'MISSED'}: {first.strip()}")
            if not found:
                failures.append(f"fault {name} not found")
            results.append(f"fault {name}")

    elapsed = time.time() - started
    for failure in failures:
        print(f"error: {failure}")
    if failures:
        print(f"OCC NETLIST FAIL: {len(failures)} failures in {len(results)} runs, {elapsed:.0f} s")
        return 1
    print(f"OCC NETLIST PASS: {', '.join(results)}, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
