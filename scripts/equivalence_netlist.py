#!/usr/bin/env python3
# A copy of a routed netlist for the equivalence check, with the named output ports turned into
# plain wires. The RTL ties the scan outputs low and the chains drive them in layout, so they leave
# both sides of the comparison.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.netlist) as stream:
    text = stream.read()

header = re.compile(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((?P<ports>[^;]*?)\)\s*;", re.DOTALL)
found = header.search(text)
if not found:
    sys.exit(f"FAIL {arguments.netlist} has no module {arguments.top}")
end = text.find("endmodule", found.end())
if end < 0:
    sys.exit(f"FAIL {arguments.netlist}: module {arguments.top} has no end")

ports = [port.strip() for port in found.group("ports").split(",")]
body = text[found.end():end]
for name in arguments.port:
    if name not in ports:
        sys.exit(f"FAIL {arguments.top} has no port {name}")
    ports.remove(name)
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.MULTILINE)
    body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{name};", body)
    if count != 1:
        sys.exit(f"FAIL {arguments.top}: {count} output declarations of {name}, not 1")

module = f"module {arguments.top} ({', '.join(ports)});"
text = text[:found.start()] + module + body + text[end:]
with open(arguments.out, "w") as stream:
    stream.write(text)
print(f"{arguments.out}: {arguments.top} without {', '.join(arguments.port)}")
