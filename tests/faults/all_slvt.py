#!/usr/bin/env python3
# deliberate test bug: every standard cell of a copied netlist is swapped for its SLVT flavor
# in the lane's final netlist, make check-vt-lane fails with:
#   FAIL tr_lane: SLVT 27474 of 27474 cells, 100.0% (limit 25%)
# and in the top's, make check-vt with the same line for suhail_tr
import os
import re
import sys

source, target = sys.argv[1], sys.argv[2]
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
with open(source) as stream:
    text = stream.read()
text, count = re.subn(r"_ASAP7_75t_(R|L)\b", "_ASAP7_75t_SL", text)
with open(target, "w") as stream:
    stream.write(text)
print(f"{count} cells swapped to SLVT in {target}")
