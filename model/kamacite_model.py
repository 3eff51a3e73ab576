#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# kamacite_model.py
# Executable reference model of the unit
# ----------------------------------------------------------------------------

import argparse
import math
import sys
from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Clocks and sizes
# ----------------------------------------------------------------------------

CORE_PERIOD_NS      = 1.111
FAB_PERIOD_NS       = 1.250
SCAN_PERIOD_NS      = 10.0
CROSSING_DELAY_NS   = 0.3
SYNC_EDGES          = 3
PROBE_BOUND_CORE    = 7
RESULT_BOUND_FAB    = 7
LINE_BYTES          = 64
QUEUE_DEPTH_MIN     = 24
QUEUE_DEPTH_MAX     = 32
RESULT_QUEUE_PLACES = 16
INBOUND_CREDITS     = 16

# ----------------------------------------------------------------------------
# Codes
# ----------------------------------------------------------------------------

READ_LINE  = 0
READ_OWN   = 1
INVALIDATE = 2
WRITE_LINE = 3
UC_READ    = 4
UC_WRITE   = 5

PRS_MISS     = 0
PRS_CLEAN    = 1
PRS_MODIFIED = 2
PRS_RESERVED = 3

STATE_INVALID   = 0
STATE_SHARED    = 1
STATE_EXCLUSIVE = 2

# Delivered-state field of the outcome table
DELIVER_INVALID    = 0
DELIVER_SHARED     = 1
DELIVER_AS_GRANTED = 2
DELIVER_NONE       = 3

# Unit state of the line as seen by one snoop
UNIT_NOTHING           = 0
UNIT_SHARED_AHEAD      = 1
UNIT_OWN_AHEAD         = 2
UNIT_READ_NOT_AHEAD    = 3
UNIT_WB_NOT_ISSUED     = 4
UNIT_WB_ISSUED         = 5
UNIT_OWN_AHEAD_SPENT   = 6
UNIT_UNUSED            = 7

UNIT_STATE_NAMES = {
    UNIT_NOTHING:         "nothing",
    UNIT_SHARED_AHEAD:    "shared read ordered ahead, not delivered",
    UNIT_OWN_AHEAD:       "read for ownership ordered ahead, not delivered",
    UNIT_READ_NOT_AHEAD:  "read not ordered ahead",
    UNIT_WB_NOT_ISSUED:   "writeback not yet issued",
    UNIT_WB_ISSUED:       "writeback already issued",
    UNIT_OWN_AHEAD_SPENT: "read for ownership ordered ahead, forwarded and capped invalid",
    UNIT_UNUSED:          "unused",
}

IMPOSSIBLE = 0xFF


def is_ownership(inbound_cmd):
    return inbound_cmd in (READ_OWN, INVALIDATE)


# ----------------------------------------------------------------------------
# Snoop outcome (interface 5.2)
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Outcome:
    hit: bool
    hitm: bool
    deliver: int
    forward: bool
    cancel: bool

    def encode(self):
        return (int(self.hit)
                | int(self.hitm) << 1
                | self.deliver << 2
                | int(self.forward) << 4
                | int(self.cancel) << 5)


def probe_only(own, probe_result):
    """Result from the cluster's probe response alone."""
    hitm = probe_result == PRS_MODIFIED
    keeps_copy = probe_result in (PRS_CLEAN, PRS_MODIFIED) and not own
    return keeps_copy, hitm


