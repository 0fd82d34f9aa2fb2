#!/usr/bin/env python3
# deliberate test bug: every coupling capacitance of a copied SPEF is eight times too large, as if
# the lane's wires ran at a fraction of their spacing
# in the lane's final SPEF, make check-crosstalk fails in func_a at SS with:
#   FAIL func_a SS coupled setup WNS
import os
import sys

source, target = sys.argv[1], sys.argv[2]
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
section = None
scaled = 0
with open(source) as reader, open(target + ".new", "w") as writer:
    for line in reader:
        if line.startswith("*"):
            word = line.split()[0]
            if word in ("*CAP", "*RES", "*CONN", "*END", "*D_NET"):
                section = word
        elif section == "*CAP":
            words = line.split()
            if len(words) == 4:
                words[-1] = f"{8 * float(words[-1]):g}"
                line = " ".join(words) + "\n"
                scaled += 1
        writer.write(line)
os.replace(target + ".new", target)
print(f"{scaled} coupling capacitances scaled in {target}")
