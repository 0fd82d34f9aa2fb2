#!/usr/bin/env python3
"""The functional patch of an ECO, from three gate netlists: the release's synthesis, the patched
RTL's synthesis and the release's routed netlist. Registers are paired by name, gates and nets by
function: every net is given a signature by simulating all three netlists on the same random values
of the registers, ports and macro outputs, so a changed register is one whose D function differs,
and a gate of the patched cone whose function the routed netlist already computes is not copied.
The result is proved afterwards by the equivalence checks, not here."""
import argparse
import json
import random
import re
import sys

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
LEAST_ONES = 32


# liberty: pin directions and output functions
def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "sequential": False}
            if re.search(r"\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell["sequential"] = True
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                head = pin_body.split("timing", 1)[0].split("internal_power", 1)[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", head)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = group_body(body, bus.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                width = bus_width(text, re.search(r"bus_type\s*:\s*\"?(\w+)", bus_body).group(1))
                for bit in range(width):
                    if direction.group(1) == "input":
                        cell["inputs"].append(f"{bus.group(1)}[{bit}]")
                    else:
                        cell["outputs"][f"{bus.group(1)}[{bit}]"] = None
            cells.setdefault(name, cell)
    return cells


def group_body(text, brace):
    depth = 0
    for position in range(brace, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:position]
    sys.exit(f"FAIL unbalanced group at {brace}")


def bus_width(text, bus_type):
    match = re.search(r"type\s*\(\s*\"?" + bus_type + r"\"?\s*\)\s*\{([^}]*)\}", text)
    return int(re.search(r"bit_width\s*:\s*(\d+)", match.group(1)).group(1))


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    if function.strip() in ("0", "1"):
        return lambda v: MASK if function.strip() == "1" else 0
    return eval("lambda v: (" + expression + ") & MASK", {"MASK": MASK})


# netlist: ports, instances and their connections, one net a pin bit
def read_netlist(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\w+)", text)
    body = text[module.end():text.rindex("endmodule")]
    ports = {"input": [], "output": []}
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports[kind] += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports[kind].append(name)
    statements = re.split(r";", body)
    instances = {}
    token = r"(\\\S+|[\w$]+)"
    for statement in statements:
        statement = statement.strip()
        match = re.match(token + r"\s+" + token + r"\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "module", "assign"):
            continue
        master, name, pins = match.groups()
        if master not in cells:
            continue
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", pins, re.S):
            if value.startswith("{"):
                bits = [bit.strip() for bit in value[1:-1].split(",")]
                for position, net in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - position}]"] = clean(net)
            elif value:
                connections[pin] = clean(value)
        instances[clean(name)] = {"master": master, "pins": connections}
    if re.search(r"\bassign\b", body):
        sys.exit(f"FAIL {path}: assign statements are not read")
    return {"ports": ports, "instances": instances}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


