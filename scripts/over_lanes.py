#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def lane_size(lef_path):
    with open(lef_path) as stream:
        for line in stream:
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    sys.exit(f"FAIL no SIZE in {lef_path}")


def overlap(low, high, start, end):
    return max(0, min(high, end) - max(low, start))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--least", type=float, default=1.0)
    args = parser.parse_args()

    width, height = lane_size(args.lef)
    units = None
    lanes = {}
    lengths = defaultdict(lambda: defaultdict(float))
    groups = {}
    section = None
    net = None
    group = None
    layer = None
    last = None
    routed_nets = 0

    def add(name, layer_name, start, end):
        for box in lanes.values():
            if start[0] == end[0]:
                length = overlap(box[1], box[3], min(start[1], end[1]), max(start[1], end[1])) \
                    if box[0] < start[0] < box[2] else 0
            else:
                length = overlap(box[0], box[2], min(start[0], end[0]), max(start[0], end[0])) \
                    if box[1] < start[1] < box[3] else 0
            if length > 0:
                lengths[name][layer_name] += length

    with open(args.def_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "NETS":
                section = "nets"
                if not lanes:
                    sys.exit("FAIL no lane instance in the DEF's components")
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "components" and words[0] == "-" and words[2] == "tr_lane":
                at = words.index("(")
                x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
                orient = words[at + 4]
                size = (width, height) if orient in ("N", "S", "FN", "FS") else (height, width)
                lanes[words[1]] = (x, y, x + size[0], y + size[1])
            elif section == "nets":
                if words[0] == "-":
                    net = words[1]
                    group = None
                if net is not None and group is None:
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
                    for owner, pin in pins:
                        base = re.sub(r"\\?\[.*", "", pin)
                        if owner in lanes:
                            group = f"lane {base}"
                            break
                        if owner == "PIN":
                            group = f"top port {base}"
                    if "+ ROUTED" in line or "+ USE" in line:
                        group = group or "top, buffer to buffer"
                        groups[net] = group
                for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)|\(\s*([\d*]+)\s+([\d*]+)(?:\s+[\d*]+)?\s*\)",
                                         line):
                    if "ROUTED" not in line and "NEW" not in line:
                        break
                    if match.group(1):
                        layer = match.group(1)
                        last = None
                        continue
                    x = last[0] if match.group(2) == "*" else float(match.group(2)) / units
                    y = last[1] if match.group(3) == "*" else float(match.group(3)) / units
                    point = (x, y)
                    if last is not None:
                        add(net, layer, last, point)
                    last = point
                if "+ ROUTED" in line:
                    routed_nets += 1
                if line.rstrip().endswith(";"):
                    net = None
                    last = None

    if len(lanes) != 8:
        sys.exit(f"FAIL {len(lanes)} lane instances in the DEF, expected 8")
    if routed_nets == 0:
        sys.exit("FAIL no routed net in the DEF")

    # pin access reaches about half a micron into a lane's outline, so shorter runs are not counted
    over = {name: layer_lengths for name, layer_lengths in lengths.items() if sum(layer_lengths.values()) > args.least}
    order = sorted({layer_name for layer_lengths in over.values() for layer_name in layer_lengths},
                   key=lambda name: int(name[1:]) if name[1:].isdigit() else 99)
    into = defaultdict(int)
    rows = defaultdict(lambda: [0, defaultdict(float)])
    for name, group in groups.items():
        if group.startswith("lane "):
            into[group] += 1
    for name, layer_lengths in over.items():
        row = rows[groups.get(name, "top, buffer to buffer")]
        row[0] += 1
        for layer_name, length in layer_lengths.items():
            row[1][layer_name] += length
    with open(args.out, "w") as stream:
        stream.write(f"{routed_nets} routed nets, {sum(into.values())} into the {len(lanes)} lanes, {len(over)} running "
                     f"over a lane for more than {args.least:g} um\n\n")
        stream.write("%-24s %6s %6s %8s  %s\n" % ("net", "into", "over", "over um",
                                                  "  ".join("%7s" % name for name in order)))
        for group in sorted(set(into) | set(rows), key=lambda key: (-sum(rows[key][1].values()), -into[key], key)):
            row = rows[group]
            stream.write("%-24s %6d %6d %8.1f  %s\n" % (group, into[group], row[0], sum(row[1].values()),
                                                        "  ".join("%7.1f" % row[1][name] for name in order)))
    with open(args.out) as stream:
        print(stream.read(), end="")


if __name__ == "__main__":
    main()
