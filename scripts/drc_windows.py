#!/usr/bin/env python3
import argparse
import glob
import os
import sys

import klayout.db as kdb


# Each window holds the whole die's outline and every shape that touches the window, so a window is
# known by the boxes of its layers, which two draws that cut it give alike.
def windows(folder):
    found = set()
    paths = glob.glob(os.path.join(folder, "window*.gds"))
    if not paths:
        sys.exit(f"FAIL no window*.gds in {folder}")
    for path in paths:
        layout = kdb.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"FAIL {path} has {len(tops)} top cells")
        boxes = []
        for index in layout.layer_indexes():
            box = tops[0].dbbox_per_layer(index)
            if not box.empty():
                boxes.append((str(layout.get_info(index)), round(box.left, 3), round(box.bottom, 3),
                              round(box.right, 3), round(box.top, 3)))
        if not boxes:
            sys.exit(f"FAIL {path} is empty")
        found.add(tuple(sorted(boxes)))
    return len(paths), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draw", action="append", required=True, metavar="NAME=FOLDER")
    parser.add_argument("--of", type=int, required=True)
    args = parser.parse_args()

    union = set()
    for draw in args.draw:
        name, folder = draw.split("=", 1)
        count, found = windows(folder)
        new = len(found - union)
        union |= found
        print(f"{name}: {count} windows, {len(found)} distinct, {new} not in an earlier draw")
    print(f"together: {len(union)} distinct windows of {args.of} ({100.0 * len(union) / args.of:.1f}%)")


if __name__ == "__main__":
    main()