def snoop_outcome(unit_state, own, probe_result):
    """Outcome of one snoop, or None where the combination cannot occur.

    A modified probe response cannot meet a read of the unit for the line,
    because the cluster asks for a line only while none of its cores holds
    it modified, and the fill has not reached the cluster. It cannot meet an
    unissued writeback either, because after presenting a writeback the
    cluster holds the line at most shared until a later read for ownership
    fills, and that read is issued after the writeback.
    """
    if probe_result == PRS_RESERVED or unit_state == UNIT_UNUSED:
        return None
    cluster_hit, cluster_hitm = probe_only(own, probe_result)
    modified = probe_result == PRS_MODIFIED

    if unit_state in (UNIT_NOTHING, UNIT_WB_ISSUED):
        return Outcome(cluster_hit, cluster_hitm, DELIVER_NONE, False, False)

    if modified:
        return None

    if unit_state == UNIT_SHARED_AHEAD:
        if own:
            return Outcome(False, False, DELIVER_INVALID, False, False)
        return Outcome(True, False, DELIVER_SHARED, False, False)

    if unit_state == UNIT_OWN_AHEAD:
        if own:
            return Outcome(False, True, DELIVER_INVALID, True, False)
        return Outcome(True, True, DELIVER_SHARED, True, False)

    if unit_state == UNIT_READ_NOT_AHEAD:
        return Outcome(cluster_hit, False, DELIVER_AS_GRANTED, False, False)

    if unit_state == UNIT_WB_NOT_ISSUED:
        return Outcome(cluster_hit, True, DELIVER_NONE, False, True)

    # Forwarded and capped invalid: the unit holds no copy any more
    return Outcome(cluster_hit, False, DELIVER_INVALID, False, False)


def table_index(unit_state, own, probe_result):
    return unit_state * 8 + int(own) * 4 + probe_result


def outcome_table():
    """The 64 table values in index order."""
    values = []
    for unit_state in range(8):
        for own in (0, 1):
            for probe_result in range(4):
                outcome = snoop_outcome(unit_state, own, probe_result)
                values.append(IMPOSSIBLE if outcome is None else outcome.encode())
    return values


def write_table(path):
    with open(path, "w", encoding="ascii") as handle:
        for value in outcome_table():
            handle.write(f"{value:02X}\n")


# ----------------------------------------------------------------------------
# Read entries, caps and forwards
# ----------------------------------------------------------------------------

CAP_NONE    = 0
CAP_SHARED  = 1
CAP_INVALID = 2


@dataclass
class ReadEntry:
    own: bool
    ordered_ahead: bool = False
    fill_started: bool = False
    cap: int = CAP_NONE
    forward_slot: int = -1

    def unit_state(self):
        """Classification of the entry for the outcome table."""
        if self.fill_started:
            return UNIT_NOTHING
        if not self.ordered_ahead:
            return UNIT_READ_NOT_AHEAD
        if self.cap == CAP_INVALID:
            return UNIT_OWN_AHEAD_SPENT if self.own else UNIT_NOTHING
        if self.own and self.forward_slot < 0:
            return UNIT_OWN_AHEAD
        # A read for ownership forwarded to a reader is now a shared copy
        return UNIT_SHARED_AHEAD

    def apply_snoop(self, inbound_own, probe_slot):
        """Cap and forward updates of a snoop that hits this entry."""
        state = self.unit_state()
        if state not in (UNIT_SHARED_AHEAD, UNIT_OWN_AHEAD):
            return False
        forwarded = state == UNIT_OWN_AHEAD
        if forwarded:
            self.forward_slot = probe_slot
        if inbound_own:
            self.cap = CAP_INVALID
        elif self.cap == CAP_NONE:
            self.cap = CAP_SHARED
        return forwarded


def delivered_state(granted_exclusive, cap, error):
    """State on beat 1 of core_rd: the granted state limited by the cap."""
    if error or cap == CAP_INVALID:
        return STATE_INVALID
    if cap == CAP_SHARED or not granted_exclusive:
        return STATE_SHARED
    return STATE_EXCLUSIVE


# ----------------------------------------------------------------------------
# SEC-DED (72,64), interface 6
# ----------------------------------------------------------------------------

DATA_POSITIONS = [p for p in range(1, 72) if p & (p - 1) != 0]
assert len(DATA_POSITIONS) == 64

ECC_OK        = "ok"
ECC_CORRECTED = "corrected"
ECC_DOUBLE    = "double"


def parity(value):
    return bin(value).count("1") & 1


def ecc_encode(data):
    """Eight check bits of one 64-bit lane."""
    check = 0
    for j in range(7):
        bit = 0
        for i, position in enumerate(DATA_POSITIONS):
            if position >> j & 1:
                bit ^= data >> i & 1
        check |= bit << j
    check |= (parity(data) ^ parity(check)) << 7
    return check


