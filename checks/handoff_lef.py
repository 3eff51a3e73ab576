#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_lef.py
# Abstract held to the floorplan and the final layout
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
from check_floorplan import interface_of, CheckError

TOLERANCE   = 1e-4
BLOCK_LAYERS = [f"M{n}" for n in range(1, 8)]
TOP_LAYERS  = ["M8", "M9"]

# Each interface's edge of the L, as in the specification's placement plan;
# the notch's west edge faces east and its south edge faces north
EDGES = {
    "core":        ("west", "x", lambda side: 0.0, lambda side: (0.0, side)),
    "clock_test":  ("south", "y", lambda side: 0.0, lambda side: (0.0, side)),
    "fab_data":    ("notch west", "x", lambda side: side / 2, lambda side: (side / 2, side)),
    "fab_control": ("notch south", "y", lambda side: side / 2, lambda side: (side / 2, side)),
}


# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

def read_def(path):
    die = None
    pins = {}
    straps = {}
    section = None
    pin = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                values = [int(v) for v in re.findall(r"-?\d+", line)]
                die = list(zip(values[0::2], values[1::2]))
            elif words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "SPECIALNETS":
                    break
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "direction": words[words.index("DIRECTION") + 1],
                           "use": words[words.index("USE") + 1], "shapes": []}
                    pins[pin["name"]] = pin
                elif "LAYER" in words:
                    layer = words[words.index("LAYER") + 1]
                    values = [int(v) for v in re.findall(r"-?\d+", line.split(layer, 1)[1])]
                    pin["shapes"].append([layer] + values)
                match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    if match.group(4) != "N":
                        raise CheckError(f"pin {pin['name']} has orientation {match.group(4)}, only N is read")
                    pin["origin"] = (int(match.group(2)), int(match.group(3)))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW) M7 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line)
                if match:
                    width, x0, y0 = (int(match.group(k)) for k in (1, 2, 3))
                    x1 = x0 if match.group(4) == "*" else int(match.group(4))
                    y1 = y0 if match.group(5) == "*" else int(match.group(5))
                    if x0 != x1:
                        raise CheckError(f"{net}: M7 stripe ({x0} {y0}) ({x1} {y1}) is not vertical")
                    straps.setdefault(net, set()).add((x0 - width // 2, min(y0, y1), x0 + width // 2, max(y0, y1)))
    if die is None:
        raise CheckError(f"{path}: no DIEAREA")
    return die, pins, straps


# ----------------------------------------------------------------------------
# Abstract, read by OpenROAD with the kit's technology LEF
# ----------------------------------------------------------------------------

def read_abstract(lef, tech_lef, log, timeout):
    environment = {"TECH_LEF": str(tech_lef), "ABSTRACT_LEF": str(lef), "PATH": "/usr/local/bin:/usr/bin:/bin"}
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(ROOT / "checks/handoff_lef.tcl")]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad did not finish in {timeout} s")
    Path(log).write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        raise CheckError(f"openroad exit {run.returncode}, see {log}")
    text = run.stdout
    if "READ-BEGIN" not in text or "READ-END" not in text:
        raise CheckError(f"the abstract was not read, see {log}")
    messages = text.split("READ-BEGIN", 1)[1].split("READ-END", 1)[0]
    problems = re.findall(r"^.*(?:WARNING|ERROR|Warning|Error).*$", messages, re.M)
    layers = {}
    macros = {}
    pins = {}
    obstructions = []
    for line in text.split("READ-END", 1)[1].splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "layer":
            layers[words[1]] = words[2]
        elif words[0] == "macro":
            macros[words[1]] = (words[2], float(words[3]), float(words[4]))
        elif words[0] == "pin":
            name, direction, use, layer = words[1:5]
            box = tuple(float(v) for v in words[5:9])
            pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})["shapes"].append((layer, box))
        elif words[0] == "obs":
            obstructions.append((words[1], tuple(float(v) for v in words[2:6])))
    return problems, layers, macros, pins, obstructions


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def inside(points, x, y):
    count = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            count += 1
    return count % 2 == 1


