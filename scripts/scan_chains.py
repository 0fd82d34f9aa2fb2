#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|INVxp|CKINVDCx)")
LOCKUP = re.compile(r"^(DLLx|DHLx)")
PASS_PINS = {"A": "Y", "D": "Q"}


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.flops = []
        self.inversions = 0
        self.boxes = []

    @property
    def length(self):
        return len(self.flops) + sum(box.length for _, box in self.boxes)

    @property
    def invert(self):
        return (self.inversions + sum(box.invert for _, box in self.boxes)) % 2


def next_stops(design, net, boxes, outputs="scan_out"):
    """Scan destinations reached from a net through buffers, inverters and lockup latches."""
    stops, seen, work = [], set(), [(net, 0)]
    while work:
        net, parity = work.pop()
        if (net, parity) in seen:
            continue
        seen.add((net, parity))
        for instance, pin in design.loads.get(net, []):
            if instance is None:
                if pin.split("[")[0] == outputs:
                    stops.append(("port", pin, parity, None))
                continue
            cell = design.cells[instance].cell
            if cell in boxes:
                if pin in boxes[cell]:
                    stops.append(("box", instance, parity, pin))
                continue
            base = netlist.base_cell(cell)
            if SCAN_FLOP.match(base):
                if pin == "SI":
                    stops.append(("flop", instance, parity, None))
                continue
            output = None
            if (BUFFER.match(base) or INVERTER.match(base)) and pin == "A":
                output = "Y"
            elif LOCKUP.match(base) and pin == "D":
                output = "Q"
            if output:
                inverted = parity ^ bool(INVERTER.match(base))
                work.append((design.pin_net[(instance, output)], inverted))
    return stops


def trace(design, start, boxes):
    chain = Chain(start)
    net = design.find(start)
    while True:
        stops = next_stops(design, net, boxes)
        if not stops:
            raise ChainError(f"chain from {start} ends at net {net} after {len(chain.flops)} flops without reaching an output")
        if len(stops) > 1:
            words = ", ".join(f"{kind} {where}" for kind, where, _, _ in stops[:4])
            raise ChainError(f"chain from {start} forks at net {net}: {words}")
        kind, where, parity, pin = stops[0]
        chain.inversions += parity
        if kind == "port":
            chain.end = where
            return chain
        if kind == "flop":
            if where in chain.flops:
                raise ChainError(f"chain from {start} loops at {where}")
            chain.flops.append(where)
            chain.inversions += 1
            net = design.pin_net[(where, "QN")]
            continue
        inner = boxes[design.cells[where].cell].get(pin)
        if inner is None:
            raise ChainError(f"chain from {start} enters {where}/{pin}, which starts no chain inside")
        chain.boxes.append((where, inner))
        out_net = design.pin_net.get((where, inner.end))
        if out_net is None:
            raise ChainError(f"{where}/{inner.end} is not connected")
        net = out_net


def chains_of(modules, top, directions, inputs):
    """Chains of one module, with each submodule's chains traced first."""
    boxes = {}
    used = {instance.cell for instance in modules[top].instances}
    for name in sorted(used & set(modules) - {top}):
        boxes[name] = {chain.start: chain for chain in chains_of(modules, name, directions, inputs)[0]}
    design = netlist.Design(modules, top, directions)
    starts = [bit for port in modules[top].ports if re.fullmatch(inputs, port) for bit in modules[top].bits_of(port)]
    if not starts:
        raise ChainError(f"{top} has no port named like {inputs}")
    chains = [trace(design, start, boxes) for start in starts]
    return chains, design


def flop_census(design, chains):
    on_chain = {flop for chain in chains for flop in chain.flops}
    flops = [instance.name for instance in design.module.instances
             if FLOP.match(netlist.base_cell(instance.cell))]
    return flops, [flop for flop in flops if flop not in on_chain]


def index_of(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def write_header(path, chains):
    count = len(chains)
    ordered = sorted(chains, key=lambda chain: index_of(chain.start))
    lines = [
        f"localparam int CHAINS = {count};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(chain.length) for chain in ordered) + "};",
        "localparam int CHAIN_INVERT [CHAINS] = '{" + ", ".join(str(chain.invert) for chain in ordered) + "};",
        "localparam int CHAIN_OUT [CHAINS] = '{" + ", ".join(str(index_of(chain.end)) for chain in ordered) + "};",
        f"localparam int LONGEST = {max(chain.length for chain in chains)};",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="trace scan chains in a netlist")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--chains", type=int, help="expected number of chains")
    parser.add_argument("--report", required=True)
    parser.add_argument("--header")
    parser.add_argument("--unchained", help="file of flops that are on no chain")
    parser.add_argument("--settings", help="the flow's chain count, then the patterns of flops kept off the chains")
    arguments = parser.parse_args()

    excluded = []
    try:
        if arguments.settings:
            with open(arguments.settings) as stream:
                lines = [line.strip() for line in stream if line.strip()]
            if not lines:
                raise ChainError(f"{arguments.settings} is empty")
            arguments.chains = int(lines[0])
            excluded = lines[1:]
        for path in arguments.netlist:
            if not os.path.isfile(path):
                raise ChainError(f"netlist {path} is missing")
        modules = netlist.read_modules(arguments.netlist)
        if arguments.top not in modules:
            raise ChainError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
        directions = netlist.read_lef_directions(netlist.kit_lefs())
        chains, design = chains_of(modules, arguments.top, directions, arguments.scan_in)
    except (ChainError, netlist.NetlistError, OSError, ValueError) as error:
        netlist.fail(f"scan chains of {arguments.top}: {error}")

    flops, unchained = flop_census(design, chains)
    rows = [f"{'chain':<14} {'out':<14} {'length':>7} {'invert':>6}  first / last flop"]
    for chain in sorted(chains, key=lambda chain: index_of(chain.start)):
        inside = "".join(f" via {name}" for name, _ in chain.boxes)
        ends = f"{chain.flops[0] if chain.flops else '-'} / {chain.flops[-1] if chain.flops else '-'}"
        rows.append(f"{chain.start:<14} {chain.end:<14} {chain.length:>7} {chain.invert:>6}  {ends}{inside}")
    rows.append(f"flops of {arguments.top} itself: {len(flops)}, on no chain: {len(unchained)}")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    if arguments.unchained:
        with open(arguments.unchained, "w") as stream:
            stream.write("".join(f"{flop}\n" for flop in unchained))
    if arguments.header:
        write_header(arguments.header, chains)

    empty = [chain.start for chain in chains if chain.length == 0]
    if empty:
        netlist.fail(f"chains with no flop: {', '.join(empty)}")
    if arguments.chains is not None and len(chains) != arguments.chains:
        netlist.fail(f"{arguments.top} has {len(chains)} chains, expected {arguments.chains}")
    ends = [chain.end for chain in chains]
    if len(set(ends)) != len(ends):
        netlist.fail("two chains end at one output")
    if arguments.settings:
        def listed(flop):
            return any(fnmatch.fnmatchcase(flop, pattern) for pattern in excluded)
        stray = [flop for flop in unchained if not listed(flop)]
        chained = [flop for chain in chains for flop in chain.flops if listed(flop)]
        if stray:
            netlist.fail(f"{len(stray)} flops on no chain and not listed, such as {', '.join(stray[:3])}")
        if chained:
            netlist.fail(f"{len(chained)} listed flops stand on a chain, such as {', '.join(chained[:3])}")
        print(f"ok   {len(chains)} chains; every flop is on a chain but {len(unchained)} listed ones")


if __name__ == "__main__":
    main()
