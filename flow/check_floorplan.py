#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Holds the placed design to the floorplan and scan targets
# ----------------------------------------------------------------------------

import json
import re
import sys

TOLERANCE = 1e-6
INTERFACES = {
    "clock_test": re.compile(r"^(core_clk|fab_clk|scan_clk|core_rst_n|fab_rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$"),
    "fab_data": re.compile(r"^fab_(din|dout)_"),
    "fab_control": re.compile(r"^fab_"),
    "core": re.compile(r"^core_(req|prb|prs|rd|wd)_"),
}
ROUTING_LAYERS = [f"M{n}" for n in range(1, 10)]

# Four flops in each of the two reset synchronisers
RESET_SYNC_FLOP = re.compile(r"^u_(core|fab)_reset_sync\.|^(core|fab)_rst_sync\$")
RESET_SYNC_FLOPS = 8


class CheckError(Exception):
    pass


def interface_of(name):
    for interface, pattern in INTERFACES.items():
        if pattern.search(name):
            return interface
    raise CheckError(f"port {name} belongs to no interface")


def lane_of(name):
    match = re.match(r"^(fab_din|fab_dout|core_rd|core_wd)_(data|check)\[(\d+)\]$", name)
    if not match:
        return None
    bit = int(match.group(3))
    return bit // 64 if match.group(2) == "data" else bit // 8


def polygon_area(points):
    area = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def inside(points, x, y):
    # Even-odd test; points on an edge count as inside. The edge test allows
    # for rounding, since a vertex such as side - margin can differ from the
    # database's coordinate in its last bit.
    count = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if min(x0, x1) - TOLERANCE <= x <= max(x0, x1) + TOLERANCE and min(y0, y1) - TOLERANCE <= y <= max(y0, y1) + TOLERANCE:
            length = abs(x1 - x0) + abs(y1 - y0)
            if abs((x1 - x0) * (y - y0) - (y1 - y0) * (x - x0)) <= TOLERANCE * max(length, 1.0):
                return True
        if (y0 > y) != (y1 > y):
            if x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
                count += 1
    return count % 2 == 1