def ecc_decode(data, check):
    """Return (status, corrected data, corrected check bits)."""
    syndrome = (ecc_encode(data) ^ check) & 0x7F
    overall = parity(data) ^ parity(check)
    if syndrome == 0 and overall == 0:
        return ECC_OK, data, check
    if overall == 0:
        return ECC_DOUBLE, data, check
    if syndrome == 0:
        return ECC_CORRECTED, data, check ^ 0x80
    if syndrome & (syndrome - 1) == 0:
        return ECC_CORRECTED, data, check ^ syndrome
    if syndrome > 71:
        return ECC_DOUBLE, data, check
    return ECC_CORRECTED, data ^ 1 << DATA_POSITIONS.index(syndrome), check


def beat_check(beat):
    """32 check bits of a 256-bit beat, lane k in check bits 8k to 8k+7."""
    check = 0
    for lane in range(4):
        check |= ecc_encode(beat >> 64 * lane & (1 << 64) - 1) << 8 * lane
    return check


def poison_check(check):
    """Check bits of lost data: bits 0 and 1 of every lane inverted."""
    return check ^ 0x03030303


def beat_decode(beat, check):
    statuses = []
    data = 0
    for lane in range(4):
        status, lane_data, _ = ecc_decode(beat >> 64 * lane & (1 << 64) - 1,
                                          check >> 8 * lane & 0xFF)
        statuses.append(status)
        data |= lane_data << 64 * lane
    return statuses, data


# ----------------------------------------------------------------------------
# Snoop bounds, spec 10.1
# ----------------------------------------------------------------------------

def snoop_bounds(core_ns=CORE_PERIOD_NS, fab_ns=FAB_PERIOD_NS,
                 delay_ns=CROSSING_DELAY_NS):
    """Worst-case pin-to-pin times of the two snoop bounds."""
    probe_ns = fab_ns + (SYNC_EDGES + 1) * core_ns + delay_ns
    result_ns = core_ns + (SYNC_EDGES + 1) * fab_ns + delay_ns
    return {
        "probe_ns":            probe_ns,
        "probe_core_clocks":   probe_ns / core_ns,
        "probe_core_edges":    math.ceil(probe_ns / core_ns),
        "probe_limit":         PROBE_BOUND_CORE,
        "result_ns":           result_ns,
        "result_fab_clocks":   result_ns / fab_ns,
        "result_fab_edges":    math.ceil(result_ns / fab_ns),
        "result_limit":        RESULT_BOUND_FAB,
    }


def bounds_met(bounds):
    return (bounds["probe_core_edges"] <= bounds["probe_limit"]
            and bounds["result_fab_edges"] <= bounds["result_limit"])


# ----------------------------------------------------------------------------
# Throughput and queue depth, spec 10.2
# ----------------------------------------------------------------------------

LIFETIME_STEPS = (
    ("cross and issue",         4),
    ("request to first beat",  24),
    ("two beats",               2),
    ("cross and deliver",       6),
    ("release and marker",      9),
)


def throughput_gbps(fab_ns=FAB_PERIOD_NS, clocks_per_line=2):
    return LINE_BYTES / (clocks_per_line * fab_ns)


def entry_lifetime(first_beat_clocks=24):
    steps = dict(LIFETIME_STEPS)
    steps["request to first beat"] = first_beat_clocks
    return sum(steps.values())


def depth_needed(lifetime_clocks, clocks_per_request=2):
    return math.ceil(lifetime_clocks / clocks_per_request)


def lifetime_covered(depth, clocks_per_request=2):
    return depth * clocks_per_request


# ----------------------------------------------------------------------------
# Configuration registers, interface 8
# ----------------------------------------------------------------------------

REG_ID         = 0
REG_CONTROL    = 1
REG_SCRATCH    = 2
REG_ECC_SINGLE = 3
REG_ECC_DOUBLE = 4
REG_PROTOCOL   = 5
REG_RETRIES    = 6
REG_INBOUND    = 7

REGISTER_NAMES = {
    REG_ID:         "ID",
    REG_CONTROL:    "CONTROL",
    REG_SCRATCH:    "SCRATCH",
    REG_ECC_SINGLE: "ECC_SINGLE",
    REG_ECC_DOUBLE: "ECC_DOUBLE",
    REG_PROTOCOL:   "PROTOCOL",
    REG_RETRIES:    "RETRIES",
    REG_INBOUND:    "INBOUND",
}