# Area of the die that the boxes cover, and area of the boxes outside it,
# on a grid of every coordinate that occurs
def coverage(die, boxes):
    xs = sorted({p[0] for p in die} | {b[0] for b in boxes} | {b[2] for b in boxes})
    ys = sorted({p[1] for p in die} | {b[1] for b in boxes} | {b[3] for b in boxes})
    covered = outside = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
                if inside(die, cx, cy):
                    covered += (x1 - x0) * (y1 - y0)
                else:
                    outside += (x1 - x0) * (y1 - y0)
    return covered, outside


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def same_box(a, b):
    return all(abs(p - q) < TOLERANCE for p, q in zip(a, b))


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def check(problems, layers, macros, pins, obstructions, die, def_pins, straps, dbu):
    results = []

    def record(name, passed, detail):
        results.append((name, passed, detail))

    record("read", not problems, f"{len(problems)} messages" + (f", first: {problems[0]}" if problems else ""))

    die = [(x / dbu, y / dbu) for x, y in die]
    side = max(p[0] for p in die)
    half = side / 2
    expected = {(0.0, 0.0), (side, 0.0), (side, half), (half, half), (half, side), (0.0, side)}
    if {(round(x, 4), round(y, 4)) for x, y in die} != {(round(x, 4), round(y, 4)) for x, y in expected}:
        raise CheckError(f"die {die} is not the L of the floorplan")

    if set(macros) != {"kamacite_biu"}:
        raise CheckError(f"abstract holds macros {sorted(macros)}, expected kamacite_biu alone")
    kind, width, height = macros["kamacite_biu"]
    record("macro", kind == "BLOCK" and abs(width - side) < TOLERANCE and abs(height - side) < TOLERANCE,
           f"class {kind}, size {width} by {height}, die bounding box {side} by {side}")

    # Signal pins: the layout's own, on their interface's edge, on a layer
    # that runs across that edge
    signal = {name: pin for name, pin in pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
    layout = {name: pin for name, pin in def_pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
    missing = sorted(set(layout) - set(signal))
    extra = sorted(set(signal) - set(layout))
    record("pin_names", not missing and not extra,
           f"{len(signal)} signal pins, {len(missing)} missing, first {missing[:3]}, {len(extra)} not in the layout, first {extra[:3]}")

    unlike = []
    misplaced = []
    crossing = []
    for name, pin in sorted(signal.items()):
        if len(pin["shapes"]) != 1:
            misplaced.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        layer, box = pin["shapes"][0]
        if name in layout:
            reference = layout[name]
            shapes = [(s[0], ((reference["origin"][0] + s[1]) / dbu, (reference["origin"][1] + s[2]) / dbu,
                              (reference["origin"][0] + s[3]) / dbu, (reference["origin"][1] + s[4]) / dbu))
                      for s in reference["shapes"]]
            if len(shapes) != 1 or shapes[0][0] != layer or not same_box(shapes[0][1], box) \
                    or reference["direction"] != pin["direction"]:
                unlike.append(f"{name}: {pin['direction']} {layer} {box}, layout {reference['direction']} {shapes}")
        edge, axis, position, span = EDGES[interface_of(name)]
        position = position(side)
        low, high = span(side)
        x0, y0, x1, y1 = box
        if axis == "x":
            on_edge = min(abs(x0 - position), abs(x1 - position)) < TOLERANCE and low <= y0 and y1 <= high
            across = "HORIZONTAL"
        else:
            on_edge = min(abs(y0 - position), abs(y1 - position)) < TOLERANCE and low <= x0 and x1 <= high
            across = "VERTICAL"
        if not on_edge or not inside(die, (x0 + x1) / 2, (y0 + y1) / 2):
            misplaced.append(f"{name} off the {edge} edge at {box}")
        if layers.get(layer) != across:
            crossing.append(f"{name} on {layer} ({layers.get(layer)}) at the {edge} edge")
    record("pin_shapes", not unlike, f"{len(unlike)} differ from the layout, first {unlike[:2]}")
    record("pin_edges", not misplaced, f"{len(misplaced)} off their edge, first {misplaced[:3]}")
    record("pin_layers", not crossing, f"{len(crossing)} on a layer along their edge, first {crossing[:3]}")

    # Supply pins: the M7 straps of the layout, and nothing else
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None or pin["use"] != use:
            record(f"supply/{net}", False, f"no {use} pin {net}")
            continue
        shapes = pin["shapes"]
        off_layer = [s for s in shapes if s[0] != "M7"]
        expected_boxes = sorted(tuple(v / dbu for v in box) for box in straps.get(net, ()))
        found_boxes = sorted(s[1] for s in shapes if s[0] == "M7")
        matched = len(expected_boxes) == len(found_boxes) and all(same_box(a, b) for a, b in zip(expected_boxes, found_boxes))
        record(f"supply/{net}", not off_layer and matched and expected_boxes,
               f"{len(found_boxes)} M7 shapes against {len(expected_boxes)} M7 straps, {len(off_layer)} on other layers")

    # Obstruction: the whole L on M1 to M7, none in the notch, none above
    by_layer = {}
    for layer, box in obstructions:
        by_layer.setdefault(layer, []).append(box)
    area = polygon_area(die)
    for layer in BLOCK_LAYERS:
        covered, outside = coverage(die, by_layer.get(layer, []))
        record(f"obstruction/{layer}", abs(covered - area) < 1e-3 and outside < 1e-3,
               f"{covered:.1f} of {area:.1f} um2 of the L covered, {outside:.1f} um2 outside it")
    others = sorted(set(by_layer) - set(BLOCK_LAYERS))
    record("obstruction_layers", not others, f"obstructions also on {others}" if others else "M1 to M7 only")
    top = sorted({layer for pin in pins.values() for layer, _ in pin["shapes"] if layer in TOP_LAYERS}
                 | {layer for layer in by_layer if layer in TOP_LAYERS})
    record("top_layers", not top, f"shapes on {top}" if top else "nothing on M8 or M9")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        for path in (args.lef, args.def_file, args.tech_lef):
            if not Path(path).is_file():
                raise CheckError(f"missing {path}")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", Path(args.def_file).open().read(4096), re.M)
        if not units:
            raise CheckError(f"{args.def_file}: no UNITS line in its head")
        die, def_pins, straps = read_def(args.def_file)
        results = check(*read_abstract(args.lef, args.tech_lef, args.log, args.timeout),
                        die, def_pins, straps, int(units.group(1)))
    except CheckError as error:
        print(f"error: {error}")
        print("LEF CHECK FAIL")
        return 1

    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:22s} {detail}")
    failed = [name for name, passed, _ in results if not passed]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    print("LEF CHECK PASS" if not failed else "LEF CHECK FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
