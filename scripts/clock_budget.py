#!/usr/bin/env python3
import argparse
import os
import re
import sys

LANE = re.compile(r"^(u_lane\d+)/")
CLOCK_GATE = re.compile(r"^ICG")


class BudgetError(Exception):
    pass


def partition(pin):
    match = LANE.match(pin)
    return match.group(1) if match else "top"


def read_sinks(path):
    """Clock pins of registers and SRAMs, and the instances of the clock gates, which are no sinks."""
    if not os.path.isfile(path):
        raise BudgetError(f"{path} is missing")
    sinks, gates = {}, set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 5:
                raise BudgetError(f"{path}: can't read {line.strip()!r}")
            pin, cell, late, early, clocks = words
            if CLOCK_GATE.match(cell):
                gates.add(pin.rpartition("/")[0])
                continue
            sinks[pin] = (float(late), float(early), cell, clocks.split(","))
    if not sinks:
        raise BudgetError(f"{path} lists no clock pin")
    return sinks, gates


def read_gates(path):
    if not os.path.isfile(path):
        raise BudgetError(f"{path} is missing")
    with open(path) as stream:
        return {line.strip() for line in stream if line.strip()}


def read_ports(path):
    if not os.path.isfile(path):
        raise BudgetError(f"{path} is missing")
    ports, current = {}, None
    with open(path) as stream:
        for line in stream:
            kind, _, name = line.strip().partition(" ")
            if kind == "port":
                current = ports.setdefault(name, {"top": [], "lane": []})
            elif kind in ("top", "lane") and current is not None:
                current[kind].append(name)
            else:
                raise BudgetError(f"{path}: can't read {line.strip()!r}")
    if not ports:
        raise BudgetError(f"{path} lists no lane port")
    return ports


def clock_pin(end, sinks, by_instance):
    """The clock pin of the register or SRAM that a path end belongs to."""
    if end in sinks:
        return end
    instance, _, pin = end.rpartition("/")
    pins = by_instance.get(instance, [])
    if len(pins) == 1:
        return pins[0]
    if pins:
        wanted = "rclk" if pin.startswith("r") else "wclk"
        for candidate in pins:
            if candidate.endswith("/" + wanted):
                return candidate
    return None


def judge(mode, corner, folder, limits):
    """One line for a mode at a corner: insertion, the worst lane skew and the worst lane-to-top skew."""
    name = f"{mode} {corner}"
    sinks, gates = read_sinks(os.path.join(folder, "clock_pins.txt"))
    gates |= read_gates(os.path.join(folder, "clock_gates.txt"))
    ports = read_ports(os.path.join(folder, "lane_ports.txt"))
    by_instance = {}
    for pin in sinks:
        by_instance.setdefault(pin.rpartition("/")[0], []).append(pin)

    # scan_clk builds the tree in shift only; in the functional modes it reaches the test mux alone
    left_out = {"-"} if mode == limits.scan_mode else {"-", "scan_clk"}
    timed = {pin: value for pin, value in sinks.items() if any(clock not in left_out for clock in value[3])}
    if not timed:
        raise BudgetError(f"{name}: no clock pin is reached by a clock of the mode")
    clocks = sorted({clock for value in timed.values() for clock in value[3]} - left_out)

    # insertion
    worst = max(timed, key=lambda pin: timed[pin][0])
    insertion = timed[worst][0]

    # skew within each lane
    lanes = sorted({partition(pin) for pin in timed} - {"top"}, key=lambda lane: int(lane[6:]))
    if len(lanes) != 8:
        raise BudgetError(f"{name}: clock pins found in {len(lanes)} lanes, expected 8")
    inner = (-1.0, None, None, None)
    for lane in lanes:
        pins = [pin for pin in timed if partition(pin) == lane]
        late = max(pins, key=lambda pin: timed[pin][0])
        early = min(pins, key=lambda pin: timed[pin][0])
        skew = timed[late][0] - timed[early][0]
        if skew > inner[0]:
            inner = (skew, lane, early, late)

    # skew between the lanes' port registers and the top registers they talk to
    boundary, reached, missing = (-1.0, None), set(), set()
    for port, ends in ports.items():
        sides = {}
        for side in ("top", "lane"):
            pins = set()
            for end in ends[side]:
                # ports and the enables of clock gates are no registers
                if "/" not in end or end.rpartition("/")[0] in gates:
                    continue
                pin = clock_pin(end, timed, by_instance)
                if pin is None:
                    missing.add(end)
                    continue
                pins.add(pin)
            sides[side] = pins
        if not sides["top"] or not sides["lane"]:
            continue
        top = [timed[pin][0] for pin in sides["top"]]
        lane = [timed[pin][0] for pin in sides["lane"]]
        skew = max(max(top) - min(lane), max(lane) - min(top))
        reached.add(partition(port))
        if skew > boundary[0]:
            boundary = (skew, port)
    if missing:
        some = ", ".join(sorted(missing)[:3])
        raise BudgetError(f"{name}: {len(missing)} path ends with no clock pin, such as {some}")
    if sorted(reached) != sorted(lanes):
        raise BudgetError(f"{name}: lane-to-top paths found for {len(reached)} lanes, expected 8")

    over = [part for part, ok in (("insertion", insertion <= limits.insertion), ("lane skew", inner[0] <= limits.partition),
                                   ("lane-to-top skew", boundary[0] <= limits.boundary)) if not ok]
    line = (f"{'FAIL' if over else 'ok':<4} {name}: insertion {insertion:.1f} ps at {worst} (limit {limits.insertion:g}),"
            f" lane skew {inner[0]:.1f} ps in {inner[1]} from {inner[2]} to {inner[3]} (limit {limits.partition:g}),"
            f" lane-to-top skew {boundary[0]:.1f} ps at {boundary[1]} (limit {limits.boundary:g});"
            f" {len(timed)} pins on {','.join(clocks)}, {len(sinks) - len(timed)} outside the tree")
    if over:
        line += f"; over the limit: {', '.join(over)}"
    return line, bool(over)


def main():
    parser = argparse.ArgumentParser(description="clock insertion and skew from flat timing")
    parser.add_argument("--run", action="append", required=True, metavar="MODE_CORNER=FOLDER")
    parser.add_argument("--scan-mode", default="shift", help="the mode in which scan_clk drives the tree")
    parser.add_argument("--insertion", type=float, default=600.0)
    parser.add_argument("--partition", type=float, default=80.0)
    parser.add_argument("--boundary", type=float, default=100.0)
    limits = parser.parse_args()

    failed = False
    for run in limits.run:
        try:
            name, folder = run.split("=", 1)
            mode, corner = name.rsplit("_", 1)
            line, missed = judge(mode, corner, folder, limits)
        except (BudgetError, ValueError, OSError) as error:
            line, missed = f"FAIL {run}: {error}", True
        print(line)
        failed |= missed
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
