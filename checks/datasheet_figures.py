#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# datasheet_figures.py
# Layout figures of a finished build for the datasheets
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
from check_floorplan import lane_of  # noqa: E402

MODES        = ("func", "capture", "shift")
CORNERS      = ("slow", "typical", "fast")
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
DOMAINS      = ("core", "fab")
TOLERANCE    = 1e-4
FOLDERS      = ("handoff", "flow", "checks", "handoff_check", "signoff", "logs")

# Port groups named in the pin table, longest first
PORT_GROUPS = ("fab_rsp_in", "fab_rsp_out", "core_req", "core_prb", "core_prs", "core_rd", "core_wd",
               "fab_din", "fab_dout", "fab_arb", "fab_req", "fab_snp", "fab_snr")
EDGE_ORDER  = ("West", "Notch west", "Notch south", "South", "Notch east", "Notch north", "East", "North")
SOUTH_PINS  = ("core_rst_n", "core_clk", "scan_clk", "test_mode", "scan_en", "fab_clk", "fab_rst_n")
OCC_NODES   = ("core_out", "fab_out", "core_leaf", "fab_leaf")
SIGNOFF_FIGURES = ("synth_cells", "die_area_um2", "core_area_um2", "cell_area_um2", "wire_length_um",
                   "timed_endpoints", "period_ns", "setup_slack_ns", "hold_slack_ns", "power_mw")

# scan_en rises at the Resume step of the test sequence, two tester cycles
# after the launch edge
SCAN_EN_RISE_NS = 20.0


# A section that finds a fault after its figures carries them, so that they
# are printed with the error
class FigureError(Exception):
    def __init__(self, message, lines=()):
        super().__init__(message)
        self.lines = list(lines)


def count(value):
    return f"{value:,}"


def um(value):
    return f"{value:.3f}"


def ps(value):
    return f"{value:+.1f}" if value < 0 else f"{value:.1f}"


def joined(words):
    words = list(words)
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def ruled(title):
    return ["", "-" * 78, title, "-" * 78]


def rows(table, widths):
    return ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in table]


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def key(value):
    return round(value, 4)


# Outline of a union of boxes, counter-clockwise from its lowest vertex
def outline(boxes):
    xs = sorted({key(b[0]) for b in boxes} | {key(b[2]) for b in boxes})
    ys = sorted({key(b[1]) for b in boxes} | {key(b[3]) for b in boxes})
    edges = set()
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx, cy = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            if any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
                corners = [(xs[i], ys[j]), (xs[i + 1], ys[j]), (xs[i + 1], ys[j + 1]), (xs[i], ys[j + 1])]
                for start, end in zip(corners, corners[1:] + corners[:1]):
                    if (end, start) in edges:
                        edges.remove((end, start))
                    else:
                        edges.add((start, end))
    following = dict(edges)
    if len(following) != len(edges):
        raise FigureError("the boxes do not form one simple outline")
    start = min(following, key=lambda point: (point[1], point[0]))
    loop = [start]
    while following[loop[-1]] != start:
        loop.append(following[loop[-1]])
        if len(loop) > len(edges):
            raise FigureError("the outline does not close")
    if len(loop) != len(edges):
        raise FigureError("the boxes form more than one outline")
    return [point for index, point in enumerate(loop)
            if not collinear(loop[index - 1], point, loop[(index + 1) % len(loop)])]


def collinear(a, b, c):
    return abs((b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])) < TOLERANCE


def counter_clockwise(points):
    points = [(key(x), key(y)) for x, y in points]
    if signed_area(points) < 0:
        points.reverse()
    first = min(range(len(points)), key=lambda index: (points[index][1], points[index][0]))
    return points[first:] + points[:first]


def signed_area(points):
    return sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])) / 2


# Bounding box and notch. The notch runs from the one inner vertex to the
# one corner of the bounding box that is not a vertex.
def l_shape(points):
    x0, x1 = min(p[0] for p in points), max(p[0] for p in points)
    y0, y1 = min(p[1] for p in points), max(p[1] for p in points)
    if len(points) != 6:
        raise FigureError(f"the outline has {len(points)} vertices, not the 6 of an L")
    missing = [corner for corner in ((x0, y0), (x1, y0), (x1, y1), (x0, y1)) if corner not in points]
    inner = [p for p in points if p[0] not in (x0, x1) and p[1] not in (y0, y1)]
    if len(missing) != 1 or len(inner) != 1:
        raise FigureError(f"the outline {points} is not an L")
    (cx, cy), (ix, iy) = missing[0], inner[0]
    notch = (min(cx, ix), min(cy, iy), max(cx, ix), max(cy, iy))
    side = ("north" if cy == y1 else "south") + "-" + ("east" if cx == x1 else "west")
    return (x0, y0, x1, y1), notch, side


# Each edge of the L with its datasheet name
def l_edges(points, box, notch):
    edges = []
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa == xb:
            name = {box[0]: "West", box[2]: "East"}.get(xa) or \
                {notch[0]: "Notch west", notch[2]: "Notch east"}[xa]
            edges.append((name, "x", xa, min(ya, yb), max(ya, yb)))
        else:
            name = {box[1]: "South", box[3]: "North"}.get(ya) or \
                {notch[1]: "Notch south", notch[3]: "Notch north"}[ya]
            edges.append((name, "y", ya, min(xa, xb), max(xa, xb)))
    return sorted(edges, key=lambda edge: EDGE_ORDER.index(edge[0]))


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def text_of(path):
    path = Path(path)
    if not path.is_file():
        raise FigureError(f"missing {path}")
    return path.read_text()


def numbers(words, path, number):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise FigureError(f"{path} line {number}: not a number in '{' '.join(words)}'")