# simulation: every net's signature over the same random leaf values
class Simulation:
    def __init__(self, netlist, cells, leaf_values):
        self.netlist = netlist
        self.cells = cells
        self.value = {"1'b0": 0, "1'b1": MASK}
        self.driver = {}
        self.loads = {}
        self.leaf_key = {}
        for name in netlist["ports"]["input"]:
            self.leaf_key[name] = "port:" + name
        for name, instance in netlist["instances"].items():
            cell = cells[instance["master"]]
            for pin, net in instance["pins"].items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                    if cell["sequential"] or cell["outputs"][pin] is None:
                        self.leaf_key[net] = f"leaf:{name}:{pin}"
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for net, key in self.leaf_key.items():
            self.value[net] = leaf_values(key)
        self.functions = {}

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current not in self.driver:
                self.value[current] = 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            instance = self.netlist["instances"][name]
            missing = [input_net for input_pin, input_net in instance["pins"].items()
                       if input_pin in self.cells[instance["master"]]["inputs"] and input_net not in self.value]
            if missing:
                stack.extend(missing)
                continue
            key = (instance["master"], pin)
            if key not in self.functions:
                self.functions[key] = compile_function(self.cells[instance["master"]]["outputs"][pin])
            values = {input_pin: self.value.get(input_net, 0) for input_pin, input_net in instance["pins"].items()
                      if input_pin in self.cells[instance["master"]]["inputs"]}
            self.value[current] = self.functions[key](values)
            stack.pop()
        return self.value[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="the release's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--routed", required=True, help="the release's routed netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-twin", action="append", default=[], help="FLOP=SCANFLOP")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--inserted-port", action="append", default=[], help="an output that only the layout drives")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    release = read_netlist(args.release, cells)
    patched = read_netlist(args.patched, cells)
    routed = read_netlist(args.routed, cells)
    twins = dict(twin.split("=") for twin in args.scan_twin)

    generator = random.Random(args.seed)
    drawn = {}

    def leaf_values(key):
        if key not in drawn:
            drawn[key] = generator.getrandbits(PATTERNS)
        return drawn[key]

    # leaves are named by instance and pin, so scan twins and macros pair up across the netlists; scan
    # flops of the routed netlist hold scan_en low
    drawn["port:scan_en"] = 0
    simulations = {name: Simulation(netlist, cells, leaf_values)
                   for name, netlist in (("release", release), ("patched", patched), ("routed", routed))}

    def sequential(netlist):
        found = {}
        for name, instance in netlist["instances"].items():
            cell = cells[instance["master"]]
            if cell["sequential"] or any(function is None for function in cell["outputs"].values()):
                found[name] = instance
        return found

    def data_pins(instance):
        cell = cells[instance["master"]]
        return {pin: net for pin, net in instance["pins"].items()
                if pin in cell["inputs"] and pin not in ("CLK", "SE", "SI")}

    # changed endpoints: every data pin of a register, clock gate or macro, and every output port
    def endpoints(netlist):
        found = {}
        for name, instance in sequential(netlist).items():
            for pin, net in data_pins(instance).items():
                found[f"{name}/{pin}"] = net
        for port in netlist["ports"]["output"]:
            if re.sub(r"\[\d+\]$", "", port) not in args.inserted_port:
                found["port:" + port] = port
        return found

    release_ends = endpoints(release)
    patched_ends = endpoints(patched)
    routed_ends = endpoints(routed)
    report = {"changed": [], "new": [], "removed": [], "routed_differs": []}
    for end, net in sorted(patched_ends.items()):
        if end not in release_ends:
            report["new"].append(end)
        elif simulations["patched"].net(net) != simulations["release"].net(release_ends[end]):
            report["changed"].append(end)
    report["removed"] = sorted(set(release_ends) - set(patched_ends))
    for end, net in sorted(release_ends.items()):
        if end in routed_ends and simulations["release"].net(net) != simulations["routed"].net(routed_ends[end]):
            report["routed_differs"].append(end)
    if report["removed"] or report["routed_differs"]:
        json.dump(report, open(args.report, "w"), indent=1)
        sys.exit(f"FAIL endpoints removed or the routed netlist differs from its synthesis: {args.report}")

    # signatures of the routed netlist's logic nets, the candidates for reuse
    routed_simulation = simulations["routed"]
    for instance in routed["instances"].values():
        for pin, net in instance["pins"].items():
            if pin in cells[instance["master"]]["outputs"]:
                routed_simulation.net(net)
    by_signature = {}
    for net, value in routed_simulation.value.items():
        if net in routed_simulation.driver or net in routed["ports"]["input"]:
            by_signature.setdefault(value, []).append(net)

    def usable(value):
        ones = bin(value).count("1")
        return LEAST_ONES <= ones <= PATTERNS - LEAST_ONES

    # the patch: walk each changed cone of the patched netlist back to nets that the routed one has
    patched_simulation = simulations["patched"]
    new_registers = {end.split("/")[0] for end in report["new"] if "/" in end}
    mapped = {}
    added = {}
    reused = {}
    counter = [0]

    def routed_net(net):
        if net in mapped:
            return mapped[net]
        if net in ("1'b0", "1'b1"):
            mapped[net] = net
            return net
        key = patched_simulation.leaf_key.get(net)
        if key:
            if key.startswith("port:"):
                mapped[net] = key[5:]
                return mapped[net]
            _, instance, pin = key.split(":")
            if instance in new_registers:
                mapped[net] = f"eco_net_{instance_net_name(instance, pin)}"
                return mapped[net]
            routed_instance = routed["instances"].get(instance)
            if routed_instance is None or pin not in routed_instance["pins"]:
                sys.exit(f"FAIL leaf {key} of the patched cone is not in the routed netlist")
            mapped[net] = routed_instance["pins"][pin]
            return mapped[net]
        value = patched_simulation.net(net)
        if usable(value) and value in by_signature:
            mapped[net] = sorted(by_signature[value])[0]
            reused[net] = by_signature[value]
            return mapped[net]
        name, pin = patched_simulation.driver[net]
        instance = patched["instances"][name]
        counter[0] += 1
        new_name = f"eco_cell_{counter[0]}"
        new_net = f"eco_net_{counter[0]}"
        mapped[net] = new_net
        connections = {}
        for input_pin, input_net in instance["pins"].items():
            if input_pin in cells[instance["master"]]["inputs"]:
                connections[input_pin] = routed_net(input_net)
        outputs = [output for output in cells[instance["master"]]["outputs"] if output in instance["pins"]]
        if outputs != [pin]:
            sys.exit(f"FAIL {name} drives more than one output pin")
        connections[pin] = new_net
        # copied gates take the LVT flavour, as the layout's repairs gave the cones that they replace
        added[new_name] = {"master": re.sub(r"_ASAP7_75t_R$", "_ASAP7_75t_L", instance["master"]),
                           "pins": connections, "from": name}
        return new_net

    def instance_net_name(instance, pin):
        return re.sub(r"[^\w]", "_", instance) + "_" + pin

    # gates that a net of the patched netlist would add, without adding them
    def cost(net, seen):
        if net in seen or net in mapped or net in ("1'b0", "1'b1") or net in patched_simulation.leaf_key:
            return 0
        seen.add(net)
        value = patched_simulation.net(net)
        if usable(value) and value in by_signature:
            return 0
        name, _ = patched_simulation.driver[net]
        instance = patched["instances"][name]
        return 1 + sum(cost(input_net, seen) for input_pin, input_net in instance["pins"].items()
                       if input_pin in cells[instance["master"]]["inputs"])

    # A changed register keeps its old cone where one net of the patched netlist completes it: the new
    # function is then the old one ORed or ANDed with that net, and only the net's cone is added.
    for net in list(patched_simulation.driver):
        patched_simulation.net(net)
    joins = {"or": ("OR2x2_ASAP7_75t_L", lambda old, value: old | value),
             "and": ("AND2x2_ASAP7_75t_L", lambda old, value: old & value),
             "and_not": ("AND2x2_ASAP7_75t_L", lambda old, value: old & ~value & MASK)}
    reconnect = []
    report["joined"] = {}
    for end in report["changed"]:
        if not "/" in end:
            sys.exit(f"FAIL output port {end} changed; the patch handles register and macro inputs only")
        instance, pin = end.split("/")
        target = patched_simulation.net(patched_ends[end])
        old_net = routed["instances"][instance]["pins"][pin]
        old = routed_simulation.net(old_net)
        best = None
        for net, value in patched_simulation.value.items():
            if net not in patched_simulation.driver:
                continue
            for kind, (master, join) in joins.items():
                if join(old, value) == target:
                    price = cost(net, set())
                    if best is None or price < best[0]:
                        best = (price, kind, net)
        whole = cost(patched_ends[end], set())
        if best is not None and best[0] + 2 < whole:
            price, kind, net = best
            counter[0] += 1
            new_name = f"eco_cell_{counter[0]}"
            new_net = f"eco_net_{counter[0]}"
            joined = routed_net(net)
            if kind == "and_not":
                counter[0] += 1
                inverted = f"eco_net_{counter[0]}"
                added[f"eco_cell_{counter[0]}"] = {"master": "INVx1_ASAP7_75t_L", "pins": {"A": joined, "Y": inverted},
                                                   "from": f"{kind} of {end}"}
                joined = inverted
            added[new_name] = {"master": joins[kind][0], "pins": {"A": old_net, "B": joined, "Y": new_net},
                               "from": f"{kind} of {end}"}
            reconnect.append((instance, pin, new_net))
            report["joined"][end] = f"{kind} with {price} gates, against {whole} for the whole cone"
        else:
            reconnect.append((instance, pin, routed_net(patched_ends[end])))
    registers = {}
    for name in sorted(new_registers):
        instance = patched["instances"][name]
        master = instance["master"]
        if master not in twins:
            sys.exit(f"FAIL new register {name} is a {master}, which has no scan twin")
        pins = {}
        for pin, net in data_pins(instance).items():
            pins[pin] = routed_net(net)
        for pin in cells[master]["outputs"]:
            if pin in instance["pins"]:
                pins[pin] = routed_net(instance["pins"][pin])
        registers[name] = {"master": twins[master], "pins": pins, "clock_key": clock_key(patched, patched_simulation, instance)}

    # the gates that the change leaves without loads
    routed_loads = routed_simulation.loads
    removed_loads = {(instance, pin) for instance, pin, _ in reconnect}
    dead = set()
    candidates = [routed["instances"][instance]["pins"][pin] for instance, pin, _ in reconnect]
    candidates = [net for net in candidates if not any(net in cell["pins"].values() for cell in added.values())]
    used_nets = {net for cell in added.values() for net in cell["pins"].values()}
    used_nets |= {net for register in registers.values() for net in register["pins"].values()}
    while candidates:
        net = candidates.pop()
        if net in used_nets or net not in routed_simulation.driver:
            continue
        loads = [load for load in routed_loads.get(net, []) if load not in removed_loads and load[0] not in dead]
        if loads or net in routed["ports"]["output"]:
            continue
        name, _ = routed_simulation.driver[net]
        instance = routed["instances"][name]
        cell = cells[instance["master"]]
        if cell["sequential"] or any(function is None for function in cell["outputs"].values()):
            continue
        if any(instance["pins"].get(output) in used_nets for output in cell["outputs"]):
            continue
        other_loads = [load for output in cell["outputs"] if output in instance["pins"]
                       for load in routed_loads.get(instance["pins"][output], []) if load[0] not in dead and load not in removed_loads]
        if other_loads:
            continue
        dead.add(name)
        for pin, input_net in instance["pins"].items():
            if pin in cell["inputs"]:
                candidates.append(input_net)

    # clocks of the new registers: the routed registers that share their clock in the release's synthesis
    for name, register in registers.items():
        matches = []
        for other, instance in release["instances"].items():
            if other in routed["instances"] and cells[instance["master"]]["sequential"] and "CLK" in instance["pins"]:
                if clock_key(release, simulations["release"], instance) == register["clock_key"]:
                    matches.append(other)
        if not matches:
            sys.exit(f"FAIL no routed register shares the clock of {name}")
        prefix = name.split(".")[0]
        near = [other for other in matches if other.startswith(prefix + ".")]
        register["clock_peers"] = sorted(near or matches)[:400]

    # nets whose pins the patch changes: its own, those it reads, and those of the removed gates; each
    # new register also joins a clock net and splits a scan net
    touched = {net for cell in list(added.values()) + list(registers.values()) for net in cell["pins"].values()}
    touched |= {routed["instances"][instance]["pins"][pin] for instance, pin, _ in reconnect}
    touched |= {net for name in dead for net in routed["instances"][name]["pins"].values()}
    touched -= {"1'b0", "1'b1"}

    write_tcl(args.tcl, added, reconnect, registers, dead)
    report.update({
        "cells_added": len(added), "registers_added": len(registers), "cells_removed": len(dead),
        "nets_reused": len(reused), "nets_touched": len(touched) + 2 * len(registers), "reconnected": [f"{instance}/{pin}" for instance, pin, _ in reconnect],
        "added_masters": count_masters(added), "removed": sorted(dead),
    })
    json.dump(report, open(args.report, "w"), indent=1)
    print(f"changed endpoints {len(report['changed'])}, new {len(report['new'])}; patch: {len(added)} gates and "
          f"{len(registers)} registers added, {len(dead)} gates removed, {len(reused)} nets reused")


