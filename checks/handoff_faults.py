#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_faults.py
# Faulty copies of the views that the hand-off checks must fail
# ----------------------------------------------------------------------------

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_common import ROOT, CheckError, run_all

MODE           = "func"
CORNER         = "slow"
MOVED_PIN      = "fab_din_data[0]"
SETUP_PORT     = "fab_din_data[0]"
OUTPUT_PORT    = "fab_dout_data[0]"
MISSING_PIN    = "u_core_side.no_such_register/D"


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The fabric data pin goes to the west edge, at the same height
def moved_pin(text):
    pattern = re.compile(rf"(  PIN {re.escape(MOVED_PIN)}\n.*?RECT  )(\S+) (\S+) (\S+) (\S+)( ;)", re.S)
    match = pattern.search(text)
    if not match:
        raise CheckError(f"no pin {MOVED_PIN} in the abstract")
    x0, y0, x1, y1 = (float(match.group(k)) for k in range(2, 6))
    return pattern.sub(lambda m: f"{m.group(1)}0 {y0} {x1 - x0:g} {y1}{m.group(6)}", text, count=1)


def top_obstruction(text):
    text, count = re.subn(r"\n  OBS\n", "\n  OBS\n    LAYER M8 ;\n     RECT  0 0 10 10 ;\n", text, count=1)
    if count != 1:
        raise CheckError("no obstruction in the abstract")
    return text


def unmatched_constraint(text):
    return text + f"set_false_path -to [get_pins {{{MISSING_PIN}}}]\n"


# The first set_max_delay, with its continuation lines, is left out
def dropped_bound(text):
    text, count = re.subn(r"^set_max_delay .*?\n(?=\S)", "", text, count=1, flags=re.M | re.S)
    if count != 1:
        raise CheckError("no set_max_delay in the SDC")
    return text


# Setup of one input and clock-to-output of one output, three tolerances
# off on both edges
def shift_arc(text, port, timing_type, tables, amount):
    pin = re.search(rf'pin\("{re.escape(port)}"\) \{{', text)
    if not pin:
        raise CheckError(f"no pin {port} in the model")
    group = re.compile(rf"timing_type : {timing_type};(.*?)\n      \}}", re.S).search(text, pin.end())
    if not group:
        raise CheckError(f"no {timing_type} arc at {port}")
    body, count = re.subn(rf'({"|".join(tables)})(\(\w+\) \{{\s*(?:index_1\("[^"]*"\);\s*)?values\(")([^"]+)',
                          lambda m: m.group(1) + m.group(2) + ",".join(f"{float(v) + amount:.5f}" for v in m.group(3).split(",")),
                          group.group(1))
    if count != 2:
        raise CheckError(f"{count} tables shifted at {port} {timing_type}, expected 2")
    return text[:group.start(1)] + body + text[group.end(1):]


def shifted_arcs(text, tolerance):
    text = shift_arc(text, SETUP_PORT, "setup_rising", ["rise_constraint", "fall_constraint"], 3 * tolerance)
    return shift_arc(text, OUTPUT_PORT, "rising_edge", ["cell_rise", "cell_fall"], 3 * tolerance)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def copy_views(source, target, changed):
    target.mkdir(parents=True, exist_ok=True)
    for path in source.glob("kamacite_biu*"):
        if path.suffix in (".sdc", ".lib", ".lef"):
            shutil.copy(path, target / path.name)
    for name, change in changed.items():
        (target / name).write_text(change((target / name).read_text()))


def run_check(name, command, out):
    log = out / f"{name}.txt"
    try:
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=7200)
    except subprocess.TimeoutExpired:
        log.write_text("timeout\n")
        return name, None, ""
    log.write_text(run.stdout + run.stderr)
    return name, run.returncode, run.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance", type=float, default=2.0, help="of the Liberty check, ps")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    out = Path(args.out)
    source = Path(args.handoff)
    lef = "kamacite_biu.lef"
    sdc = f"kamacite_biu_{MODE}.sdc"
    lib = f"kamacite_biu_{MODE}_{CORNER}.lib"

    # Fault: changed files, check, and the failing items that must name it
    faults = {
        "clean":          ({}, None, []),
        "moved_pin":      ({lef: moved_pin}, "lef", [rf"FAIL  pin_edges .*{re.escape(MOVED_PIN)} off the notch west edge"]),
        "top_obstruction": ({lef: top_obstruction}, "lef", [r"FAIL  top_layers ", r"FAIL  obstruction_layers "]),
        "unmatched":      ({sdc: unmatched_constraint}, "sdc", [rf"FAIL  read/{MODE}/{CORNER} .*not found"]),
        "dropped_bound":  ({sdc: dropped_bound}, "sdc", [rf"FAIL  slack/setup/internal/{MODE}/{CORNER} "]),
        "shifted_arcs":   ({lib: lambda text: shifted_arcs(text, args.tolerance)}, "lib",
                           [rf"FAIL  input_setup/{MODE}/{CORNER} .*at {re.escape(SETUP_PORT)}",
                            rf"FAIL  clock_to_output/{MODE}/{CORNER} .*at {re.escape(OUTPUT_PORT)}"]),
    }

    try:
        for name, (changed, _, _) in faults.items():
            copy_views(source, out / name, changed)
    except (CheckError, OSError) as error:
        print(f"error: {error}")
        print("HANDOFF FAULTS FAIL")
        return 1

    def command(check, folder, name):
        views = ["--handoff", str(folder), "--netlist", args.netlist, "--spef", args.spef,
                 "--modes", MODE, "--corners", CORNER, "--jobs", "1"]
        if check == "lef":
            return [sys.executable, "checks/handoff_lef.py", "--lef", str(folder / lef), "--def", args.def_file,
                    "--tech-lef", args.tech_lef, "--log", str(out / f"{name}_lef_read.log")]
        if check == "sdc":
            return [sys.executable, "checks/handoff_sdc.py", *views, "--constraints", args.constraints,
                    "--out", str(out / f"{name}_sdc")]
        return [sys.executable, "checks/handoff_lib.py", *views, "--out", str(out / f"{name}_lib"),
                "--tolerance", str(args.tolerance)]

    calls = []
    for name, (_, check, _) in faults.items():
        for each in ([check] if check else ["lef", "sdc", "lib"]):
            calls.append((run_check, f"{name}_{each}", command(each, out / name, name), out))
    runs = {name: (code, text) for name, code, text in run_all(args.jobs, calls)}

    failed = 0
    for check in ("lef", "sdc", "lib"):
        code, _ = runs[f"clean_{check}"]
        passed = code == 0
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  clean/{check:28s} exit {code} on the views as written")
    for name, (changed, check, expected) in faults.items():
        if not check:
            continue
        code, text = runs[f"{name}_{check}"]
        missing = [pattern for pattern in expected if not re.search(pattern, text, re.M)]
        detected = code not in (0, None) and not missing and runs[f"clean_{check}"][0] == 0
        failed += not detected
        print(f"{'PASS' if detected else 'FAIL'}  {name + '/' + check:34s} exit {code}, "
              f"{len(expected) - len(missing)} of {len(expected)} expected failures named"
              + (f", missing {missing[0]}" if missing else ""))
    total = len(faults) - 1 + 3
    print(f"{total - failed} passed, {failed} failed")
    print("HANDOFF FAULTS PASS" if not failed else "HANDOFF FAULTS FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