# The abstract as flow/abstract.tcl writes it. Any other statement is an
# error.
def read_lef(path):
    lef = {"size": None, "class": None, "pins": {}, "obstructions": []}
    context = ["library"]
    pin = None
    layer = None
    for number, line in enumerate(text_of(path).splitlines(), start=1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        where = context[-1]
        head = words[0]
        if head == "END":
            if len(context) == 1:
                if words[1:] != ["LIBRARY"]:
                    raise FigureError(f"{path} line {number}: unexpected '{line.strip()}'")
                context.append("done")
            else:
                context.pop()
            continue
        if where == "library" and head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            continue
        if where == "library" and head == "UNITS":
            context.append("units")
        elif where == "units" and words[:2] == ["DATABASE", "MICRONS"]:
            pass
        elif where == "library" and head == "MACRO":
            if len(words) != 2 or words[1] != "kamacite_biu":
                raise FigureError(f"{path} line {number}: macro '{' '.join(words[1:])}', expected kamacite_biu")
            context.append("macro")
        elif where == "macro" and head == "FOREIGN":
            pass
        elif where == "macro" and head == "CLASS":
            lef["class"] = words[1]
        elif where == "macro" and head == "SIZE" and len(words) == 5 and words[2] == "BY":
            lef["size"] = tuple(numbers([words[1], words[3]], path, number))
        elif where == "macro" and head == "PIN":
            if words[1] in lef["pins"]:
                raise FigureError(f"{path} line {number}: pin {words[1]} given twice")
            pin = {"direction": None, "use": None, "shapes": []}
            lef["pins"][words[1]] = pin
            context.append("pin")
        elif where == "pin" and head in ("DIRECTION", "USE"):
            pin[head.lower()] = words[1]
        elif where == "pin" and head == "PORT":
            layer = None
            context.append("port")
        elif where == "macro" and head == "OBS":
            layer = None
            context.append("obs")
        elif where in ("port", "obs") and head == "LAYER":
            layer = words[1]
        elif where in ("port", "obs") and head == "RECT" and len(words) == 6 and words[5] == ";":
            if layer is None:
                raise FigureError(f"{path} line {number}: RECT before any LAYER")
            box = tuple(numbers(words[1:5], path, number))
            if where == "port":
                pin["shapes"].append((layer, box))
            else:
                lef["obstructions"].append((layer, box))
        else:
            raise FigureError(f"{path} line {number}: unparsed line '{line.strip()}'")
    if context[-1] != "done":
        raise FigureError(f"{path}: ends inside {context[-1]}, not with END LIBRARY")
    if lef["size"] is None or lef["class"] is None:
        raise FigureError(f"{path}: no SIZE or CLASS of kamacite_biu")
    for name, pin in lef["pins"].items():
        if pin["use"] is None or pin["direction"] is None or not pin["shapes"]:
            raise FigureError(f"{path}: pin {name} lacks its USE, DIRECTION or shapes")
    return lef


# Lines of NAME  VALUE
def read_pairs(path):
    values = {}
    for number, line in enumerate(text_of(path).splitlines(), start=1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            raise FigureError(f"{path} line {number}: unparsed line '{line.strip()}'")
        values[words[0]] = numbers(words[1:], path, number)[0]
    return values


def require(values, names, path):
    missing = [name for name in names if name not in values]
    if missing:
        raise FigureError(f"{path}: no {', '.join(missing)}")
    return [values[name] for name in names]


# Insertion and skew report of flow/cts_report.tcl on the final database
def read_final_report(path, mode, corner):
    lines = [line for line in text_of(path).splitlines() if line.strip()]
    head = f"database 8_final, mode {mode}, corner {corner}"
    if not lines or lines[0] != head:
        raise FigureError(f"{path}: first line is not '{head}'")
    domains = {}
    misses = None
    section = None
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if words[:2] == ["domain", "flops"]:
            section = "domains"
        elif words[:2] == ["domain", "register-file"]:
            section = "macros"
        elif words[:2] == ["clock", "check"]:
            section = "slack"
        elif line.startswith("domains over the insertion or skew limit:"):
            misses = int(words[-1])
        elif section == "domains" and len(words) >= 7 and words[0] in DOMAINS and words[6] in ("met", "MISS"):
            latest, earliest, skew = numbers(words[3:6], path, number)
            domains[words[0]] = {"latest": latest, "earliest": earliest, "skew": skew, "limits": words[6],
                                 "flops": int(words[1]), "macros": int(words[2])}
        elif section == "macros" and len(words) == 4 and words[0] in DOMAINS:
            numbers(words[2:], path, number)
        elif section == "slack" and len(words) == 5 and words[1] in ("setup", "hold"):
            if words[2:] != ["-", "-", "-"]:
                numbers(words[2:], path, number)
        else:
            raise FigureError(f"{path}: unparsed line '{line}'")
    if sorted(domains) != sorted(DOMAINS) or misses is None:
        raise FigureError(f"{path}: no row for each domain or no count of domains over the limits")
    return domains, misses


# Verdict files of the own checks
def read_items(path, verdict):
    items = {}
    totals = None
    last = None
    for line in text_of(path).splitlines():
        match = re.match(r"^(PASS|FAIL)  (\S+)\s+(.*)$", line)
        if match:
            items[match.group(2)] = (match.group(1), match.group(3))
            continue
        match = re.match(r"^(?:\w+: )?(\d+) passed, (\d+) failed$", line)
        if match:
            totals = (int(match.group(1)), int(match.group(2)))
        if line.startswith(verdict):
            last = line
    if totals is None or last is None:
        raise FigureError(f"{path}: no count of passed items or no '{verdict}' line")
    if len(items) != sum(totals):
        raise FigureError(f"{path}: {len(items)} item lines against {sum(totals)} counted")
    return items, totals, last


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

class Build:
    def __init__(self, folders):
        self.folders = folders
        self.cache = {}

    def path(self, folder, name):
        if self.folders.get(folder) is None:
            raise FigureError(f"no --{folder.replace('_', '-')} folder given")
        return Path(self.folders[folder]) / name

    def once(self, name, reader):
        if name not in self.cache:
            try:
                self.cache[name] = ("value", reader())
            except FigureError as error:
                self.cache[name] = ("error", error)
        kind, value = self.cache[name]
        if kind == "error":
            raise value
        return value

    # Abstract and constraints of the hand-off
    def lef(self):
        return self.once("lef", lambda: read_lef(self.path("handoff", "kamacite_biu.lef")))

    def abstract(self):
        def make():
            lef = self.lef()
            by_layer = {}
            for layer, box in lef["obstructions"]:
                by_layer.setdefault(layer, []).append(box)
            if not by_layer:
                raise FigureError("the abstract has no obstruction")
            shapes = {layer: counter_clockwise(outline(boxes)) for layer, boxes in by_layer.items()}
            first = next(iter(shapes.values()))
            differ = [layer for layer, points in shapes.items() if points != first]
            if differ:
                raise FigureError(f"the obstruction of {', '.join(differ)} differs from that of {next(iter(shapes))}")
            box, notch, corner = l_shape(first)
            size = lef["size"]
            if abs(size[0] - (box[2] - box[0])) > TOLERANCE or abs(size[1] - (box[3] - box[1])) > TOLERANCE:
                raise FigureError(f"abstract size {size} differs from the obstruction's bounding box {box}")
            return {"points": first, "box": box, "notch": notch, "corner": corner, "layers": by_layer,
                    "edges": l_edges(first, box, notch)}
        return self.once("abstract", make)

    def signal_pins(self):
        pins = {name: pin for name, pin in self.lef()["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")}
        if not pins:
            raise FigureError("the abstract has no signal pin")
        for name, pin in pins.items():
            if len(pin["shapes"]) != 1:
                raise FigureError(f"pin {name} has {len(pin['shapes'])} shapes, the table takes one")
        return pins

    def clocks(self):
        def make():
            path = self.path("handoff", "kamacite_biu_func.sdc")
            text = text_of(path)
            periods = dict(re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M))
            derate = re.search(r"^set_timing_derate -late ([\d.]+)$", text, re.M)
            missing = [name for name in ("core_clk", "fab_clk", "scan_clk") if name not in periods]
            if missing or not derate:
                raise FigureError(f"{path}: no period of {', '.join(missing)}" if missing else
                                  f"{path}: no set_timing_derate -late for all cells and nets")
            return {name: float(value) / 1000 for name, value in periods.items()}, float(derate.group(1))
        return self.once("clocks", make)

    # Flow reports
    def floorplan_dump(self):
        def make():
            path = self.path("flow", "reports/floorplan_dump_final.json")
            try:
                dump = json.loads(text_of(path))
                die = [tuple(point) for point in dump["die"]]
                core = dump["core"]
                pins = dump["pins"]
            except (ValueError, KeyError, TypeError) as error:
                raise FigureError(f"{path}: {type(error).__name__} {error}")
            return {"die": counter_clockwise(die), "core": core,
                    "signal": {pin["name"] for pin in pins if pin.get("use") in ("SIGNAL", "CLOCK")}}
        return self.once("dump", make)

    def floorplan_check(self):
        path = self.path("flow", "reports/check_floorplan_final.txt")
        return self.once("floorplan_check", lambda: read_items(path, "check_floorplan:"))

    def final_reports(self):
        def make():
            return {(mode, corner): read_final_report(self.path("flow", f"reports/final_{mode}_{corner}.txt"),
                                                      mode, corner)
                    for mode in MODES for corner in CORNERS}
        return self.once("final", make)

    def scan_summary(self):
        path = self.path("flow", "reports/scan_chains_summary.txt")
        def make():
            values = read_pairs(path)
            return dict(zip(("chains", "core", "fab", "shortest", "longest"),
                            map(int, require(values, ("chains", "chains_core", "chains_fab",
                                                      "chain_length_min", "chain_length_max"), path))))
        return self.once("summary", make)

    # Own checks of the final netlist
    def scan_shift(self):
        def make():
            path = self.path("checks", "scan_shift.txt")
            text = text_of(path)
            chains = {}
            for match in re.finditer(r"^\s*(\d+)  (\w+)\s+(\d+)\s+(\d)\s+(\S+)\s+(PASS|FAIL.*)$", text, re.M):
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)), match.group(6))
            spread = re.search(r"^lengths (\d+) to (\d+), spread ([\d.]+)% \(limit (\d+)%\), (\d+) stages, "
                               r"(\d+) scan flops off the chains$", text, re.M)
            verdict = re.search(r"^SCAN SHIFT PASS: (\d+) chains, (\d+) shift cycles, (\d+) s$", text, re.M)
            if not verdict:
                raise FigureError(f"{path}: no SCAN SHIFT PASS line")
            if sorted(chains) != list(range(int(verdict.group(1)))) or not spread:
                raise FigureError(f"{path}: chain rows {sorted(chains)} or the length line missing")
            return {"chains": chains, "spread": spread.groups(), "cycles": int(verdict.group(2))}
        return self.once("scan_shift", make)

    def occ_positions(self):
        def make():
            path = self.path("checks", "occ_positions.txt")
            lines = text_of(path).splitlines()
            bits = {}
            codes = {}
            for line in lines:
                words = line.split()
                if len(words) == 7 and words[0].startswith("u_occ_") and words[1].isdigit():
                    bits.setdefault(words[0], []).append(tuple(map(int, words[1:5])) + (words[6],))
                elif len(words) == 8 and words[0].startswith("u_occ_") and words[1].isdigit():
                    codes.setdefault(words[0], []).append(words[1:])
            if not any(line.startswith("OCC POSITIONS PASS") for line in lines):
                raise FigureError(f"{path}: no OCC POSITIONS PASS line")
            if sorted(bits) != ["u_occ_core", "u_occ_fab"] or any(len(v) != 2 for v in bits.values()) \
                    or any(len(v) != 4 for v in codes.values()) or sorted(codes) != sorted(bits):
                raise FigureError(f"{path}: not two control bits and four counts for each OCC")
            return {"lines": lines, "bits": bits, "codes": codes}
        return self.once("occ_positions", make)

    def occ_netlist(self):
        def make():
            path = self.path("checks", "occ_netlist.txt")
            text = text_of(path)
            extract = re.search(r"^extract: (\d+) cells of (\d+) kinds", text, re.M)
            verdict = re.search(r"^OCC NETLIST PASS: .*, (\d+) s$", text, re.M)
            if not extract or not verdict:
                raise FigureError(f"{path}: no extract line or no OCC NETLIST PASS line")
            corners = {}
            for block in re.split(r"^--- ", text, flags=re.M)[1:]:
                head = re.match(r"(\w+): (\d+) cells and (\d+) interconnects annotated", block)
                runs = re.search(r"^occ_netlist_tb: corner (\w+), (\d+) capture runs, (\d+) checks, (\d+) failed$",
                                 block, re.M)
                if not head or not runs or head.group(1) != runs.group(1):
                    raise FigureError(f"{path}: unparsed corner block '{block.splitlines()[0]}'")
                nodes = {}
                for node in re.finditer(
                        r"^  (\w+)\s+capture high ([\d.]+) to ([\d.]+) ns, capture low from ([\d.]+) ns, first pulse "
                        r"([\d.]+) to ([\d.]+) PLL cycles after the scan_clk edge, last pulse ([\d.]+) cycles or more "
                        r"before scan_en rises, func insertion ([\d.]+) ns$", block, re.M):
                    nodes[node.group(1)] = [float(value) for value in node.groups()[1:]]
                if sorted(nodes) != sorted(OCC_NODES):
                    raise FigureError(f"{path}: corner {head.group(1)} has nodes {sorted(nodes)}")
                corners[head.group(1)] = {"cells": int(head.group(2)), "interconnects": int(head.group(3)),
                                          "runs": int(runs.group(2)), "checks": int(runs.group(3)),
                                          "failed": int(runs.group(4)), "nodes": nodes}
            faults = re.findall(r"^fault (\w+) \((.*)\): (found|MISSED): (.*)$", text, re.M)
            if sorted(corners) != ["fast", "slow"] or not faults:
                raise FigureError(f"{path}: corners {sorted(corners)} and {len(faults)} fault lines")
            return {"cells": int(extract.group(1)), "kinds": int(extract.group(2)), "corners": corners,
                    "faults": faults, "seconds": int(verdict.group(1))}
        return self.once("occ_netlist", make)

    # Hand-off checks
    def handoff_check(self, name, verdict):
        return self.once(f"handoff_{name}", lambda: read_items(self.path("handoff_check", f"{name}.txt"), verdict))

    def lib_notes(self):
        def make():
            path = self.path("handoff_check", "lib.txt")
            notes = re.findall(r"^note: (\w+)/(\w+) (\w+) (\w+): model - flat slack ([-+\d.]+) ps at (\S+)$",
                               text_of(path), re.M)
            if not notes:
                raise FigureError(f"{path}: no notes of the differences with load and derates")
            return [(mode, corner, group, state, float(value), port) for mode, corner, group, state, value, port in notes]
        return self.once("lib_notes", make)

    # Sign-off and the run's logs
    def signoff(self):
        def make():
            path = self.path("signoff", "report.json")
            try:
                report = json.loads(text_of(path))
                report["checks"], report["figures"], report["verdict"]
            except (ValueError, KeyError, TypeError) as error:
                raise FigureError(f"{path}: {type(error).__name__} {error}")
            return report
        return self.once("signoff", make)

    def signoff_check(self, name):
        check = self.signoff()["checks"].get(name)
        if check is None:
            raise FigureError(f"{self.path('signoff', 'report.json')}: no {name} check")
        return check

    def own_checks(self):
        def make():
            path = self.path("logs", "own_checks.txt")
            found = re.findall(r"^(PASS|FAIL)  (\w+)  \((\d+) s", text_of(path), re.M)
            if not found:
                raise FigureError(f"{path}: no PASS or FAIL line")
            return {name: (verdict, int(seconds)) for verdict, name, seconds in found}
        return self.once("own_checks", make)

    def verdict_line(self):
        def make():
            path = self.path("logs", "signoff.log")
            lines = [line for line in text_of(path).splitlines() if line.strip()]
            if not lines or not lines[-1].startswith("SIGNOFF "):
                raise FigureError(f"{path}: last line is not a SIGNOFF verdict")
            return lines[-1]
        return self.once("verdict", make)


