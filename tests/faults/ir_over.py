#!/usr/bin/env python3
# deliberate test bug: a copied sign-off report whose every rail drops 2.5 points more
# in the lane's finished report, make check-ir-top fails with:
#   FAIL VDD: tr_lane 2.844% + suhail_tr 1.517% = 4.362% (limit 3%)
import json
import os
import re
import sys

source, target = sys.argv[1], sys.argv[2]
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
with open(source) as stream:
    report = json.load(stream)
for item in report["checks"]["ir"]["items"]:
    if item["name"].startswith("drop/"):
        item["text"] = re.sub(r"^\s*([-+0-9.eE]+)", lambda match: f"{float(match.group(1)) + 2.5:.5g}", item["text"])
with open(target, "w") as stream:
    json.dump(report, stream, indent=1)
print(f"drops raised in {target}")
