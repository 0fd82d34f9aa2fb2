#!/usr/bin/env python3
# deliberate test bug: every capacitance of a copied SPEF is forty times too large, as if the lane
# were extracted in the wrong units
# in the lane's final SPEF, make check-flat fails in every mode and corner, such as:
#   FAIL func_a SS setup WNS -8842.6 ps, hold WNS -888.2 ps
import os
import re
import sys

source, target = sys.argv[1], sys.argv[2]
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
section = None
scaled = 0
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("*"):
            word = line.split()[0]
            if word in ("*CAP", "*RES", "*CONN", "*END"):
                section = word
            elif word == "*D_NET":
                section = None
                line = re.sub(r"^(\*D_NET\s+\S+\s+)(\S+)", lambda match: f"{match.group(1)}{40 * float(match.group(2)):g}", line)
        elif section == "*CAP":
            words = line.split()
            if len(words) >= 3:
                words[-1] = f"{40 * float(words[-1]):g}"
                line = " ".join(words) + "\n"
                scaled += 1
        writer.write(line)
print(f"{scaled} capacitances scaled in {target}")
