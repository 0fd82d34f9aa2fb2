#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from grades import read_grades  # noqa: E402

MODES = ("func_a", "func_b", "shift")
CORNERS = ("ss", "tt", "ff")
CORNER_NAMES = {"ss": "slow", "tt": "typical", "ff": "fast"}
LANES = 8
# flat timing of the flow reports figures to 0.1 ps
TOLERANCE_PS = 0.2
# A timing model in a context of its port constraints may give at most this much more slack than the
# flat block, whose shortest output paths its clock-to-output arcs overstate by some 11 ps, and at most
# this share of the port clock's period less.
MODEL_OPTIMISM_PS = 15.0
MODEL_PESSIMISM = 0.10
PORT_CLOCKS = {"func_a": "clk_a", "func_b": "clk_b", "shift": "scan_clk"}
PORT_FIGURES = (("input_setup_ps", "input setup"), ("input_hold_ps", "input hold"), ("output_setup_ps", "output setup"),
                ("output_hold_ps", "output hold"))
# The kit's cells reach past their own outlines (rails, gate cuts, via enclosures), so a layout whose
# rows meet its edge does too, by some 0.02 um. Beyond this the GDS and LEF disagree on the outline.
OVERHANG_UM = 0.05


def sdc_views():
    """(name, mode, grade) of every hand-off SDC: each mode at the base grade, the first of
    constraints/grades.tcl, and func_a again at each other grade, named by it."""
    base, *others = read_grades()[0]
    rows = []
    for mode in MODES:
        rows.append((mode, mode, base))
        if mode == "func_a":
            rows += [(f"func_a_{grade}", mode, grade) for grade in others]
    return rows


def views():
    """(file, view, run) of every hand-off file, in the manifest's order."""
    periods = read_grades()[0]
    rows = [
        ("suhail_tr.gds", "GDS of the block, with the eight lanes merged in", "suhail_tr"),
        ("tr_lane.gds", "GDS of the lane, as merged into the block", "tr_lane"),
        ("suhail_tr.lef", "abstract of the block", "handoff"),
        ("tr_lane.lef", "abstract of the lane", "tr_lane"),
    ]
    for mode in MODES:
        for corner in CORNERS:
            rows.append((f"suhail_tr_{mode}_{corner}.lib", f"timing model of the block in {mode}, {CORNER_NAMES[corner]} corner",
                         "handoff"))
    for corner in CORNERS:
        rows.append((f"tr_lane_{corner}.lib", f"timing model of the lane, {CORNER_NAMES[corner]} corner", "tr_lane"))
    rows += [
        ("suhail_tr.v", "routed netlist of the block, both levels", "suhail_tr"),
        ("tr_lane.v", "routed netlist of the lane", "tr_lane"),
    ]
    for corner in CORNERS:
        rows.append((f"suhail_tr_{corner}.spef", f"parasitics of the top level, {CORNER_NAMES[corner]} corner", "suhail_tr"))
    for corner in CORNERS:
        rows.append((f"tr_lane_{corner}.spef", f"parasitics of each lane, {CORNER_NAMES[corner]} corner", "tr_lane"))
    for name, mode, grade in sdc_views():
        clock = f", clk_a at {periods[grade]:g} ps ({grade})" if mode == "func_a" else ""
        rows.append((f"suhail_tr_{name}.sdc", f"constraints of mode {mode}{clock}", "handoff"))
    rows.append(("suhail_tr.pins", "pin order along the south edge, west to east", "suhail_tr"))
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_state(reports, top_run):
    """Per level and grade, whether its sign-off passed on exactly the files that are here now."""
    states = {}
    for level in ("tr_lane", top_run):
        for grade in read_grades()[0]:
            run = f"{level}-{grade}"
            path = Path(reports) / run / "report.json"
            if not path.is_file():
                states[run] = (False, f"{run} has no sign-off report in {reports}")
                continue
            report = json.loads(path.read_text())
            changed = [name for name, digest in report.get("inputs", {}).items()
                       if not Path(name).is_file() or sha256(name) != digest]
            if report.get("verdict") != "PASS":
                states[run] = (False, f"{run}'s sign-off says {report.get('verdict')}")
            elif changed:
                states[run] = (False, f"{run}'s sign-off ran on other files ({' '.join(changed[:3])}"
                                      + (" and more)" if len(changed) > 3 else ")"))
            else:
                states[run] = (True, f"{run} PASS on these layouts ({len(report['inputs'])} files hashed by the run, none changed)")
    return states


