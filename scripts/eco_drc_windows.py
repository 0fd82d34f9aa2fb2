"""Count the ECO's new cells that lie inside the windows that sign-off's DRC checked.

Sign-off runs the deck on a draw of 10 um windows of the die, each streamed to a GDS of its own in
the run's drc folder. A window's extent is taken as the box of its top cell's shapes on the active
layer (1/0), which the clip leaves inside the window plus the overhang of the cells that it cuts.
A new cell counts as checked when its origin lies inside one such box of any of the runs given.

  $PYTHON_EXE scripts/eco_drc_windows.py [--boxes FILE] ECO.def RELEASE.def DRC_FOLDER [DRC_FOLDER ...]

It prints the counts, and the new logic cells outside every window by name. --boxes writes a box
of 4 um around each new cell outside every window, fill and decap cells too, boxes that overlap merged, one X1,Y1,X2,Y2 a line in um, for
scripts/eco_drc_diff.py (an empty file when every new cell was checked). It exits 1 when a DEF
has no components, a folder has no window, or no new cell is found: a count that could not be
made is never reported as coverage.
"""

import glob
import re
import sys

import klayout.db as db

ACTIVE = (1, 0)
NOT_LOGIC = re.compile(r"(FILLER|DECAP|TAPCELL)")


def components(path):
    cells, inside, units = {}, False, 1000
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.startswith("-"):
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if not cells:
        sys.exit(f"FAIL {path}: no placed components read")
    return cells


def windows(folder):
    boxes = []
    for path in sorted(glob.glob(f"{folder}/window*.gds")):
        layout = db.Layout()
        layout.read(path)
        layer = layout.find_layer(*ACTIVE)
        box = db.Box()
        if layer is not None:
            for shape in layout.top_cell().shapes(layer).each():
                box += shape.bbox()
        if box.empty():
            sys.exit(f"FAIL {path}: no shape on layer {ACTIVE[0]}/{ACTIVE[1]} to give the window's extent")
        boxes.append(box.to_dtype(layout.dbu))
    if not boxes:
        sys.exit(f"FAIL {folder}: no window*.gds")
    return boxes


def main():
    arguments = sys.argv[1:]
    boxes_file = None
    if arguments[:1] == ["--boxes"]:
        boxes_file, arguments = arguments[1], arguments[2:]
    if len(arguments) < 3:
        sys.exit(__doc__)
    folders = arguments[2:]
    eco, release = components(arguments[0]), components(arguments[1])
    new = {name: cell for name, cell in eco.items() if name not in release}
    if not new:
        sys.exit("FAIL no cell of the ECO's DEF is new against the release's")
    boxes = [box for folder in folders for box in windows(folder)]

    def checked(cell):
        _, x, y = cell
        return any(box.left <= x <= box.right and box.bottom <= y <= box.top for box in boxes)

    logic = {name: cell for name, cell in new.items() if not NOT_LOGIC.match(cell[0])}
    fill = {name: cell for name, cell in new.items() if name not in logic}
    print(f"{len(boxes)} windows from {len(folders)} run(s)")
    print(f"new logic cells: {sum(map(checked, logic.values()))} of {len(logic)} inside a checked window")
    print(f"new fill and decap cells: {sum(map(checked, fill.values()))} of {len(fill)} inside a checked window")
    outside = []
    for name, cell in sorted(logic.items()):
        if not checked(cell):
            print(f"outside: {name} {cell[0]} at ({cell[1]:.3f}, {cell[2]:.3f})")
    for name, cell in sorted(new.items()):
        if not checked(cell):
            outside.append(db.DBox(cell[1] - 4, cell[2] - 4, cell[1] + 4, cell[2] + 4))
    if boxes_file is not None:
        merged = list(outside)
        joined = True
        while joined:
            joined = False
            for first in range(len(merged)):
                for second in range(first + 1, len(merged)):
                    if merged[first].overlaps(merged[second]):
                        merged[first] = merged[first] + merged.pop(second)
                        joined = True
                        break
                if joined:
                    break
        with open(boxes_file, "w") as stream:
            for box in merged:
                stream.write(f"{box.left:.3f},{box.bottom:.3f},{box.right:.3f},{box.top:.3f}\n")
        print(f"{len(merged)} boxes around the {len(outside)} new cells outside every window: {boxes_file}")


if __name__ == "__main__":
    main()
