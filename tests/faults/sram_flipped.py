#!/usr/bin/env python3
# deliberate test bug: the SRAM of a copied placed DEF is mirrored about the x axis (FS), so its
# pins no longer face the logic as the floorplan plans
# in the lane's placed DEF, make check-floorplan fails with:
#   FAIL u_ram.u_mem orientation MX (expected R0)
import os
import re
import sys

source, target = sys.argv[1], sys.argv[2]
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
with open(source) as stream:
    text = stream.read()
text, count = re.subn(r"(fakeregfile_128x64 \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \)) N ;", r"\1 FS ;", text)
if count != 1:
    sys.exit(f"expected one placed SRAM in {source}, found {count}")
with open(target, "w") as stream:
    stream.write(text)
print(f"SRAM mirrored in {target}")