def overlap(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def check(dump):
    results = []

    def record(name, passed, detail):
        results.append((name, passed, detail))

    settings = dump["settings"]
    die = [tuple(p) for p in dump["die"]]
    if len(die) != 6:
        raise CheckError(f"die has {len(die)} vertices, expected an L of 6")

    # Outline: an L of side S with the north-east quarter notched out, and a
    # core inset by the margin on every edge
    side = max(p[0] for p in die)
    half = side / 2
    expected = {(0, 0), (side, 0), (side, half), (half, half), (half, side), (0, side)}
    record("outline", {(round(x, 3), round(y, 3)) for x, y in die} == {(round(x, 3), round(y, 3)) for x, y in expected},
           f"side {side:.2f} um")
    m = settings["core_margin"]
    core = [(m, m), (side - m, m), (side - m, half - m), (half - m, half - m), (half - m, side - m), (m, side - m)]
    core_box = dump["core"]
    record("core_box", all(abs(a - b) < 0.01 for a, b in zip(core_box, (m, m, side - m, side - m))),
           f"core box {core_box}")

    # Utilisation at the start of placement
    core_area = polygon_area(core)
    utilisation = dump["start"]["instance_area_um2"] / core_area
    target = settings["target_utilisation"]
    record("utilisation", abs(utilisation - target) <= 0.005,
           f"{utilisation:.4f} of {core_area:.1f} um2 (target {target})")

    # Macros: orientation, grid, status, keep-outs and pin edges
    macros = dump["macros"]
    record("macro_count", len(macros) == 8, f"{len(macros)} macros")
    grid = settings["manufacturing_grid"]
    halo_pin = settings["macro_halo_pin"]
    halo_other = settings["macro_halo_other"]
    keep_outs = []
    for macro in macros:
        name = macro["name"]
        box = macro["box"]
        orient = macro["orient"]
        record(f"macro_orient/{name}", orient in ("R0", "MY"), orient)
        on_grid = all(abs(v / grid - round(v / grid)) < 1e-3 for v in macro["origin"] + box)
        record(f"macro_grid/{name}", on_grid, f"origin {macro['origin']}")
        record(f"macro_fixed/{name}", macro["status"] in ("FIRM", "LOCKED", "COVER"), macro["status"])
        pins = macro["pins"]
        if abs(pins[0] - box[0]) < 0.05:
            pin_edge = "west"
        elif abs(pins[2] - box[2]) < 0.05:
            pin_edge = "east"
        else:
            raise CheckError(f"{name}: signal pins {pins} are on no vertical edge of {box}")
        record(f"macro_pin_edge/{name}", (orient, pin_edge) in (("R0", "west"), ("MY", "east")), f"{orient} pins {pin_edge}")
        west = halo_pin if pin_edge == "west" else halo_other
        east = halo_pin if pin_edge == "east" else halo_other
        keep_out = (box[0] - west, box[1] - halo_other, box[2] + east, box[3] + halo_other)
        keep_outs.append((name, keep_out))

        # The pin edge faces standard-cell area: the core reaches past the
        # keep-out, and no other macro lies within 10 um in front of it
        front_x = box[0] - halo_pin - 0.5 if pin_edge == "west" else box[2] + halo_pin + 0.5
        faces_cells = all(inside(core, front_x, y) for y in (box[1] + 0.5, (box[1] + box[3]) / 2, box[3] - 0.5))
        channel = (box[0] - 10, box[1], box[0], box[3]) if pin_edge == "west" else (box[2], box[1], box[2] + 10, box[3])
        blocked = [other["name"] for other in macros if other is not macro and overlap(channel, other["box"])]
        record(f"macro_pin_side/{name}", faces_cells and not blocked,
               f"faces cells {faces_cells}, macros within 10 um {blocked}")
        for other in macros:
            if other is not macro and overlap(box, other["box"]):
                record(f"macro_overlap/{name}", False, other["name"])

    # No standard cell inside a keep-out; every cell inside the core
    intruders = []
    outside = []
    for name, master, status, domain, x0, y0, x1, y1 in dump["cells"]:
        if master.startswith(("TAPCELL", "FILLER")):
            continue
        for macro_name, keep_out in keep_outs:
            if overlap((x0, y0, x1, y1), keep_out):
                intruders.append(f"{name} in keep-out of {macro_name}")
        if not (inside(core, x0, y0) and inside(core, x1, y1) and inside(core, x0, y1) and inside(core, x1, y0)):
            outside.append(name)
    # SLVT share of the logic cells, taps and fillers left out
    logic = [master for _, master, *_ in dump["cells"] if not master.startswith(("TAPCELL", "FILLER"))]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    if not logic:
        raise CheckError("no logic cells in the dump")
    record("slvt_share", slvt / len(logic) <= 0.25, f"{slvt} of {len(logic)} cells ({100 * slvt / len(logic):.1f}%), limit 25%")

    record("keep_outs", not intruders, f"{len(intruders)} cells, first {intruders[:3]}")
    record("cells_in_core", not outside, f"{len(outside)} cells outside the core, first {outside[:3]}")

    # Pins: interface edges, lane order, layers
    edges = {
        "core": ("x", 0.0, 0.0, side),
        "clock_test": ("y", 0.0, 0.0, side),
        "fab_data": ("x", half, half, side),
        "fab_control": ("y", half, half, side),
    }
    misplaced = []
    lane_positions = {}
    pin_layers = set()
    seen = set()
    supply_layers = set()
    for pin in dump["pins"]:
        name = pin["name"]
        pin_layers.add(pin["layer"])
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers.add(pin["layer"])
            continue
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            raise CheckError(f"pin {name} has use {pin['use']}")
        seen.add(name)
        interface = interface_of(name)
        axis, position, low, high = edges[interface]
        x0, y0, x1, y1 = pin["box"]
        if axis == "x":
            on_edge = min(abs(x0 - position), abs(x1 - position)) < TOLERANCE and low <= y0 and y1 <= high
            along = (y0 + y1) / 2
        else:
            on_edge = min(abs(y0 - position), abs(y1 - position)) < TOLERANCE and low <= x0 and x1 <= high
            along = (x0 + x1) / 2
        if not on_edge or not inside(die, (x0 + x1) / 2, (y0 + y1) / 2):
            misplaced.append(f"{name} ({interface}) at {pin['box']}")
        lane = lane_of(name)
        if lane is not None:
            lane_positions.setdefault(interface, {}).setdefault(lane, []).append(along)
    record("pin_edges", not misplaced, f"{len(misplaced)} misplaced, first {misplaced[:3]}")
    record("supply_pins", supply_layers == {settings["max_route_layer"]}, f"supply pins on {sorted(supply_layers)}")
    for interface, lanes in lane_positions.items():
        ordered = all(max(lanes[k]) < min(lanes[k + 1]) for k in range(3))
        record(f"pin_lanes/{interface}", sorted(lanes) == [0, 1, 2, 3] and ordered,
               ", ".join(f"lane {k} {min(v):.1f}..{max(v):.1f}" for k, v in sorted(lanes.items())))

    # Routing layers M1 to M7 only
    top = ROUTING_LAYERS.index(settings["max_route_layer"])
    allowed = set(ROUTING_LAYERS[: top + 1])
    wire_layers = set(dump["layers"]) - {"signal_wires"}
    unknown = {layer for layer in wire_layers | pin_layers if not re.match(r"^(M\d|V\d)$", layer)}
    if unknown:
        raise CheckError(f"unexpected layers {sorted(unknown)}")
    above = {layer for layer in wire_layers | pin_layers
             if layer.startswith("M") and layer not in allowed
             or layer.startswith("V") and int(layer[1:]) >= top + 1}
    record("layers", not above, f"pins on {sorted(pin_layers)}, wires on {sorted(wire_layers)}")

    # Scan chains
    chains = dump["chains"]
    domains = {}
    first_stages = set()
    for name, master, status, domain, *box in dump["cells"]:
        if master.startswith("SDFH"):
            domains[name] = domain
        if "first_stage" in name:
            first_stages.add(name)
    record("chain_count", len(chains) == 16, f"{len(chains)} chains")
    lengths = []
    chained = []
    core_chains = 0
    for chain in chains:
        index = chain["index"]
        members = chain["members"]
        start = chain["start"]
        occ = {0: "occ_core_ctl_so", 15: "occ_fab_ctl_so"}.get(index)
        if occ:
            starts_right = start.startswith("cell:") and occ in start
            length = len(members) + 2
        else:
            starts_right = start == f"port:scan_in[{index}]"
            length = len(members)
        record(f"chain_start/{index}", starts_right, start)
        chain_domains = {domains.get(member, "unknown") for member in members}
        record(f"chain_domain/{index}", len(chain_domains) == 1 and chain_domains <= {"core", "fab"},
               f"domains {sorted(chain_domains)}")
        record(f"chain_end/{index}", bool(members) and members[-1] not in first_stages,
               members[-1] if members else "empty")
        record(f"chain_polarity/{index}", chain["inversions"] % 2 == 0,
               f"{chain['inversions']} inversions from scan_in to scan_out")
        if chain_domains == {"core"}:
            core_chains += 1
        lengths.append(length)
        chained.extend(members)
    if lengths:
        record("chain_lengths", max(lengths) <= 1.1 * min(lengths), f"{min(lengths)} to {max(lengths)}")
    missing = set(domains) - set(chained)
    doubled = len(chained) - len(set(chained))
    record("chain_coverage", not missing and not doubled and len(domains) == dump["start"]["scan_flops"],
           f"{len(domains)} scan flops, {len(missing)} off the chains, {doubled} twice")

    # Reset synchronisers off the chains (spec 12.1). Synthesis names the
    # last stage after the net it drives, outside the synchroniser's scope.
    synchroniser_flops = [name for name, *rest in dump["cells"] if RESET_SYNC_FLOP.search(name)]
    on_chain = [name for name in synchroniser_flops if name in domains or name in chained]
    record("reset_sync_off_chain", len(synchroniser_flops) == RESET_SYNC_FLOPS and not on_chain,
           f"{len(synchroniser_flops)} reset synchroniser flops (expected {RESET_SYNC_FLOPS}), "
           f"{len(on_chain)} of them scan flops or chained, first {on_chain[:2]}")
    core_flops = sum(1 for d in domains.values() if d == "core")
    fab_flops = sum(1 for d in domains.values() if d == "fab")
    if fab_flops == 0 or core_chains in (0, 16):
        raise CheckError(f"cannot form the core:fab ratio from {core_flops}, {fab_flops} flops and {core_chains} core chains")
    flop_ratio = core_flops / fab_flops
    chain_ratio = core_chains / (16 - core_chains)
    record("chain_ratio", abs(chain_ratio - flop_ratio) <= max(0.5 * flop_ratio, 1 / (16 - core_chains)),
           f"flops {core_flops}:{fab_flops} = {flop_ratio:.3f}, chains {core_chains}:{16 - core_chains}")
    return results


def main():
    if len(sys.argv) != 2:
        print("usage: check_floorplan.py DUMP.json", file=sys.stderr)
        return 2
    try:
        with open(sys.argv[1]) as handle:
            dump = json.load(handle)
        results = check(dump)
    except (OSError, ValueError, KeyError, IndexError, TypeError, CheckError) as error:
        print(f"check_floorplan: cannot check: {type(error).__name__}: {error}", file=sys.stderr)
        return 2
    failed = 0
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:32s} {detail}")
        failed += not passed
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
