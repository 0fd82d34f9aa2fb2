"""Compare the flow's DRC markers of the ECO's GDS with the release's, in boxes that sign-off's
windows did not reach.

Each box is cut from both GDS files with a margin of 1 um, flattened, and run through the
platform's KLayout deck as installed ($PLATFORM_DIR/drc/asap7.lydrc, read in place). Markers that
reach into the margin come from the cut itself and are set aside. Inside the box, every rule must
have no more markers in the ECO than in the release, whose layout sign-off passed: a rule with
more fails the box. --not-judged names a sign-off run's drc/violations.txt: the rules whose markers
it lists are those that sign-off counts apart because the kit's stock blocks break them too, and a
gain in one of them is printed but fails nothing.

  $PYTHON_EXE scripts/eco_drc_diff.py [--not-judged VIOLATIONS] ECO.gds RELEASE.gds OUT X1,Y1,X2,Y2 [...]

Boxes are in um. Exit 0 only when every box ran on both files and no rule gained a marker; a
deck that did not run, or wrote no report, fails.
"""

import collections
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

MARGIN = 1.0


def cut(source, target, box):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    outer = box.enlarged(MARGIN, MARGIN)
    index = layout.clip(top.cell_index(), outer.to_itype(layout.dbu))
    cell = layout.cell(index)
    cell.name = "window"
    cell.flatten(True)
    options = db.SaveLayoutOptions()
    options.select_cell(index)
    layout.write(target, options)


def markers(report, box):
    database = rdb.ReportDatabase("")
    database.load(report)
    inside, edge = collections.Counter(), collections.Counter()
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        extent = db.DBox()
        for value in item.each_value():
            for x, y in re.findall(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)", str(value)):
                extent += db.DPoint(float(x), float(y))
        if extent.empty():
            sys.exit(f"FAIL {report}: a marker of {rule} has no position")
        whole = box.contains(extent.p1) and box.contains(extent.p2)
        (inside if whole else edge)[rule] += 1
    return inside, edge


def main():
    arguments = sys.argv[1:]
    not_judged = set()
    if arguments[:1] == ["--not-judged"]:
        with open(arguments[1]) as stream:
            not_judged = {line.split()[0] for line in stream if line.strip()}
        if not not_judged:
            sys.exit(f"FAIL {arguments[1]} lists no rule")
        arguments = arguments[2:]
    if len(arguments) < 4:
        sys.exit(__doc__)
    eco, release, out = arguments[:3]
    deck = os.path.join(os.environ.get("PLATFORM_DIR", ""), "drc", "asap7.lydrc")
    if not os.path.isfile(deck):
        sys.exit(f"FAIL no deck at {deck}: set PLATFORM_DIR to the ASAP7 platform")
    os.makedirs(out, exist_ok=True)
    failed = False
    for number, text in enumerate(arguments[3:]):
        x1, y1, x2, y2 = map(float, text.split(","))
        box = db.DBox(x1, y1, x2, y2)
        counts = {}
        for name, gds in (("eco", eco), ("release", release)):
            piece = os.path.join(out, f"box{number}_{name}.gds")
            report = os.path.join(out, f"box{number}_{name}.lyrdb")
            if os.path.exists(report):
                os.remove(report)
            cut(gds, piece, box)
            run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(piece)}",
                                  "-rd", f"report_file={os.path.abspath(report)}"],
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            if run.returncode != 0 or not os.path.isfile(report):
                sys.exit(f"FAIL the deck did not run on {piece} (exit {run.returncode})")
            counts[name] = markers(report, box)
        (eco_in, eco_edge), (release_in, release_edge) = counts["eco"], counts["release"]
        gained = {rule: (release_in.get(rule, 0), count) for rule, count in eco_in.items() if count > release_in.get(rule, 0)}
        judged = {rule: counts for rule, counts in gained.items() if rule not in not_judged}
        verdict = "FAIL" if judged else "ok  "
        failed |= bool(judged)
        print(f"{verdict} box {text} um: inside, ECO {sum(eco_in.values())} markers and release "
              f"{sum(release_in.values())} over {len(set(eco_in) | set(release_in))} rules; at the cut, "
              f"ECO {sum(eco_edge.values())} and release {sum(release_edge.values())} (not judged)"
              + "".join(f"; {rule} {before} -> {after}" + (" (not judged by sign-off)" if rule in not_judged else "")
                        for rule, (before, after) in sorted(gained.items())))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
