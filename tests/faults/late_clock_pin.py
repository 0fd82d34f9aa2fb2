#!/usr/bin/env python3
# deliberate test bug: a copy of a flat timing run in which one lane register's clock arrives
# 300 ps late, as a tree with a missing branch buffer would give
# in the func_a SS run, make check-clocks fails with:
#   FAIL func_a SS: insertion 769.9 ps, lane skew 304.1 ps in u_lane3, lane-to-top skew 270.2 ps
# (the line names the pins and limits too)
import os
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)
path = os.path.join(target, "clock_pins.txt")
with open(path) as stream:
    lines = stream.readlines()
for index, line in enumerate(lines):
    words = line.split()
    if words[0].startswith("u_lane3/") and not words[1].startswith("ICG"):
        words[2] = f"{float(words[2]) + 300:.2f}"
        lines[index] = " ".join(words) + "\n"
        print(f"{words[0]} now arrives at {words[2]} ps")
        break
else:
    sys.exit("no register of u_lane3 in the run")
with open(path, "w") as stream:
    stream.writelines(lines)