# ----------------------------------------------------------------------------
# Integration datasheet
# ----------------------------------------------------------------------------

def integration_main(build):
    shape = build.abstract()
    pins = build.signal_pins()
    lef = build.lef()
    box, notch = shape["box"], shape["notch"]
    supplies = [(net, [s for s in lef["pins"][net]["shapes"]]) for net in ("VDD", "VSS") if net in lef["pins"]]
    if len(supplies) != 2:
        raise FigureError("the abstract lacks the VDD or the VSS pin")
    supply_layers = sorted({layer for _, shapes in supplies for layer, _ in shapes})
    periods, _ = build.clocks()
    table = [
        ("Outline", f"L, bounding box {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um, notch "
                    f"{notch[2] - notch[0]:.2f} x {notch[3] - notch[1]:.2f} um at the {shape['corner']}"),
        ("Area of the L", f"{abs(signed_area(shape['points'])):,.0f} um2 (bounding box "
                          f"{(box[2] - box[0]) * (box[3] - box[1]):,.0f} um2)"),
        ("Signal pins", f"{count(len(pins))}, on {joined(sorted({p['shapes'][0][0] for p in pins.values()}))}"),
        ("Supply pins", f"{joined(f'{len(shapes)} {net}' for net, shapes in supplies)} straps on "
                        f"{joined(supply_layers)}"),
        ("Clocks", ", ".join(f"{name} {periods[name]:.3f} ns" for name in ("core_clk", "fab_clk", "scan_clk"))),
    ]
    return rows(table, (24, 0))


