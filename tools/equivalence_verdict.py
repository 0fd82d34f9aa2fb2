#!/usr/bin/env python3
"""Turn the equivalence checker's verdict in FOLDER/run.log into the project's own line.

  python3 tools/equivalence_verdict.py FOLDER NAME

Prints 'EQUIVALENCE PASS NAME: ...' and exits 0 only when the checker's log ends with
'Verdict: EQUIVALENT (exit 0)'. 'Verdict: NOT-EQUIVALENT' gives 'EQUIVALENCE FAIL NAME: the routed
netlist differs from the RTL'. Any other verdict, a missing log or a log without a verdict (a crash,
a time-out, an undecided proof) gives 'EQUIVALENCE FAIL NAME: no proof' with the reason, and exit 1.
The checker's own words stay in run.log; the rest of the project reads only these lines.
"""

import os
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, name = sys.argv[1:]
    log = os.path.join(folder, "run.log")
    if not os.path.isfile(log):
        print(f"EQUIVALENCE FAIL {name}: no proof, {log} was not written")
        return 1
    with open(log, errors="replace") as stream:
        verdicts = re.findall(r"Verdict: (\S+) \(exit (\d+)\)", stream.read())
    if not verdicts:
        print(f"EQUIVALENCE FAIL {name}: no proof, {log} holds no verdict")
        return 1
    verdict, code = verdicts[-1]
    if verdict == "EQUIVALENT" and code == "0":
        print(f"EQUIVALENCE PASS {name}: the routed netlist is proven equal to the RTL, scan_en at 0")
        return 0
    if verdict == "NOT-EQUIVALENT":
        print(f"EQUIVALENCE FAIL {name}: the routed netlist differs from the RTL ({log})")
        return 1
    print(f"EQUIVALENCE FAIL {name}: no proof, the checker ended with {verdict.lower()} (exit {code}, {log})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