def manifest(arguments):
    handoff = Path(arguments.handoff)
    runs = dict(run.split("=", 1) for run in arguments.run)
    commit_names = {"tr_lane": f"tr_lane layout {runs['tr_lane']}", "suhail_tr": f"suhail_tr layout {runs['suhail_tr']}",
                    "handoff": f"suhail_tr hand-off {runs['handoff']}"}
    states = signoff_state(arguments.signoff, arguments.top_run)
    print("suhail_tr hand-off views")
    print()
    print("Each file comes from a run of the flow, named by the last commit of the sources that it was built from.")
    print("Sign-off in " + arguments.signoff + ": " + "; ".join(text for _, text in states.values()) + ".")
    print("The kit's extraction rules hold one corner, so the three SPEF files of a level carry the same parasitics.")
    print("suhail_tr.v holds the lane's module too. Timing across both levels reads it without tr_lane's Liberty,")
    print("since some timers link a Liberty cell in place of a module of the same name.")
    print()
    rows = views()
    width = max(len(name) for name, _, _ in rows)
    view_width = max(len(view) for _, view, _ in rows)
    run_width = max(len(text) for text in commit_names.values())
    print(f"{'file':<{width}}  {'view':<{view_width}}  {'run':<{run_width}}  sha256")
    for name, view, run in rows:
        path = handoff / name
        if not path.is_file():
            sys.exit(f"handoff.py: {path} is missing")
        print(f"{name:<{width}}  {view:<{view_width}}  {commit_names[run]:<{run_width}}  {sha256(path)}")


class Check:
    def __init__(self):
        self.failed = False

    def say(self, good, text):
        print(f"{'ok' if good else 'FAIL':<4} {text}")
        if not good:
            self.failed = True


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        figures[key] = value
    return figures


def signoff_unconstrained(reports, top_run, mode, grade):
    report = json.loads((Path(reports) / f"{top_run}-{grade}" / "report.json").read_text())
    for item in report["checks"]["constrained"]["items"]:
        if item["name"] == f"endpoints/{mode}":
            return int(item["text"].split()[0])
    raise KeyError(f"no endpoints/{mode} item in the sign-off report")


def compare(check_ps, flow_all, flow_ports):
    """The flow's worst path lies between registers where it is better than its worst at a port; then the
    two readings must agree, and otherwise the check's paths between registers may only be better."""
    if flow_all < flow_ports - 0.05:
        return abs(check_ps - flow_all) <= TOLERANCE_PS, f"{flow_all:+.1f} ps"
    return check_ps >= flow_all - TOLERANCE_PS, f"{flow_all:+.1f} ps at a port"


KINDS = {"clocks": "clocks", "generated_clocks": "generated clocks", "case_analysis": "case analyses",
         "port_delays": "port delays", "exceptions": "exceptions", "derates": "derates",
         "other": "loads, drivers and clock settings"}


def check_constraints(check, view, expected_path, found_path, figures):
    name, mode, grade = view
    source = f"constraints/suhail_tr/{mode}.sdc at {grade}"
    if not expected_path.is_file() or not found_path.is_file():
        check.say(False, f"suhail_tr_{name}.sdc: {found_path if expected_path.is_file() else expected_path} is missing")
        return
    expected = set(expected_path.read_text().splitlines())
    found = set(found_path.read_text().splitlines())
    counts = dict(re.findall(r"(\w+) (\d+)", figures.get("constraints", "")))
    described = ", ".join(f"{counts.get(kind, 0)} {label}" for kind, label in KINDS.items())
    if expected == found:
        check.say(True, f"suhail_tr_{name}.sdc: {described}, exactly as the flow read {source}; constraint commands alone")
    else:
        lost = sorted(expected - found)
        added = sorted(found - expected)
        check.say(False, f"suhail_tr_{name}.sdc: {len(lost)} constraints lost and {len(added)} added against "
                         f"{source}, {(lost or added)[0]} first")


