#!/usr/bin/env python3
# deliberate test bug: one scan flop of a copied netlist loses its scan enable, so its chain
# breaks in shift while the chain's wiring still traces
# in the lane's final netlist, make check-scan-lane fails with:
#   chain 1: length 958, inverting 0, out 1, 65 bits checked, 40 wrong
#   SCAN FAIL: 1 of 4 chains or the return to functional mode failed
# and in the top's, make check-scan with chain 33 of 36
import os
import re
import sys

source, target = sys.argv[1], sys.argv[2]
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
with open(source) as stream:
    text = stream.read()
flop = re.search(r"SDFH\w+\s+(\\\S+\s|\S+)\s*\(", text)
if not flop:
    sys.exit(f"no scan flop in {source}")
end = text.index(";", flop.end())
cell = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", text[flop.start():end], count=1)
with open(target, "w") as stream:
    stream.write(text[:flop.start()] + cell + text[end:])
print(f"scan enable of {flop.group(1).strip()} tied low in {target}")
