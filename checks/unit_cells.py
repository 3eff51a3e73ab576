#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_cells.py
# Cells and flops of each unit, from a hierarchical netlist
# ----------------------------------------------------------------------------
import json
import sys
from functools import lru_cache


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py UNITS_JSON")
    modules = json.load(open(sys.argv[1]))["modules"]
    # Library cells and macros come in as black boxes and count as leaves
    modules = {name: body for name, body in modules.items()
               if not body.get("attributes", {}).get("blackbox")}
    tops = [name for name, body in modules.items() if body.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"expected one top module, found {tops}")

    @lru_cache(maxsize=None)
    def count(name):
        cells = 0
        flops = 0
        for cell in modules[name]["cells"].values():
            kind = cell["type"]
            if kind in modules:
                sub_cells, sub_flops = count(kind)
                cells += sub_cells
                flops += sub_flops
            else:
                cells += 1
                flops += "DFF" in kind
        return cells, flops

    # Units are the instances below the top and below its two sides
    rows = []
    def walk(name, path):
        for inst, cell in sorted(modules[name]["cells"].items()):
            kind = cell["type"]
            if kind not in modules:
                continue
            label = f"{path}{inst.lstrip(chr(92))}"
            if kind.split("$")[0] in ("core_side", "fab_side"):
                walk(kind, label + ".")
            else:
                rows.append((label, kind.split("$")[0], *count(kind)))

    top = tops[0]
    walk(top, "")
    total_cells, total_flops = count(top)
    listed_cells = sum(row[2] for row in rows)
    listed_flops = sum(row[3] for row in rows)
    for label, kind, cells, flops in rows:
        print(f"{label:44s} {kind:16s} {cells:8d} {flops:8d}")
    print(f"{'glue logic of the top and the two sides':61s} {total_cells - listed_cells:8d} {total_flops - listed_flops:8d}")
    print(f"{'total':61s} {total_cells:8d} {total_flops:8d}")
    if total_cells == 0:
        sys.exit("no cells counted")


if __name__ == "__main__":
    main()