def check_session(check, arguments, view, corner, figures):
    name, mode, grade = view
    setup, hold = float(figures["setup_all"]), float(figures["hold_all"])
    inside = (float(figures["setup_inside"]), float(figures["hold_inside"]))
    unconstrained = int(figures["unconstrained"].split()[0])
    delay_only = int(figures["path_delay_only"].split()[0])
    false_only = int(figures["false_path_only"].split()[0])
    good = True
    text = (f"suhail_tr_{name}.sdc at {corner.upper()}: setup {setup:+.2f} ps, hold {hold:+.2f} ps, "
            f"{unconstrained} unconstrained endpoints")
    try:
        expected = signoff_unconstrained(arguments.signoff, arguments.top_run, mode, grade)
        good &= unconstrained == expected
        text += f" (sign-off at {grade} {expected}"
    except (OSError, KeyError, ValueError) as error:
        good = False
        text += f" (no sign-off count at {grade}: {error}"
    text += f", {delay_only} more timed by a path delay alone" if delay_only else ""
    text += f", {false_only} more reached only from ports that a false path takes off timing)" if false_only else ")"
    flats = dict(entry.split("=", 1) for entry in arguments.flat)
    flat = Path(flats.get(grade, ".")) / f"{mode}_{corner.upper()}" / "slack.txt"
    if corner == "tt":
        text += "; the flat check has no TT run"
    elif grade not in flats:
        good = False
        text += f"; no flat runs at {grade} were named"
    elif not flat.is_file():
        good = False
        text += f"; {flat} is missing"
    else:
        words = flat.read_text().split()
        flow = dict(zip(words[2::2], map(float, words[3::2])))
        setup_good, setup_flow = compare(inside[0], flow["setup_wns_ps"], flow["port_setup_ps"])
        hold_good, hold_flow = compare(inside[1], flow["hold_wns_ps"], flow["port_hold_ps"])
        good &= setup_good and hold_good
        text += f"; between registers {inside[0]:+.2f} / {inside[1]:+.2f} ps, flat check {setup_flow} / {hold_flow}"
    check.say(good, text)


def check_timing(check, arguments):
    out = Path(arguments.out)
    unannotated = {corner: [] for corner in CORNERS}
    sdcs = sdc_views()
    for view in sdcs:
        for corner in CORNERS:
            session = f"{view[0]}_{corner.upper()}"
            try:
                figures = read_figures(out / f"{session}.txt")
                if corner == "ss":
                    check_constraints(check, view, Path(arguments.keys) / f"suhail_tr_{view[0]}.keys", out / f"{session}.keys",
                                      figures)
                check_session(check, arguments, view, corner, figures)
                unannotated[corner].append(int(figures["unannotated"]))
            except (OSError, KeyError, ValueError, IndexError):
                check.say(False, f"suhail_tr_{view[0]}.sdc at {corner.upper()}: no figures from the timing session ({session}.log)")
                unannotated[corner].append(None)
    for corner, counts in unannotated.items():
        good = counts == [0] * len(sdcs)
        check.say(good, f"suhail_tr_{corner}.spef with tr_lane_{corner}.spef on each of the {LANES} lanes: "
                        + ("every loaded net has parasitics" if good else f"loaded nets without parasitics {counts}")
                        + f" in the {' '.join(name for name, _, _ in sdcs)} sessions")


def read_pairs(path, leading):
    """The figures of a one-line run file: its leading words, then names and values in turn."""
    words = path.read_text().split()
    return dict(zip(words[leading::2], words[leading + 1::2]))