def integration_signoff(build):
    report = build.signoff()
    lines = [build.verdict_line(), ""]
    table = [("Check", "Status", "Items passed")]
    for name, check in report["checks"].items():
        items = check["items"]
        table.append((name, check["status"], f"{sum(item['status'] == 'pass' for item in items)} of {len(items)}"))
    lines += rows(table, (12, 7, 0))

    figures = report["figures"]
    missing = [name for name in SIGNOFF_FIGURES if name not in figures]
    if missing:
        raise FigureError(f"sign-off report: no figure {', '.join(missing)}", lines)
    lines.append("")
    lines += rows([(name, f"{figures[name]:,.6g}") for name in SIGNOFF_FIGURES], (20, 0))

    # Worst slack of each side, and the modes and corners that give it
    lines.append("")
    for side in ("setup", "hold"):
        found = {}
        for name, value in figures.items():
            match = re.match(rf"^{side}_slack_([a-z]+)_(\w+)_ns$", name)
            if match:
                found[(match.group(1), match.group(2))] = 1000 * value
        if not found or f"{side}_slack_ns" not in figures:
            raise FigureError(f"sign-off report: no {side} slack figures")
        worst = 1000 * figures[f"{side}_slack_ns"]
        where = [f"{mode} at {corner}" for (mode, corner), value in sorted(found.items()) if value - worst < 0.05]
        lines.append(f"worst {side} slack {worst:+.1f} ps ({joined(where)})")
        table = [(mode, corner, f"{value:+.1f} ps") for (mode, corner), value in sorted(found.items())]
        lines += ["  " + line for line in rows(table, (8, 4, 0))]

    lines.append("")
    lines.append("goals:")
    lines += [f"  {item['status']:<5} {item['name']}: {item['text']}" + (" (pending)" if "pending" in item else "")
              for item in build.signoff_check("goals")["items"]]
    return lines


def integration_outline(build):
    shape = build.abstract()
    lines = ["Vertices of the abstract's obstruction, counter-clockwise, um:"]
    lines += rows([(str(index), f"{x:.2f}", f"{y:.2f}") for index, (x, y) in enumerate(shape["points"], start=1)],
                  (8, 9, 0))
    boxes = next(iter(shape["layers"].values()))
    lines.append("")
    width, height = build.lef()["size"]
    lines.append(f"Abstract class {build.lef()['class']}, size {width:.2f} x {height:.2f} um")
    lines.append(f"Obstruction on {joined(sorted(shape['layers']))}, each as {len(boxes)} rectangles:")
    lines += [f"  ({b[0]:.2f}, {b[1]:.2f}) to ({b[2]:.2f}, {b[3]:.2f})" for b in boxes]
    top = sorted({layer for pin in build.lef()["pins"].values() for layer, _ in pin["shapes"] if layer in ("M8", "M9")}
                 | {layer for layer in shape["layers"] if layer in ("M8", "M9")})
    lines.append(f"Shapes on M8 or M9: {', '.join(top) if top else 'none'}")
    return lines


def integration_core(build):
    shape = build.abstract()
    dump = build.floorplan_dump()
    if dump["die"] != shape["points"]:
        raise FigureError(f"final database die {dump['die']} differs from the abstract's L {shape['points']}")
    missing = sorted(dump["signal"] ^ set(build.signal_pins()))
    if missing:
        raise FigureError(f"{len(missing)} signal pins differ between the final database and the abstract, "
                          f"first {missing[:3]}")
    core = dump["core"]
    box = shape["box"]
    insets = (core[0] - box[0], core[1] - box[1], box[2] - core[2], box[3] - core[3])
    lines = ["The final database's die equals the abstract's L, and its signal pins the abstract's."]
    lines.append(f"Core box x {core[0]:.2f} to {core[2]:.2f} um, y {core[1]:.2f} to {core[3]:.2f} um")
    lines.append("Inset from the bounding box: " + ", ".join(f"{side} {inset:.2f} um" for side, inset
                                                            in zip(("west", "south", "east", "north"), insets)))
    return lines


def integration_lef_check(build):
    items, totals, verdict = build.handoff_check("lef", "LEF CHECK")
    lines = [f"handoff-check-lef: {totals[0]} of {sum(totals)} items passed ({verdict})"]
    lines += [f"  {state}  {name:22s} {detail}" for name, (state, detail) in items.items()]
    if verdict != "LEF CHECK PASS":
        raise FigureError("the LEF check did not pass", lines)
    return lines


def port_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    return next((group for group in PORT_GROUPS if base.startswith(group + "_")), base)


def integration_pins(build):
    shape = build.abstract()
    pins = build.signal_pins()
    sizes = sorted({(round(min(b[2] - b[0], b[3] - b[1]), 4), round(max(b[2] - b[0], b[3] - b[1]), 4))
                    for pin in pins.values() for _, b in pin["shapes"]})
    lines = ["Pin size: " + "; ".join(f"{width:.3f} um wide, {depth:.3f} um deep" for width, depth in sizes)]

    # Each pin on the edge its box touches
    by_edge = {edge: [] for edge in shape["edges"]}
    for name, pin in sorted(pins.items()):
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        touched = [edge for edge in shape["edges"]
                   if (edge[1] == "x" and min(abs(x0 - edge[2]), abs(x1 - edge[2])) < TOLERANCE
                       and edge[3] - TOLERANCE <= y0 and y1 <= edge[4] + TOLERANCE)
                   or (edge[1] == "y" and min(abs(y0 - edge[2]), abs(y1 - edge[2])) < TOLERANCE
                       and edge[3] - TOLERANCE <= x0 and x1 <= edge[4] + TOLERANCE)]
        if len(touched) != 1:
            raise FigureError(f"pin {name} at {(x0, y0, x1, y1)} lies on {len(touched)} edges of the L")
        along = (y0 + y1) / 2 if touched[0][1] == "x" else (x0 + x1) / 2
        by_edge[touched[0]].append((name, layer, along))

    lines.append("")
    table = [("Edge", "Layer", "Pins", "Span (um, pin centres)")]
    groups = []
    for edge, members in by_edge.items():
        if not members:
            continue
        name, axis, position, _, _ = edge
        across = "y" if axis == "x" else "x"
        table.append((f"{name} ({axis} = {position:g})", joined(sorted({m[1] for m in members})), count(len(members)),
                      f"{across} {min(m[2] for m in members):.1f} to {max(m[2] for m in members):.1f}"))
        groups.append(f"{name}: {', '.join(sorted({port_group(m[0]) for m in members}))}")
    lines += rows(table, (26, 8, 6, 0))
    lines.append("Ports by edge:")
    lines += ["  " + group for group in groups]

    # ECC lanes of the data ports
    lines.append("")
    lines.append("Data lanes, span of pin centres (um):")
    for edge, members in by_edge.items():
        lanes = {}
        for name, _, along in members:
            lane = lane_of(name)
            if lane is not None:
                lanes.setdefault(lane, []).append(along)
        if lanes:
            axis = "y" if edge[1] == "x" else "x"
            lines.append(f"  {edge[0]}: " + ", ".join(f"lane {lane} {axis} {min(v):.1f} to {max(v):.1f}"
                                                      for lane, v in sorted(lanes.items())))

    # Clock, reset and test pins of the south edge
    lines.append("")
    table = [("Pin", "x (um)", "Centre (um)")]
    found = []
    for name in SOUTH_PINS:
        if name not in pins:
            raise FigureError(f"the abstract has no pin {name}")
        _, (x0, _, x1, _) = pins[name]["shapes"][0]
        found.append((x0, name, x1))
    for x0, name, x1 in sorted(found):
        table.append((name, f"{x0:.3f} to {x1:.3f}", f"{(x0 + x1) / 2:.2f}"))
    lines += rows(table, (12, 20, 0))
    return lines