def clock_key(netlist, simulation, instance):
    net = instance["pins"]["CLK"]
    steps = []
    for _ in range(12):
        if net in netlist["ports"]["input"]:
            return "port:" + net + ":" + "/".join(steps)
        if net not in simulation.driver:
            return "none"
        name, pin = simulation.driver[net]
        driver = netlist["instances"][name]
        if simulation.cells[driver["master"]]["sequential"] or not driver["master"].startswith(("BUF", "INV", "CKINV", "HB")):
            return name + ":" + pin
        inputs = [p for p in driver["pins"] if p in simulation.cells[driver["master"]]["inputs"]]
        net = driver["pins"][inputs[0]]
        steps.append(driver["master"][:3])
    return "deep"


def count_masters(cells):
    counts = {}
    for cell in cells.values():
        counts[cell["master"]] = counts.get(cell["master"], 0) + 1
    return dict(sorted(counts.items()))


def write_tcl(path, added, reconnect, registers, dead):
    lines = ["# generated by flow/suhail_tr_eco/patch_netlist.py from the two syntheses and the release's routed netlist"]
    lines.append("set eco_gates {")
    for name, cell in added.items():
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(cell["pins"].items()))
        lines.append(f"  {{{name}}} {cell['master']} {{{pins}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name, register in registers.items():
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(register["pins"].items()))
        peers = " ".join(f"{{{peer}}}" for peer in register["clock_peers"])
        lines.append(f"  {{{name}}} {register['master']} {{{pins}}} {{{peers}}}")
    lines.append("}")
    lines.append("set eco_reconnect {")
    for instance, pin, net in reconnect:
        lines.append(f"  {{{instance}}} {pin} {{{net}}}")
    lines.append("}")
    lines.append("set eco_dead {")
    for name in sorted(dead):
        lines.append(f"  {{{name}}}")
    lines.append("}")
    open(path, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