def check_models(check, arguments):
    """Each mode's timing model in a context of the mode's port constraints, against the flat check's
    port slack, both counted from the flat run's reference register."""
    out = Path(arguments.out)
    flats = dict(entry.split("=", 1) for entry in arguments.flat)
    base = next(iter(read_grades()[0]))
    runs = [("func_a", grade) for grade in read_grades()[0]] + [(mode, base) for mode in ("func_b", "shift")]
    for mode, grade in runs:
        for corner in ("SS", "FF"):
            name = f"suhail_tr_{mode}_{corner.lower()}.lib"
            session = out / f"liberty_{mode}_{grade}_{corner}.txt"
            flat = Path(flats.get(grade, ".")) / f"{mode}_{corner}" / "ports.txt"
            try:
                model = read_pairs(session, 3)
                reference = read_pairs(flat, 2)
                period = float(model["period_ps"])
            except (OSError, KeyError, ValueError) as error:
                check.say(False, f"{name} in {mode} at {grade} {corner}: no figures to compare ({session.name}, {flat}: {error})")
                continue
            good = True
            parts = []
            try:
                for key, label in PORT_FIGURES:
                    found, expected = float(model[key]), float(reference[key])
                    difference = found - expected
                    good &= -MODEL_PESSIMISM * period <= difference <= MODEL_OPTIMISM_PS
                    parts.append(f"{label} {found:+.1f} ps (flat {expected:+.1f}, {difference:+.1f})")
                timed = [(int(model[key]), int(reference[key])) for key in ("timed_inputs", "timed_outputs")]
            except (KeyError, ValueError):
                good = False
                parts.append("a figure is missing or not a number, the model's ports may be untimed "
                             f"({model.get('timed_inputs', '?')} inputs and {model.get('timed_outputs', '?')} outputs timed)")
                timed = []
            for (found, expected), side in zip(timed, ("inputs", "outputs")):
                good &= found == expected
                parts.append(f"{found} {side} timed (flat {expected})")
            check.say(good, f"{model.get('library', name)} in {mode} at {grade} {corner} on {PORT_CLOCKS[mode]} against the "
                            f"flat check: {', '.join(parts)}")


def module_text(path, name):
    text = Path(path).read_text()
    match = re.search(rf"^module {name} \(.*?^endmodule\n", text, re.M | re.S)
    return match.group(0) if match else None


def check_netlists(check, handoff):
    lane = module_text(handoff / "tr_lane.v", "tr_lane")
    inside = module_text(handoff / "suhail_tr.v", "tr_lane")
    top = module_text(handoff / "suhail_tr.v", "suhail_tr")
    lanes = len(re.findall(r"^ tr_lane u_lane\d ", top or "", re.M))
    check.say(bool(lane and top and lane == inside and lanes == LANES),
              f"suhail_tr.v: modules suhail_tr and tr_lane, {lanes} lane instances; its tr_lane is tr_lane.v exactly")


def shape_counts(cell):
    """Shapes on each layer under a cell, counted through its hierarchy, and each layer's extent."""
    layout = cell.layout()
    layers = {index: f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}" for index in layout.layer_indexes()}
    counted = {}

    def count(index):
        if index not in counted:
            current = layout.cell(index)
            total = Counter({layers[layer]: current.shapes(layer).size() for layer in layers if current.shapes(layer).size()})
            children = Counter()
            for instance in current.each_inst():
                children[instance.cell_index] += instance.size()
            for child, copies in children.items():
                for layer, shapes in count(child).items():
                    total[layer] += copies * shapes
            counted[index] = total
        return counted[index]

    extents = {layers[layer]: str(cell.dbbox_per_layer(layer)) for layer in layers if not cell.dbbox_per_layer(layer).empty()}
    return dict(count(cell.cell_index())), extents


