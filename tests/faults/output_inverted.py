#!/usr/bin/env python3
# deliberate test bug: the buffer that drives one output port of a copied netlist becomes an inverter
# in the top's final netlist, make check-equivalence-top fails with:
#   EQUIVALENCE FAIL suhail_tr: the routed netlist differs from the RTL
import os
import re
import sys

source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as stream:
    text = stream.read()

driver = re.compile(r"\b(BUFx\d+[a-z]*)(_ASAP7_75t_[A-Z]+)(\s+\S+\s*\([^;]*?\.Y\(" + re.escape(port) + r"\)\);)", re.DOTALL)
text, count = driver.subn(lambda match: "INVx2" + match.group(2) + match.group(3), text, count=1)
if count != 1:
    sys.exit(f"no buffer drives {port} in {source}")

os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
with open(target, "w") as stream:
    stream.write(text)
print(f"the driver of {port} inverted in {target}")
