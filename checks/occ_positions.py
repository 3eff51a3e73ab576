#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# occ_positions.py
# OCC control bits on the chains, and their pulse counts
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist
import scan_shift
from gate_netlist import CheckError

OCCS            = ("core", "fab")
COUNTS          = (0, 1, 2, 3)
CLEAR_CYCLES    = 8
CAPTURE_CYCLES  = 16


def occ_member(name, occ):
    return re.match(rf"(u_occ_{occ}\.|occ_{occ}_)", name) is not None


# ----------------------------------------------------------------------------
# Zero-delay evaluation of the netlist
# ----------------------------------------------------------------------------

# Value of a net from port values and flop states; a flop drives QN, the
# inverse of the value it stored
def net_value(netlist, net, ports, states, memo):
    if net.startswith("const:"):
        return int(net[6:])
    if net in memo:
        return memo[net]
    if net in netlist.conflicts:
        raise CheckError(f"net {net} has several drivers")
    driver = netlist.drivers.get(net)
    if driver is None:
        raise CheckError(f"net {net} has no driver")
    if driver[0] == "port":
        if driver[1] not in ports:
            raise CheckError(f"the OCC logic reaches input {driver[1]}, which has no value")
        value = ports[driver[1]]
    elif driver[0] == "assign":
        value = net_value(netlist, driver[1], ports, states, memo)
    else:
        instance, pin = driver[1], driver[2]
        if instance.cell.sequential:
            if pin != "QN" or instance.name not in states:
                raise CheckError(f"the OCC logic reaches {instance.cell_name} {instance.name} pin {pin}")
            value = 1 - states[instance.name]
        elif instance.cell.combinational:
            inputs = {name: net_value(netlist, netlist.pin_net(instance, name), ports, states, memo)
                      for name in instance.cell.inputs}
            value = gate_netlist.evaluate(instance.cell.functions[pin], inputs)
        else:
            raise CheckError(f"the OCC logic reaches {instance.cell_name} {instance.name}")
    memo[net] = value
    return value


# Flops whose outputs reach a net, through combinational cells only
def flops_behind(netlist, net, found, seen):
    if net in seen or net.startswith("const:"):
        return
    seen.add(net)
    driver = netlist.drivers.get(net)
    if driver is None or driver[0] == "port":
        return
    if driver[0] == "assign":
        flops_behind(netlist, driver[1], found, seen)
        return
    instance = driver[1]
    if instance.cell.sequential:
        found.add(instance.name)
        return
    for pin in instance.cell.inputs:
        flops_behind(netlist, netlist.pin_net(instance, pin), found, seen)