def integration_supply(build):
    lef = build.lef()
    shape = build.abstract()
    straps = {}
    for net in ("VDD", "VSS"):
        pin = lef["pins"].get(net)
        if pin is None:
            raise FigureError(f"the abstract has no pin {net}")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if len(layers) != 1:
            raise FigureError(f"{net} has shapes on {layers}, the table takes one layer")
        straps[net] = sorted(box for _, box in pin["shapes"])
    widths = {round(b[2] - b[0], 4) for boxes in straps.values() for b in boxes}
    if len(widths) != 1 or len(straps["VDD"]) != len(straps["VSS"]):
        raise FigureError(f"straps of widths {sorted(widths)}, {len(straps['VDD'])} VDD against {len(straps['VSS'])} VSS")

    # VDD beside each VSS at one offset, pairs at one pitch
    offsets = {round(vdd[0] - vss[0], 4) for vss, vdd in zip(straps["VSS"], straps["VDD"])}
    lengths = {(vss[1], vss[3]) == (vdd[1], vdd[3]) for vss, vdd in zip(straps["VSS"], straps["VDD"])}
    pitches = {round(b[0] - a[0], 4) for a, b in zip(straps["VSS"], straps["VSS"][1:])}
    if len(offsets) != 1 or lengths != {True} or len(pitches) != 1:
        raise FigureError(f"the straps are not regular pairs: offsets {sorted(offsets)}, pitches {sorted(pitches)}")
    width, offset, pitch = widths.pop(), offsets.pop(), pitches.pop()
    first = straps["VSS"][0][0]

    lines = [f"Layer {lef['pins']['VSS']['shapes'][0][0]}, vertical, {width:.3f} um wide",
             f"VDD left edge {offset:.3f} um east of its VSS, gap {offset - width:.3f} um",
             f"One pair every {pitch:.3f} um, {len(straps['VSS'])} pairs", ""]
    notch = shape["notch"]
    table = [("Arm", "Pairs", "VSS left edge, x (um)", "Length, y (um)")]
    arms = {}
    for index, vss in enumerate(straps["VSS"]):
        arm = "South" if vss[0] >= notch[0] - TOLERANCE else "West"
        arms.setdefault((arm, vss[1], vss[3]), []).append(index)
    for (arm, low, high), indices in arms.items():
        table.append((arm, str(len(indices)), f"{first:.3f} + {pitch:.3f} k, k = {indices[0]} to {indices[-1]}",
                      f"{low:.3f} to {high:.3f}"))
    if len({arm for arm, _, _ in arms}) != len(arms):
        raise FigureError("straps of one arm have different lengths")
    return lines + rows(table, (6, 6, 36, 0))


def integration_ir(build):
    check = build.signoff_check("ir")
    passed = sum(item["status"] == "pass" for item in check["items"])
    lines = [f"ir check: {check['status']}, {passed} of {len(check['items'])} items passed"]
    table = [("Rail", "Drop", "Worst point")]
    for net in ("VDD", "VSS"):
        item = next((item for item in check["items"] if item["name"] == f"drop/{net}"), None)
        if item is None:
            raise FigureError(f"sign-off report: ir check has no item drop/{net}")
        match = re.match(r"^([\d.e+-]+) % \(at most ([\d.e+-]+)\), ([\d.e+-]+) mV at (\S+) \(([\d.e+-]+), ([\d.e+-]+)\)$",
                         item["text"])
        if not match:
            raise FigureError(f"sign-off report: unparsed ir item '{item['text']}'")
        share, limit, millivolts, instance, x, y = match.groups()
        table.append((net, f"{float(share):.2f}% ({float(millivolts):.2f} mV)",
                      f"{instance}, ({float(x):.1f}, {float(y):.1f}) um"))
    lines += rows(table, (6, 20, 0))
    lines.append(f"limit of the check: {float(limit):g}% per rail")
    lines += [f"note: {note}" for note in check.get("notes", [])]
    if check["status"] != "pass":
        raise FigureError(f"the ir check did not pass ({check['status']})", lines)
    return lines


def integration_insertion(build):
    reports = build.final_reports()
    table = [("Mode", "Corner", "core,", "core,", "core", "fab,", "fab,", "fab"),
             ("", "", "earliest", "latest", "skew", "earliest", "latest", "skew")]
    for mode in MODES:
        for corner in CORNERS:
            domains, _ = reports[(mode, corner)]
            row = [mode, CORNER_NAMES[corner]]
            for domain in DOMAINS:
                row += [ps(domains[domain][field]) for field in ("earliest", "latest", "skew")]
            table.append(tuple(row))
    lines = rows(table, (8, 6, 9, 9, 7, 9, 9, 0))

    entries = [(mode, corner, domain, values) for (mode, corner), (domains, _) in reports.items()
               for domain, values in domains.items()]
    latest = max(entries, key=lambda entry: entry[3]["latest"])
    skew = max(entries, key=lambda entry: entry[3]["skew"])
    lines.append("")
    lines.append(f"largest insertion {ps(latest[3]['latest'])} ps ({latest[0]}, {latest[2]}, {CORNER_NAMES[latest[1]]}), "
                 f"largest skew {ps(skew[3]['skew'])} ps ({skew[2]}, {CORNER_NAMES[skew[1]]}, {skew[0]})")
    capture, func = reports[("capture", "slow")][0], reports[("func", "slow")][0]
    lines.append("capture less func at SS, latest sink: " + ", ".join(
        f"{domain} {capture[domain]['latest'] - func[domain]['latest']:.1f} ps" for domain in DOMAINS))
    misses = [f"{mode} {CORNER_NAMES[corner]} {domain}" for mode, corner, domain, values in entries
              if values["limits"] != "met"]
    lines.append(f"domains over the limits: {len(misses)}" + (f" ({', '.join(misses)})" if misses else ""))
    if misses or any(over for _, over in reports.values()):
        raise FigureError(f"domains over the insertion or skew limit: {', '.join(misses)}", lines)
    return lines