COUNTERS = (REG_ECC_SINGLE, REG_ECC_DOUBLE, REG_PROTOCOL, REG_RETRIES,
            REG_INBOUND)

WINDOW_MASK  = ((1 << 30) - 1) << 16
ALL_ONES_64  = (1 << 64) - 1
CODE_DONE    = 0
CODE_UNKNOWN = 1


def in_window(addr):
    return addr & WINDOW_MASK == WINDOW_MASK


def register_address(register, lane=0):
    return WINDOW_MASK | register << 3 | lane << 1


class ConfigRegisters:

    def __init__(self, queue_depth=32, agent=0):
        self.queue_depth = queue_depth
        self.agent = agent
        self.values = {REG_CONTROL: 4, REG_SCRATCH: 0}
        self.values.update({register: 0 for register in COUNTERS})

    def read(self, register):
        if register == REG_ID:
            return 0x4B42 << 48 | (self.agent & 3) << 8 | self.queue_depth & 0xFF
        if register == REG_CONTROL:
            burst = self.values[REG_CONTROL] & 0xF
            return burst if burst else 1
        return self.values.get(register, 0)

    def burst(self):
        return self.read(REG_CONTROL)

    def count(self, register, amount=1):
        self.values[register] = min(self.values[register] + amount, ALL_ONES_64)

    def packet(self, cmd, addr, data=0):
        """Answer of one inbound UC_READ or UC_WRITE inside the window."""
        register = addr >> 3 & 0x7F
        if register not in REGISTER_NAMES:
            return CODE_UNKNOWN, 0
        if cmd == UC_WRITE and register != REG_ID:
            lane = addr >> 1 & 3
            value = self.values[register]
            value &= ~(0xFFFF << 16 * lane) & ALL_ONES_64
            value |= (data & 0xFFFF) << 16 * lane
            if register == REG_CONTROL:
                value &= 0xF
            self.values[register] = value
        return CODE_DONE, self.read(register)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def print_bounds():
    bounds = snoop_bounds()
    print(f"fabric pin to probe  {bounds['probe_ns']:.3f} ns  "
          f"{bounds['probe_core_clocks']:.2f} core clocks  "
          f"{bounds['probe_core_edges']} edges  limit {bounds['probe_limit']}")
    print(f"probe response to result  {bounds['result_ns']:.3f} ns  "
          f"{bounds['result_fab_clocks']:.2f} fab clocks  "
          f"{bounds['result_fab_edges']} edges  limit {bounds['result_limit']}")
    return bounds_met(bounds)


def print_throughput():
    lifetime = entry_lifetime()
    print(f"throughput  {throughput_gbps():.1f} GB/s each way")
    print(f"entry lifetime  {lifetime} fab clocks, depth needed "
          f"{depth_needed(lifetime)}, depth {QUEUE_DEPTH_MIN} covers "
          f"{lifetime_covered(QUEUE_DEPTH_MIN)} clocks")
    return depth_needed(lifetime) <= QUEUE_DEPTH_MIN


def print_table():
    for index, value in enumerate(outcome_table()):
        unit_state, own, probe_result = index >> 3, index >> 2 & 1, index & 3
        print(f"{index:2d}  {value:02X}  {UNIT_STATE_NAMES[unit_state]}, "
              f"own {own}, probe {probe_result}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Kamacite-BIU reference model")
    parser.add_argument("--table", metavar="FILE",
                        help="write the snoop outcome table for $readmemh")
    parser.add_argument("--show-table", action="store_true")
    parser.add_argument("--bounds", action="store_true")
    parser.add_argument("--throughput", action="store_true")
    args = parser.parse_args(argv)

    if not (args.table or args.show_table or args.bounds or args.throughput):
        parser.error("nothing to do")
    ok = True
    if args.table:
        write_table(args.table)
    if args.show_table:
        print_table()
    if args.bounds:
        ok &= print_bounds()
    if args.throughput:
        ok &= print_throughput()
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
