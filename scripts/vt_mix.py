#!/usr/bin/env python3
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def census(path, top):
    modules = netlist.read_modules([path])
    if top not in modules:
        raise netlist.NetlistError(f"no module {top} in {path}")
    counts = collections.Counter()
    for instance in modules[top].instances:
        if instance.cell in modules:
            continue
        kind = netlist.flavor(instance.cell)
        if kind is None or kind == "SRAM":
            counts["macro"] += 1
        elif netlist.PHYSICAL.match(netlist.base_cell(instance.cell)):
            counts["physical"] += 1
        else:
            counts[kind] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in a level's netlist")
    parser.add_argument("--level", action="append", required=True, metavar="TOP=NETLIST")
    parser.add_argument("--limit", type=float, default=25.0, help="percent")
    arguments = parser.parse_args()

    failed = False
    for level in arguments.level:
        top, path = level.split("=", 1)
        try:
            if not os.path.isfile(path):
                raise netlist.NetlistError(f"netlist {path} is missing")
            counts = census(path, top)
        except (netlist.NetlistError, OSError) as error:
            print(f"FAIL {top}: {error}")
            failed = True
            continue
        cells = counts["R"] + counts["L"] + counts["SL"]
        if cells == 0:
            print(f"FAIL {top}: no standard cells in {path}")
            failed = True
            continue
        share = 100.0 * counts["SL"] / cells
        verdict = "ok" if share <= arguments.limit else "FAIL"
        failed |= verdict != "ok"
        print(f"{verdict:<4} {top}: SLVT {counts['SL']} of {cells} cells, {share:.1f}% (limit {arguments.limit:g}%);"
              f" LVT {counts['L']}, RVT {counts['R']}; not counted: {counts['physical']} tap, fill and decap, {counts['macro']} macros")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