def integration_handoff_checks(build):
    lines = []
    failed = []
    for name, verdict in (("lef", "LEF CHECK"), ("sdc", "SDC CHECK"), ("lib", "LIBERTY CHECK")):
        items, totals, last = build.handoff_check(name, verdict)
        lines.append(f"handoff-check-{name}: {totals[0]} of {sum(totals)} items passed ({last})")
        if last != f"{verdict} PASS":
            failed.append(name)

    # Endpoints and slack differences of the written SDC
    items, _, _ = build.handoff_check("sdc", "SDC CHECK")
    endpoints = {}
    worst = {}
    for name, (_, detail) in items.items():
        match = re.match(r"^endpoints/(setup|hold)/(\w+)/(\w+)$", name)
        if match:
            found = re.match(r"^(\d+) endpoints", detail)
            if not found:
                raise FigureError(f"sdc.txt: unparsed item '{name} {detail}'")
            endpoints.setdefault((match.group(2), match.group(1)), set()).add(int(found.group(1)))
        match = re.match(r"^slack/(setup|hold)/(port|internal)/(\w+)/(\w+)$", name)
        if match:
            found = re.match(r"^worst difference ([-+\d.]+) ps at (\S+),", detail)
            if not found:
                raise FigureError(f"sdc.txt: unparsed item '{name} {detail}'")
            value = float(found.group(1))
            kind = match.group(2)
            if kind not in worst or abs(value) > abs(worst[kind][0]):
                worst[kind] = (value, found.group(2), match.group(1), match.group(3), match.group(4))
    if not endpoints or sorted(worst) != ["internal", "port"]:
        raise FigureError("sdc.txt: no endpoint or slack items")
    for mode in MODES:
        counts = []
        for check in ("setup", "hold"):
            if (mode, check) not in endpoints:
                raise FigureError(f"sdc.txt: no {check} endpoints of {mode}")
            counts.append(f"{'/'.join(count(n) for n in sorted(endpoints[(mode, check)]))} {check}")
        lines.append(f"  {mode}: endpoints {', '.join(counts)}")
    for kind in ("internal", "port"):
        value, pin, check, mode, corner = worst[kind]
        lines.append(f"  {kind} paths at most {abs(value):.2f} ps apart ({value:+.2f} ps, {check}, {mode} at "
                     f"{CORNER_NAMES.get(corner, corner)}, {pin})")

    # Liberty model against the flat block where the model is exact
    items, _, _ = build.handoff_check("lib", "LIBERTY CHECK")
    largest = {}
    for name, (_, detail) in items.items():
        group = name.split("/")[0]
        found = re.match(r"^worst model - flat slack ([-+\d.]+) ps", detail) or \
            re.match(r"^model ([-\d.]+) ps, flat sinks ([-\d.]+) ps", detail)
        if group in ("input_setup", "input_hold", "clock_to_output", "insertion") and found:
            value = float(found.group(1)) if len(found.groups()) == 1 else float(found.group(1)) - float(found.group(2))
            largest[group] = max(largest.get(group, 0.0), abs(value))
    if sorted(largest) != sorted(("input_setup", "input_hold", "clock_to_output", "insertion")):
        raise FigureError(f"lib.txt: differences found only for {sorted(largest)}")
    lines.append("  largest model - flat difference: " + ", ".join(f"{group} {value:.2f} ps"
                                                                   for group, value in largest.items()))
    if failed:
        raise FigureError(f"hand-off checks not passed: {', '.join(failed)}", lines)
    return lines


def worst_note(notes, group, state, keep=lambda note: True):
    chosen = [note for note in notes if note[2] == group and note[3] == state and keep(note)]
    if not chosen:
        raise FigureError(f"lib.txt: no note of {group} {state}")
    mode, corner, _, _, value, port = max(chosen, key=lambda note: note[4])
    return f"{value:+.2f} ps ({port}, {mode}, {CORNER_NAMES.get(corner, corner)})"


def integration_model_margins(build):
    notes = build.lib_notes()
    table = [
        ("Input setup with the derates, but scan_en", worst_note(notes, "input_setup", "derated",
                                                                 lambda note: note[5] != "scan_en")),
        ("Input setup of scan_en with the derates", worst_note(notes, "input_setup", "derated",
                                                               lambda note: note[5] == "scan_en")),
        ("Input hold with the derates", worst_note(notes, "input_hold", "derated")),
        ("Clock-to-output at the SDC's load", worst_note(notes, "clock_to_output", "loaded")),
        ("The same, func and capture", worst_note(notes, "clock_to_output", "loaded",
                                                  lambda note: note[0] in ("func", "capture"))),
        ("The same, SS", worst_note(notes, "clock_to_output", "loaded", lambda note: note[1] == "slow")),
        ("Hold against an output, no load or derate", worst_note(notes, "output_hold", "plain")),
        ("The same at the SDC's load", worst_note(notes, "output_hold", "loaded")),
        ("The same with load and derates", worst_note(notes, "output_hold", "derated")),
    ]
    return ["Model slack less flat slack, largest (positive is optimistic):"] + rows(table, (44, 0))


def integration_power(build):
    check = build.signoff_check("power")
    figures = check.get("figures", {})
    if check["status"] != "pass" or "power_mw" not in figures:
        raise FigureError(f"the power check did not pass ({check['status']}) or gave no power_mw")
    value = {name: figure["value"] if isinstance(figure, dict) else figure for name, figure in figures.items()}
    items = {item["name"]: item["text"] for item in check["items"]}
    annotated = re.match(r"^([\d.]+) % \(at least [\d.]+\), of (\d+) pins", items.get("annotated", ""))
    total = re.search(r"mode (\S+), corner (\S+)$", items.get("total", ""))
    if not annotated or not total:
        raise FigureError("sign-off report: power items annotated or total not found or not parsed")
    if "macro_power_mw" not in value:
        raise FigureError("sign-off report: the power check gave no macro_power_mw")
    lines = [f"power check: {check['status']}, {sum(item['status'] == 'pass' for item in check['items'])} of "
             f"{len(check['items'])} items passed",
             f"Power, workload at {total.group(2)}   {value['power_mw']:.1f} mW, mode {total.group(1)}",
             f"Of which register files  {value['macro_power_mw']:.1f} mW",
             f"Pins annotated           {float(annotated.group(1)):g}% of {count(int(annotated.group(2)))}"]
    lines += [f"note: {note}" for note in check.get("notes", [])]
    return lines


def integration_bench(build):
    figures = build.signoff()["figures"]
    names = ("bench_probe_latency_core_clocks", "bench_snoop_result_latency_fab_clocks",
             "bench_fab_clocks_per_line_in", "bench_fab_clocks_per_line_out",
             "bench_fab_clocks_per_request_out", "bench_fab_clocks_per_request_in")
    missing = [name for name in names if name not in figures]
    if missing:
        raise FigureError(f"sign-off report: no figure {', '.join(missing)}")
    return rows([(name, f"{figures[name]:g}") for name in names], (40, 0))


def own_check_lines(build):
    checks = build.own_checks()
    lines = rows([(verdict, name, f"{seconds} s") for name, (verdict, seconds) in checks.items()], (5, 16, 0))
    failed = [name for name, (verdict, _) in checks.items() if verdict != "PASS"]
    if failed:
        raise FigureError(f"own checks failed: {', '.join(failed)}", lines)
    return lines


# ----------------------------------------------------------------------------
# Test datasheet
# ----------------------------------------------------------------------------