# Net at the head of a chain of buffers, so that a clock and its repeated
# copy count as one
def buffered_source(netlist, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            return net
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, pin = driver[1], driver[2]
        if not instance.cell.combinational or len(instance.cell.inputs) != 1:
            return net
        name = instance.cell.inputs[0]
        function = instance.cell.functions[pin]
        if any(gate_netlist.evaluate(function, {name: value}) != value for value in (0, 1)):
            return net
        net = netlist.pin_net(instance, name)
    raise CheckError(f"net {net} is driven by a loop of buffers")


# ----------------------------------------------------------------------------
# Pulse counter
# ----------------------------------------------------------------------------

class Counter:
    def __init__(self, netlist, occ, control_bits):
        self.netlist = netlist
        gate = netlist.instances.get(f"u_occ_{occ}.u_pulse_gate.u_icg")
        if gate is None:
            raise CheckError(f"no pulse gate u_occ_{occ}.u_pulse_gate.u_icg")
        self.enable_nets = [netlist.pin_net(gate, "ENA"), netlist.pin_net(gate, "SE")]
        self.pll_clock = buffered_source(netlist, netlist.pin_net(gate, "CLK"))

        # Every flop that the gate's enable depends on, through their D pins
        self.flops = set()
        frontier = list(self.enable_nets)
        while frontier:
            found = set()
            flops_behind(netlist, frontier.pop(), found, set())
            for name in found - self.flops:
                self.flops.add(name)
                frontier.append(netlist.pin_net(netlist.instances[name], "D"))

        # Flops on the raw PLL clock step; the control bits and scan_en's
        # register on scan_clk hold during a capture
        self.stepped = sorted(name for name in self.flops
                              if buffered_source(netlist, netlist.pin_net(netlist.instances[name], "CLK"))
                              == self.pll_clock)
        held = sorted(self.flops - set(self.stepped) - set(control_bits))
        if len(held) != 1:
            raise CheckError(f"OCC {occ}: expected one scan_en register on scan_clk, found {held}")
        self.scan_en_register = held[0]
        self.control_bits = control_bits

    def enabled(self, states, ports):
        memo = {}
        return any(net_value(self.netlist, net, ports, states, memo) for net in self.enable_nets)

    def step(self, states, ports):
        memo = {}
        after = dict(states)
        for name in self.stepped:
            after[name] = net_value(self.netlist, self.netlist.pin_net(self.netlist.instances[name], "D"),
                                    ports, states, memo)
        return after

    # Pulses after scan_en falls, from every start state of the stepped
    # flops, with the control bits as given; returns (pulses, first cycle)
    def capture(self, control_states, start):
        ports = {"scan_en": 1, "test_mode": 1}
        states = {name: start for name in self.stepped}
        states.update(control_states)
        states[self.scan_en_register] = 1
        for _ in range(CLEAR_CYCLES):
            states = self.step(states, ports)
        if self.enabled(states, ports):
            raise CheckError("the pulse gate is enabled after eight PLL cycles with scan_en high")

        ports["scan_en"] = 0
        states[self.scan_en_register] = 0
        pulses = 0
        first = None
        for cycle in range(1, CAPTURE_CYCLES + 1):
            states = self.step(states, ports)
            if self.enabled(states, ports):
                pulses += 1
                first = first or cycle + 1
        return pulses, first


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def chain_input(netlist, instance):
    pin = "SI" if instance.cell.name.startswith("SDFH") else "D"
    return netlist.pin_net(instance, pin)


def locate(netlist):
    constants = {netlist.port_net(name): value for name, value in scan_shift.SHIFT_PORTS.items()}
    domains = {}
    found = {}
    for index in range(scan_shift.CHAINS):
        stages, _, problems = scan_shift.trace_chain(netlist, index, domains)
        if problems:
            raise CheckError(f"chain {index}: {'; '.join(problems)}")
        for position, (instance, domain) in enumerate(stages, start=1):
            for occ in OCCS:
                if occ_member(instance.name, occ):
                    found.setdefault(occ, []).append((index, len(stages), position, instance, domain))

    results = {}
    for occ in OCCS:
        bits = found.get(occ, [])
        if len(bits) != 2 or bits[0][0] != bits[1][0] or bits[1][2] != bits[0][2] + 1:
            raise CheckError(f"OCC {occ}: expected two adjacent control bits on one chain, found "
                             + ", ".join(f"{bit[3].name} at chain {bit[0]} position {bit[2]}" for bit in bits))
        chain, length, _, _, _ = bits[0]
        if any(domain != occ for _, _, _, _, domain in bits):
            raise CheckError(f"OCC {occ}: a control bit is not clocked from its own OCC")

        # Each bit stores its input with the inversion of the cone in front
        # of it, and passes on QN
        inversions = []
        previous = netlist.port_net("scan_in", chain)
        for _, _, position, instance, _ in bits:
            result = netlist.resolve(chain_input(netlist, instance), constants)
            if result[0] != "source":
                raise CheckError(f"{instance.name}: input is constant {result[1]} in shift mode")
            expected = previous if position == bits[0][2] else netlist.pin_net(bits[0][3], "QN")
            if result[1] != expected:
                raise CheckError(f"{instance.name}: shifts from {result[1]}, not from {expected}")
            inversions.append(result[2])
            previous = None
        results[occ] = {"chain": chain, "length": length, "bits": bits, "inversions": inversions}
    return results


# Stored states after the last two shifts put first and then second on scan_in
def stored_states(inversions, first, second):
    nearest_before = first ^ inversions[0]
    nearest = second ^ inversions[0]
    farther = (1 - nearest_before) ^ inversions[1]
    return nearest, farther


# Pulse count of every load, and the scan_in values that give each count
def load_codes(netlist, located):
    codes = {}
    for occ in OCCS:
        entry = located[occ]
        names = [bit[3].name for bit in entry["bits"]]
        counter = Counter(netlist, occ, names)
        table = {}
        for first in (0, 1):
            for second in (0, 1):
                nearest, farther = stored_states(entry["inversions"], first, second)
                outcomes = {counter.capture({names[0]: nearest, names[1]: farther}, start) for start in (0, 1)}
                if len(outcomes) != 1:
                    raise CheckError(f"OCC {occ}: pulses depend on the counter's state before the shift")
                table[(first, second)] = (outcomes.pop(), nearest, farther)
        codes[occ] = {}
        for count in COUNTS:
            matches = [key for key, value in table.items() if value[0][0] == count]
            if len(matches) != 1:
                raise CheckError(f"OCC {occ}: {len(matches)} loads give {count} pulses")
            codes[occ][count] = (matches[0], table[matches[0]])
    return codes


# Tester values for the netlist bench, three bits per count from 3 down to
# 0: the two scan_in values in shift order and the farther bit's QN
def bench_plusargs(codes):
    plusargs = []
    for occ in OCCS:
        bits = ""
        for count in reversed(COUNTS):
            (first, second), (_, _, farther) = codes[occ][count]
            bits += f"{first}{second}{1 - farther}"
        plusargs.append(f"+{occ}_codes={bits}")
    return plusargs


def report(netlist_path, located, codes):
    lines = [f"netlist {netlist_path}", ""]
    lines.append(f"{'occ':<12} {'chain':>5} {'length':>6} {'position':>8} {'from scan_out':>13}  "
                 f"{'cell':<22} instance")
    for occ in OCCS:
        for index, length, position, instance, _ in located[occ]["bits"]:
            lines.append(f"u_occ_{occ:<6} {index:>5} {length:>6} {position:>8} {length - position + 1:>13}  "
                         f"{instance.cell_name:<22} {instance.name}")
    lines.append("")
    lines.append(f"{'occ':<12} {'count':>5} {'scan_in, last but one':>22} {'scan_in, last':>14} "
                 f"{'stored, nearest':>16} {'stored, farther':>16} {'pulses':>7} {'first':>6}")
    for occ in OCCS:
        for count in COUNTS:
            (first, second), ((pulses, first_cycle), nearest, farther) = codes[occ][count]
            lines.append(f"u_occ_{occ:<6} {count:>5} {first:>22} {second:>14} {nearest:>16} {farther:>16} "
                         f"{pulses:>7} {first_cycle or '-':>6}")
    lines.append("")
    lines.append("first: PLL rising edge of the first pulse, counted from the first edge at which the")
    lines.append("synchroniser's first stage can see scan_en low, in a zero-delay evaluation")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    try:
        netlist = gate_netlist.load_netlist(args.netlist)
        located = locate(netlist)
        codes = load_codes(netlist, located)
    except (CheckError, OSError) as error:
        print(f"OCC POSITIONS FAIL: {error}")
        return 1

    lines = report(args.netlist, located, codes)
    (out_dir / "occ_positions.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"OCC POSITIONS PASS: {len(OCCS)} OCCs, 2 control bits each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
