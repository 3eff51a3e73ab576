#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_fanout.py
# Synchronous receivers of the asynchronously reset flops
# ----------------------------------------------------------------------------

import argparse
import json
import re
import subprocess
import sys
import textwrap
import time
from collections import deque
from pathlib import Path

FLOPS       = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
               "$aldff", "$aldffe", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}
ASYNC_PORTS = {"ARST", "SET", "CLR", "ALOAD", "AD"}
BITWISE     = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux"}
PLAIN_FLOP  = "$dff"


class CheckError(Exception):
    pass


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# The cell and macro models of the RTL bench stand in for the kit's views,
# so the clock gates and register files are elaborated like the RTL
def elaborate(design_path, out, timeout):
    design = json.loads(design_path.read_text())
    root = design_path.parent
    models = sorted((root / "tb" / "models").glob("*.sv")) + sorted((root / "tb" / "cells").glob("*.sv"))
    files = [str(path) for path in models] + [str(root / name) for name in design["files"]]
    top = design["top"]
    resets = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets", [])]

    netlist = out / "reset_fanout.json"
    log = out / "reset_fanout.log"
    netlist.unlink(missing_ok=True)
    script = (f"read_slang {' '.join(files)} --top {top}; hierarchy -check -top {top}; "
              f"proc; flatten; opt_clean; write_json {netlist}")
    try:
        run = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], cwd=root,
                             capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys did not finish in {timeout} s, see {log}")
    messages = re.findall(r"^.*\b(?:error|ERROR|warning|Warning):.*$", log.read_text(), re.M)
    if run.returncode != 0 or messages:
        raise CheckError(f"yosys exit {run.returncode}, see {log}\n" + "\n".join(messages))
    if not netlist.exists():
        raise CheckError(f"yosys wrote no {netlist}")

    module = json.loads(netlist.read_text()).get("modules", {}).get(top)
    if not module or "cells" not in module or "ports" not in module or "netnames" not in module:
        raise CheckError(f"no flat module {top} with cells, ports and nets in {netlist}")
    return module, resets


# ----------------------------------------------------------------------------
# Graph
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.sinks = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    for index, bit in enumerate(bits):
                        self.sinks.setdefault(bit, []).append((name, port, index))

        self.labels = {}
        for name, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                position = net.get("offset", 0) + (width - 1 - index if net.get("upto") else index)
                self.labels.setdefault(bit, []).append(name if width == 1 else f"{name}[{position}]")

    def storage(self, name):
        cell = self.cells[name]
        if cell["type"] in FLOPS | {"$memwr_v2"}:
            return True
        return cell["type"] == "$memrd_v2" and int(cell["parameters"]["CLK_ENABLE"], 2) != 0

    # Flop bits that an input bit of a storage cell feeds; None for a memory
    def stored_bits(self, name, port, index):
        cell = self.cells[name]
        if cell["type"] not in FLOPS:
            return [None]
        width = len(cell["connections"]["Q"])
        return [index] if len(cell["connections"][port]) == width else list(range(width))

    # Output bits that an input bit of a logic cell reaches
    def logic_outputs(self, name, port, index):
        cell = self.cells[name]
        connections = cell["connections"]
        if cell["type"] in BITWISE and len(connections[port]) == len(connections["Y"]):
            return [connections["Y"][index]]
        if cell["type"] == "$pmux" and port in ("A", "B"):
            return [connections["Y"][index % len(connections["Y"])]]
        return [bit for port, bits in connections.items()
                if cell["port_directions"][port] == "output" for bit in bits]

    # Storage inputs reached from the start bits through logic only
    def reached(self, start):
        seen = set(start)
        queue = deque(start)
        found = []
        while queue:
            bit = queue.popleft()
            for name, port, index in self.sinks.get(bit, []):
                if self.storage(name):
                    found.extend((name, stored, port) for stored in self.stored_bits(name, port, index))
                    continue
                for output in self.logic_outputs(name, port, index):
                    if isinstance(output, int) and output not in seen:
                        seen.add(output)
                        queue.append(output)
        return found

    def asynchronous(self):
        flops = set()
        for name, cell in self.cells.items():
            if cell["type"] not in FLOPS:
                continue
            for port, bits in cell["connections"].items():
                if port in ASYNC_PORTS - {"AD"}:
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            flops.update((name, stored) for stored in self.stored_bits(name, port, index))
        return flops

    def label(self, name, stored):
        cell = self.cells[name]
        if stored is None:
            return f"{cell['parameters']['MEMID'].lstrip(chr(92))} ({cell['type'][1:6]})"
        base = re.sub(r"\[[^\]]*\]$", "", name.removeprefix("$driver$"))
        labels = self.labels.get(cell["connections"]["Q"][stored], [name])
        return min(labels, key=lambda label: (re.sub(r"\[\d+\]$", "", label) != base, len(label)))


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def check(netlist, resets):
    failures = []
    asynchronous = netlist.asynchronous()
    if not asynchronous:
        return ["no flop with an asynchronous set or reset"]

    # Groups of the reset ports
    groups = {}
    for reset in resets:
        port = netlist.module["ports"].get(reset)
        if not port or port["direction"] != "input":
            failures.append(f"no input port {reset}")
            continue
        groups[reset] = {(name, stored) for name, stored, pin in netlist.reached(port["bits"])
                         if pin in ASYNC_PORTS and (name, stored) in asynchronous}
        if not groups[reset]:
            failures.append(f"{reset} reaches no asynchronous flop")

    members = [flop for group in groups.values() for flop in group]
    for flop in sorted(asynchronous):
        count = members.count(flop)
        if count != 1:
            failures.append(f"{netlist.label(*flop)} is asynchronously set or reset by {count} reset ports")

    # Receivers of each group
    for reset, group in groups.items():
        if not group:
            continue
        outputs = [netlist.cells[name]["connections"]["Q"][stored] for name, stored in group]
        receivers = {}
        for name, stored, pin in netlist.reached(outputs):
            if (name, stored) not in group:
                receivers.setdefault((name, stored), set()).add(pin)

        print(f"{reset}: asynchronous flops {len(group)}, receivers {len(receivers)}")
        for label in sorted((netlist.label(*flop) for flop in group), key=natural):
            print(f"  asynchronous  {label}")
        rows = sorted(((netlist.label(*flop), netlist.cells[flop[0]]["type"], ",".join(sorted(pins)))
                       for flop, pins in receivers.items()), key=lambda row: natural(row[0]))
        for label, kind, pins in rows:
            print(f"  receiver      {label:60s} {kind:10s} {pins}")

        if len(rows) != 1 or rows[0][1:] != (PLAIN_FLOP, "D"):
            failures.append(f"{reset}: {len(rows)} receivers of its asynchronous flops, "
                            f"expected exactly one plain flop at D")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    started = time.time()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        module, resets = elaborate(Path(arguments.design).resolve(), out, arguments.timeout)
        failures = check(Netlist(module), resets)
    except (CheckError, OSError, KeyError, ValueError) as error:
        failures = [f"check did not run: {error if isinstance(error, CheckError) else repr(error)}"]

    elapsed = time.time() - started
    if failures:
        for failure in failures:
            print(textwrap.indent(failure, "  "))
        print(f"RESET FANOUT FAIL: {len(failures)} errors, {elapsed:.0f} s")
        return 1
    print(f"RESET FANOUT PASS: {len(resets)} reset ports, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