def dft_chains(build):
    summary = build.scan_summary()
    shift = build.scan_shift()
    chains = shift["chains"]
    lengths = [length for _, length, _ in chains.values()]
    domains = [domain for domain, _, _ in chains.values()]
    if (min(lengths), max(lengths), domains.count("core"), domains.count("fab"), len(chains)) != \
            (summary["shortest"], summary["longest"], summary["core"], summary["fab"], summary["chains"]):
        raise FigureError(f"the scan chain summary {summary} and scan_shift.txt disagree")
    _, _, spread, limit, stages, off = shift["spread"]
    lines = [f"{summary['chains']} chains, {summary['core']} core and {summary['fab']} fabric, "
             f"{count(summary['shortest'])} to {count(summary['longest'])} flops",
             f"scan_shift: {count(shift['cycles'])} shift cycles, {count(int(stages))} stages on the chains, "
             f"{off} scan flops off them, spread {spread}% (limit {limit}%)",
             f"load length, longest chain: {summary['longest']} cycles"]
    items, _, _ = build.floorplan_check()
    coverage = items.get("chain_coverage")
    if coverage is None:
        raise FigureError("check_floorplan_final.txt: no chain_coverage item")
    lines.append(f"floorplan_final chain_coverage: {coverage[0]} {coverage[1]}")
    lines.append("")
    half = (len(chains) + 1) // 2
    table = [("Chain", "Domain", "Length", "Chain", "Domain", "Length")]
    for index in range(half):
        row = [str(index), chains[index][0], str(chains[index][1])]
        if index + half in chains:
            other = index + half
            row += [str(other), chains[other][0], str(chains[other][1])]
        table.append(tuple(row))
    return lines + rows(table, (7, 7, 8, 7, 7, 0))


def dft_occ_positions(build):
    found = build.occ_positions()
    chains = build.scan_shift()["chains"]
    for occ, bits in found["bits"].items():
        for chain, length, _, _, _ in bits:
            if chains.get(chain, (None, None))[1] != length:
                raise FigureError(f"{occ} gives chain {chain} length {length}, scan_shift.txt another")
    checks = build.own_checks()
    if "occ_positions" not in checks:
        raise FigureError("own_checks.txt: no occ_positions line")
    lines = [f"own check occ_positions: {checks['occ_positions'][0]} in {checks['occ_positions'][1]} s", ""]
    return lines + ["   " + line if line else "" for line in found["lines"]]


def dft_encoding(build):
    codes = build.occ_positions()["codes"]
    table = [("OCC", "Count", "scan_in, last but one", "scan_in, last", "Pulses")]
    for occ, entries in codes.items():
        for entry in entries:
            table.append((occ, entry[0], entry[1], entry[2], entry[5]))
    same = len({tuple(tuple(entry) for entry in entries) for entries in codes.values()}) == 1
    return rows(table, (12, 6, 23, 15, 0)) + [f"the same for both OCCs: {'yes' if same else 'no'}"]


def dft_shift_insertion(build):
    domains, _ = build.final_reports()[("shift", "slow")]
    earliest = min(values["earliest"] for values in domains.values())
    latest = max(values["latest"] for values in domains.values())
    return [f"shift insertion at SS, both domains: {earliest / 1000:.2f} to {latest / 1000:.2f} ns "
            f"({ps(earliest)} to {ps(latest)} ps)"]


def dft_load(build):
    return [f"N, cycles of the load: {build.scan_summary()['longest']}"]


def pulse_figures(build):
    corners = build.occ_netlist()["corners"]
    periods, _ = build.clocks()
    figures = {}
    for domain, clock in (("core", "core_clk"), ("fab", "fab_clk")):
        nodes = [corners[corner]["nodes"][f"{domain}_{node}"] for corner in corners for node in ("out", "leaf")]
        first = min(node[3] for node in nodes), max(node[4] for node in nodes)
        quiet = min(node[5] for node in nodes)
        figures[domain] = (first, quiet, periods[clock])
    return figures


def dft_pulse_timing(build):
    figures = pulse_figures(build)
    table = [("Item", "core_clk", "fab_clk")]
    table.append(("First pulse after the launch edge, PLL cycles",
                  *(f"{f[0][0]:.2f} to {f[0][1]:.2f}" for f in figures.values())))
    table.append(("First pulse after the launch edge, ns",
                  *(f"{f[0][0] * f[2]:.2f} to {f[0][1] * f[2]:.2f}" for f in figures.values())))
    table.append((f"Launch edge to scan_en rising ({SCAN_EN_RISE_NS:g} ns), PLL cycles",
                  *(f"{SCAN_EN_RISE_NS / f[2]:.1f}" for f in figures.values())))
    table.append(("Last pulse to scan_en rising, PLL cycles", *(f"{f[1]:.1f} or more" for f in figures.values())))
    table.append(("Pulses end after the launch edge, PLL cycles",
                  *(f"{SCAN_EN_RISE_NS / f[2] - f[1]:.1f}" for f in figures.values())))
    return ["Over both corners, at the OCC output and at the end of its tree:"] + rows(table, (50, 16, 0))


def dft_netlist(build):
    found = build.occ_netlist()
    corners = found["corners"]
    periods, derate = build.clocks()
    checks = build.own_checks()
    if "occ_netlist" not in checks:
        raise FigureError("own_checks.txt: no occ_netlist line")
    lines = [f"own check occ_netlist: {checks['occ_netlist'][0]} in {checks['occ_netlist'][1]} s",
             f"cut: {found['cells']} cells of {found['kinds']} kinds; "
             + "; ".join(f"{CORNER_NAMES[name]} {corner['cells']} cells and {corner['interconnects']} interconnects "
                         f"annotated" for name, corner in corners.items()),
             "; ".join(f"{CORNER_NAMES[name]}: {corner['runs']} capture runs, {count(corner['checks'])} checks, "
                       f"{corner['failed']} failed" for name, corner in corners.items()), ""]

    def span(low, high, digits):
        return f"{low:.{digits}f}" if abs(low - high) < 10 ** -digits / 2 else f"{low:.{digits}f} to {high:.{digits}f}"

    heads = [(corner, domain) for corner in ("slow", "fast") for domain in DOMAINS]
    table = [("Item, end of the trees", *(f"{CORNER_NAMES[c]} {d}" for c, d in heads))]
    leaf = {(c, d): corners[c]["nodes"][f"{d}_leaf"] for c, d in heads}
    table.append(("Captures, failed checks", *(f"{corners[c]['runs']}, {corners[c]['failed']}" for c, d in heads)))
    table.append(("Capture pulse high (ns)", *(span(leaf[h][0], leaf[h][1], 3) for h in heads)))
    table.append(("Capture low phase, least (ns)", *(f"{leaf[h][2]:.3f}" for h in heads)))
    table.append(("First pulse (PLL cycles)", *(span(leaf[h][3], leaf[h][4], 2) for h in heads)))
    table.append(("Last pulse to scan_en rising (cycles)", *(f"{leaf[h][5]:.2f}" for h in heads)))
    table.append(("Functional insertion (ns)", *(f"{leaf[h][6]:.3f}" for h in heads)))
    lines += rows(table, (38, 13, 13, 13, 0))

    output = {(c, d): corners[c]["nodes"][f"{d}_out"] for c, d in heads}
    lines.append("")
    table = [("Item, OCC outputs", *(f"{CORNER_NAMES[c]} {d}" for c, d in heads))]
    table.append(("Capture pulse high (ns)", *(span(output[h][0], output[h][1], 3) for h in heads)))
    table.append(("Capture low phase, least (ns)", *(f"{output[h][2]:.3f}" for h in heads)))
    table.append(("First pulse (PLL cycles)", *(span(output[h][3], output[h][4], 2) for h in heads)))
    table.append(("Last pulse to scan_en rising (cycles)", *(f"{output[h][5]:.2f}" for h in heads)))
    table.append(("Functional insertion (ns)", *(f"{output[h][6]:.3f}" for h in heads)))
    lines += rows(table, (38, 13, 13, 13, 0))
    lines.append("")

    # Widening of the pulse at the leaves, against half the PLL period
    lines.append("Capture pulse at the leaves at SS against half a period: " + ", ".join(
        f"{domain} {1000 * (leaf[('slow', domain)][1] - periods[clock] / 2):.1f} ps "
        f"({leaf[('slow', domain)][1]:.3f} ns against {periods[clock] / 2:.4f} ns)"
        for domain, clock in (("core", "core_clk"), ("fab", "fab_clk"))))

    # Leaf insertion against the final reports, whose arrivals carry the derate
    domains, _ = build.final_reports()[("func", "slow")]
    lines.append(f"Final reports, func at SS, and the same divided by the late derate {derate:g}: " + "; ".join(
        f"{domain} {ps(domains[domain]['earliest'])} to {ps(domains[domain]['latest'])} ps, "
        f"{domains[domain]['earliest'] / derate:.1f} to {domains[domain]['latest'] / derate:.1f} ps"
        for domain in DOMAINS))
    for domain in DOMAINS:
        insertion = 1000 * leaf[("slow", domain)][6]
        low, high = domains[domain]["earliest"] / derate, domains[domain]["latest"] / derate
        place = "inside" if low <= insertion <= high else "below" if insertion < low else "above"
        lines.append(f"  {domain} leaf insertion at SS {insertion:.1f} ps lies {place} the spread without the derate")

    lines.append("")
    lines += [f"fault {name}: {state}: {text}" for name, _, state, text in found["faults"]]
    missed = [name for name, _, state, _ in found["faults"] if state != "found"]
    if missed or any(corner["failed"] for corner in corners.values()):
        raise FigureError(f"occ_netlist.txt: faults missed {missed} or failed checks", lines)
    return lines


