#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_sdc.py
# Stand-alone SDC against the project's constraints
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_common import CORNERS, MODES, CheckError, marked, print_results, problems, run_all, run_sta

# Register-to-register paths see the same constraints in both, up to the
# four decimals that write_sdc keeps
INTERNAL_TOLERANCE = 0.05

# A command or a path that reaches outside the file
OUTSIDE = re.compile(r"^\s*source\b|/opt/|/work/|/var/|/home/|\$::env|\[info script\]|\bfile\s+(join|dirname)\b", re.M)


# A port's name has no hierarchy divider; a path from or to a port counts
# from the reference register of its budget
def read_endpoints(path):
    endpoints = {}
    for line in Path(path).read_text().splitlines():
        check, pin, clock, slack, start = line.split("\t")
        endpoints[(check, pin)] = (clock, float(slack), "/" not in pin or "/" not in start)
    return endpoints


def session(mode, corner, kind, sdc, args):
    out = Path(args.out)
    stem = out / f"{mode}_{corner}_{kind}"
    log = f"{stem}.log"
    text = run_sta("checks/handoff_sdc.tcl", {
        "CORNER": corner, "NETLIST": args.netlist, "SPEF": args.spef.format(corner=corner), "SDC": sdc,
        "PROJECT": int(kind == "project"), "ENDPOINTS": f"{stem}.tsv"}, log, args.timeout)
    if "ENDPOINTS-WRITTEN" not in text:
        raise CheckError(f"no endpoints written, see {log}")
    return marked(text, "SDC", log), marked(text, "SETUP", log), read_endpoints(f"{stem}.tsv")


def compare(mode, corner, project, handed, tolerance):
    results = []
    project_read, _, project_ends = project
    handed_read, handed_setup, handed_ends = handed
    tag = f"{mode}/{corner}"

    found = problems(project_read)
    results.append((f"project_read/{tag}", not found, f"{len(found)} messages" + (f", first: {found[0]}" if found else "")))
    found = problems(handed_read)
    results.append((f"read/{tag}", not found, f"{len(found)} messages" + (f", first: {found[0]}" if found else "")))
    lines = [line for line in handed_setup.splitlines() if line.strip()]
    results.append((f"check_setup/{tag}", not lines, f"{len(lines)} lines" + (f", first: {lines[0]}" if lines else "")))

    for check in ("setup", "hold"):
        mine = {pin: value for (kind, pin), value in project_ends.items() if kind == check}
        theirs = {pin: value for (kind, pin), value in handed_ends.items() if kind == check}
        missing = sorted(set(mine) - set(theirs))
        extra = sorted(set(theirs) - set(mine))
        clocks = sorted(pin for pin in set(mine) & set(theirs) if mine[pin][0] != theirs[pin][0])
        results.append((f"endpoints/{check}/{tag}", bool(mine) and not missing and not extra and not clocks,
                        f"{len(mine)} endpoints, {len(missing)} lost, {len(extra)} added, {len(clocks)} of another clock"
                        + (f", first {(missing + extra + clocks)[0]}" if missing or extra or clocks else "")))
        worst = {True: (0.0, "-"), False: (0.0, "-")}
        for pin in set(mine) & set(theirs):
            difference = theirs[pin][1] - mine[pin][1]
            budget = mine[pin][2] or theirs[pin][2]
            if abs(difference) > abs(worst[budget][0]):
                worst[budget] = (difference, pin)
        for budget, name, limit in ((True, "port", tolerance), (False, "internal", INTERNAL_TOLERANCE)):
            difference, pin = worst[budget]
            results.append((f"slack/{check}/{name}/{tag}", abs(difference) <= limit,
                            f"worst difference {difference:+.2f} ps at {pin}, tolerance {limit} ps"))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="folder of the written views")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="parasitics, with {corner} for the corner's name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", default=" ".join(MODES))
    parser.add_argument("--corners", default=" ".join(CORNERS))
    parser.add_argument("--tolerance", type=float, default=5.0, help="slack of paths from or to a port, ps")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)

    results = []
    try:
        pairs = [(mode, corner) for mode in args.modes.split() for corner in args.corners.split()]
        for path in [args.netlist] + [args.spef.format(corner=corner) for corner in args.corners.split()]:
            if not Path(path).is_file():
                raise CheckError(f"missing {path}")
        calls = []
        for mode, _ in pairs:
            sdc = Path(args.handoff) / f"kamacite_biu_{mode}.sdc"
            if not sdc.is_file():
                raise CheckError(f"missing {sdc}")
        for mode in args.modes.split():
            text = (Path(args.handoff) / f"kamacite_biu_{mode}.sdc").read_text()
            reaches = sorted({match.group(0).strip() for match in OUTSIDE.finditer(text)})
            results.append((f"stand_alone/{mode}", not reaches, f"reaches out by {reaches}" if reaches else "sources nothing, names no path"))
        for mode, corner in pairs:
            calls.append((session, mode, corner, "project", str(Path(args.constraints) / f"{mode}.sdc"), args))
            calls.append((session, mode, corner, "handed", str(Path(args.handoff) / f"kamacite_biu_{mode}.sdc"), args))
        sessions = run_all(args.jobs, calls)
        for index, (mode, corner) in enumerate(pairs):
            results += compare(mode, corner, sessions[2 * index], sessions[2 * index + 1], args.tolerance)
    except CheckError as error:
        print(f"error: {error}")
        print("SDC CHECK FAIL")
        return 1
    return print_results(results, "SDC CHECK")


if __name__ == "__main__":
    sys.exit(main())