def check_gds(check, handoff, out):
    import klayout.db as db

    sizes = {}
    sizes_path = out / "lef_sizes.txt"
    if sizes_path.is_file():
        for line in sizes_path.read_text().splitlines():
            design, width, height = line.split()
            sizes[design] = (float(width), float(height))
    layouts = {}
    for design in ("suhail_tr", "tr_lane"):
        layout = db.Layout()
        try:
            layout.read(str(handoff / f"{design}.gds"))
        except RuntimeError as error:
            check.say(False, f"{design}.gds can't be read: {error}")
            continue
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [design]:
            check.say(False, f"{design}.gds: top cells {' '.join(tops)}, expected {design} alone")
            continue
        top = layout.top_cell()
        box = top.dbbox()
        if design not in sizes:
            check.say(False, f"{design}.gds: no outline from {design}.lef to hold it against")
            continue
        width, height = sizes[design]
        overhang = max(0.0, -box.left, -box.bottom, box.right - width, box.top - height)
        good = overhang <= OVERHANG_UM
        text = (f"{design}.gds: top cell {design}, shapes over {box.width():.3f} x {box.height():.3f} um against the "
                f"abstract's {width:.3f} x {height:.3f} um")
        if overhang > 0.0005:
            text += f" (reaching {overhang:.3f} um past its edge)"
        text += f", {len(layout.layer_indexes())} layers, {layout.cells()} cells"
        if design == "suhail_tr":
            placed = sum(1 for instance in top.each_inst() if instance.cell.name == "tr_lane")
            empty = sorted(layout.cell(index).name for index in top.each_child_cell()
                           if layout.cell(index).is_empty() and layout.cell(index).name != "fakeregfile_128x64")
            good &= placed == LANES and not empty
            text += f", {placed} tr_lane placed"
            if empty:
                text += f", cells without shapes {' '.join(empty[:3])}"
            sram = layout.cell("fakeregfile_128x64")
            if sram is not None and sram.is_empty():
                text += ", the SRAM an empty cell since the kit has no layout of it"
        check.say(good, text)
        layouts[design] = layout
    if len(layouts) == 2:
        merged = layouts["suhail_tr"].cell("tr_lane")
        lane = shape_counts(layouts["tr_lane"].top_cell())
        same = merged is not None and shape_counts(merged) == lane
        check.say(same, f"tr_lane.gds: {sum(lane[0].values())} shapes on {len(lane[0])} layers, "
                        + ("the same on every layer" if same else "not the same") + " as the tr_lane cell in suhail_tr.gds")


def check_manifest(check, handoff, reports, top_run):
    path = handoff / "MANIFEST.txt"
    if not path.is_file():
        check.say(False, "MANIFEST.txt is missing")
        return
    listed = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words and re.fullmatch(r"[0-9a-f]{64}", words[-1]):
            listed[words[0]] = words[-1]
    present = {file.name for file in handoff.iterdir() if file.name != "MANIFEST.txt"}
    wrong = sorted(name for name in present | set(listed) if name not in listed or name not in present
                   or sha256(handoff / name) != listed[name])
    states = signoff_state(reports, top_run)
    signed = all(good for good, _ in states.values())
    commits = sorted(set(re.findall(r"(?:layout|hand-off) ([0-9a-f]{7,}\S*)", path.read_text())))
    check.say(not wrong and signed,
              f"MANIFEST.txt: {len(listed)} files with their SHA-256"
              + (f", {len(wrong)} differ ({wrong[0]} first)" if wrong else ", all match")
              + f"; runs {' '.join(commits)}; " + "; ".join(text for _, text in states.values()))


def check(arguments):
    handoff = Path(arguments.handoff)
    out = Path(arguments.out)
    result = Check()
    try:
        check_gds(result, handoff, out)
    except ImportError as error:
        result.say(False, f"GDS not read: {error}")
    views_path = out / "views.txt"
    view_lines = views_path.read_text().splitlines() if views_path.is_file() else []
    if not view_lines:
        result.say(False, "the view session wrote nothing (views.log)")
    for line in view_lines:
        result.say(line.startswith("ok "), line[5:])
    for name in ("tr_lane.v", "suhail_tr.v"):
        if not (handoff / name).is_file():
            result.say(False, f"{name} is missing")
            return 1
    check_netlists(result, handoff)
    check_timing(result, arguments)
    check_models(result, arguments)
    check_manifest(result, handoff, arguments.signoff, arguments.top_run)
    return 1 if result.failed else 0


def main():
    parser = argparse.ArgumentParser(description="hand-off manifest and check")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("manifest")
    write.add_argument("--handoff", required=True)
    write.add_argument("--signoff", required=True)
    write.add_argument("--top-run", default="suhail_tr", help="the name of the top's sign-off run, before its grade")
    write.add_argument("--run", action="append", required=True, help="NAME=COMMIT")
    read = commands.add_parser("check")
    read.add_argument("--handoff", required=True)
    read.add_argument("--out", required=True)
    read.add_argument("--keys", required=True, help="the constraint keys that the hand-off wrote")
    read.add_argument("--flat", action="append", required=True, metavar="GRADE=FOLDER",
                      help="the flat timing runs of the checks at a grade")
    read.add_argument("--signoff", required=True)
    read.add_argument("--top-run", default="suhail_tr", help="the name of the top's sign-off run, before its grade")
    arguments = parser.parse_args()
    if arguments.command == "manifest":
        manifest(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