def dft_other_sinks(build):
    reports = build.final_reports()
    lines = []
    for mode in MODES:
        domains, _ = reports[(mode, "slow")]
        lines.append(f"skew at SS, {mode}: "
                     + ", ".join(f"{domain} {ps(domains[domain]['skew'])} ps" for domain in DOMAINS))
    return lines


def readme_four_state(build):
    path = build.path("checks", "four_state.txt")
    text = text_of(path)
    verdict = re.search(r"^FOUR STATE PASS: (\d+) control outputs known, (\d+) s$", text, re.M)
    outputs = re.findall(r"^(\S+)\s+(PASS|FAIL)\s", text, re.M)
    if not verdict or len(outputs) != int(verdict.group(1)):
        raise FigureError(f"{path}: no FOUR STATE PASS line or {len(outputs)} output lines against its count")
    known = sum(state == "PASS" for _, state in outputs)
    return [f"control outputs after reset: {known} of {len(outputs)} known (four_state.txt)"]


def readme_rows(build):
    items, totals, _ = build.floorplan_check()
    lines = []
    for name in ("outline", "core_box", "utilisation", "slvt_share", "layers", "chain_lengths", "chain_coverage"):
        if name not in items:
            raise FigureError(f"check_floorplan_final.txt: no {name} item")
        lines.append(f"{items[name][0]}  {name:16s} {items[name][1]}")
    lines.append(f"check_floorplan_final: {totals[0]} passed, {totals[1]} failed")
    if totals[1]:
        raise FigureError("the floorplan check of the final database failed", lines)
    return lines


# ----------------------------------------------------------------------------
# Sections in the order of the datasheets
# ----------------------------------------------------------------------------

SECTIONS = [
    ("Integration datasheet, section 1: main figures", ("handoff",), integration_main),
    ("Integration datasheet, section 1: sign-off", ("signoff", "logs"), integration_signoff),
    ("Integration datasheet, section 2.1: outline of the abstract", ("handoff",), integration_outline),
    ("Integration datasheet, section 2.1: final database and core", ("handoff", "flow"), integration_core),
    ("Integration datasheet, sections 2.1 and 9: LEF check", ("handoff_check",), integration_lef_check),
    ("Integration datasheet, section 2.2: signal pins", ("handoff",), integration_pins),
    ("Integration datasheet, section 3.1: supply pins", ("handoff",), integration_supply),
    ("Integration datasheet, sections 1 and 3.3: static IR drop", ("signoff",), integration_ir),
    ("Integration datasheet, section 4.2: insertion delay and skew", ("flow",), integration_insertion),
    ("Integration datasheet, sections 7 and 8: bench figures of the sign-off", ("signoff",), integration_bench),
    ("Integration datasheet, section 9: hand-off checks", ("handoff_check",), integration_handoff_checks),
    ("Integration datasheet, section 9: what the models leave out", ("handoff_check",), integration_model_margins),
    ("Integration datasheet, sections 1 and 10: power", ("signoff",), integration_power),
    ("Own checks of the run", ("logs",), own_check_lines),
    ("Test datasheet, section 2: scan chains", ("flow", "checks"), dft_chains),
    ("Test datasheet, section 3.1: OCC control bits", ("checks", "logs"), dft_occ_positions),
    ("Test datasheet, section 3.2: pulse-count encoding", ("checks",), dft_encoding),
    ("Test datasheet, section 4.1: shift insertion", ("flow",), dft_shift_insertion),
    ("Test datasheet, section 4.2: load", ("flow",), dft_load),
    ("Test datasheet, section 4.3: timing of the pulses", ("checks", "handoff"), dft_pulse_timing),
    ("Test datasheet, section 5.2: final netlist", ("checks", "logs", "flow", "handoff"), dft_netlist),
    ("Test datasheet, section 6: other sinks", ("flow",), dft_other_sinks),
    ("README, targets and results: floorplan check of the final database", ("flow",), readme_rows),
    ("README, targets and results: control outputs after reset", ("checks",), readme_four_state),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", help="HANDOFF_DIR, the views of make handoff")
    parser.add_argument("--flow", help="FLOW_OUT, the flow's output folder")
    parser.add_argument("--checks", help="CHECK_OUT, the own checks of the final netlist")
    parser.add_argument("--handoff-check", help="HANDOFF_CHECK_OUT, the reports of make handoff-check")
    parser.add_argument("--signoff", help="SIGNOFF_OUT, the sign-off's output folder")
    parser.add_argument("--logs", help="logs of make signoff: own_checks.txt, signoff.log")
    parser.add_argument("--only", help="comma-separated folders to read; sections that need others are left out")
    args = parser.parse_args()

    folders = {name: getattr(args, name) for name in FOLDERS}
    only = set(FOLDERS)
    if args.only:
        only = {name.replace("-", "_") for name in args.only.split(",")}
        unknown = sorted(only - set(FOLDERS))
        if unknown:
            print(f"DATASHEET FIGURES FAIL: unknown folders {unknown}, known: {', '.join(FOLDERS)}")
            return 1
    build = Build(folders)

    print("Datasheet figures of the build")
    for name in FOLDERS:
        print(f"  {name:14s} {folders[name] or '-'}")
    errors = []
    left_out = []
    printed = 0
    for title, needs, function in SECTIONS:
        if not set(needs) <= only:
            left_out.append(title)
            continue
        print("\n".join(ruled(title)))
        try:
            print("\n".join(function(build)))
            printed += 1
        except FigureError as error:
            if error.lines:
                print("\n".join(error.lines))
            print(f"error: {error}")
            errors.append(f"{title}: {error}")

        # A report of another shape than the one read here
        except (KeyError, IndexError, TypeError, ValueError) as error:
            print(f"error: unexpected content, {type(error).__name__} {error}")
            errors.append(f"{title}: unexpected content, {type(error).__name__} {error}")

    print()
    if left_out:
        print(f"left out by --only {args.only}:")
        print("\n".join(f"  {title}" for title in left_out))
    for error in errors:
        print(f"error: {error}")
    if errors:
        print(f"DATASHEET FIGURES FAIL: {len(errors)} of {len(errors) + printed} sections")
        return 1
    print(f"DATASHEET FIGURES PASS: {printed} sections" + (f", {len(left_out)} left out" if left_out else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
