#!/usr/bin/env python3
"""Speed grades of rate A, read from constraints/grades.tcl, the one place that holds clk_a's period.

  grades.py list                      the grades' names
  grades.py layout                    the grade that the layout is built at
  grades.py period GRADE [--ns]       clk_a's period in ps (or ns)
  grades.py design --grade GRADE --base FILE --base-grade GRADE --clock PORT... --out FILE
                                      a design file for the grade: the base file (which must hold the base
                                      grade's period) with the named clocks' period and target set to the
                                      grade's, and +period_ns=GRADE's period added to every bench run
"""
import argparse
import json
import re
import sys

GRADES = "constraints/grades.tcl"


def read_grades(path=GRADES):
    text = open(path).read()
    block = re.search(r"^set grade_periods \{([^}]*)\}", text, re.M)
    layout = re.search(r"^set layout_grade (\S+)", text, re.M)
    if not block or not layout:
        sys.exit(f"FAIL {path}: no grade_periods block or layout_grade")
    words = block.group(1).split()
    if not words or len(words) % 2:
        sys.exit(f"FAIL {path}: grade_periods must pair names with periods")
    periods = {}
    for name, value in zip(words[0::2], words[1::2]):
        try:
            periods[name] = float(value)
        except ValueError:
            sys.exit(f"FAIL {path}: period of {name} is not a number: {value}")
    if layout.group(1) not in periods:
        sys.exit(f"FAIL {path}: layout_grade {layout.group(1)} is not a grade")
    return periods, layout.group(1)


def ns(period_ps):
    return round(period_ps / 1000.0, 6)


def design(args, periods):
    if args.grade not in periods:
        sys.exit(f"FAIL no grade {args.grade} in {GRADES}")
    if args.base_grade not in periods:
        sys.exit(f"FAIL no grade {args.base_grade} in {GRADES}")
    period = ns(periods[args.grade])
    data = json.load(open(args.base))
    for clock in data["clocks"]:
        if clock["port"] in args.clock and clock["period_ns"] != ns(periods[args.base_grade]):
            sys.exit(f"FAIL {args.base}: {clock['port']} at {clock['period_ns']} ns, not grade {args.base_grade}'s "
                     f"{ns(periods[args.base_grade])} ns")
    found = set()
    for clock in data["clocks"]:
        if clock["port"] in args.clock:
            clock["period_ns"] = period
            clock["target_ns"] = period
            found.add(clock["port"])
    missing = set(args.clock) - found
    if missing:
        sys.exit(f"FAIL {args.base} has no clock {', '.join(sorted(missing))}")
    runs = data["bench"]["plusargs"]
    if any("+period_ns=" in run for run in runs):
        sys.exit(f"FAIL {args.base} already sets +period_ns")
    data["bench"]["plusargs"] = [f"{run} +period_ns={period:g}" for run in runs]
    with open(args.out, "w") as out:
        json.dump(data, out, indent=2)
        out.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    sub.add_parser("list")
    sub.add_parser("layout")
    period = sub.add_parser("period")
    period.add_argument("grade")
    period.add_argument("--ns", action="store_true")
    made = sub.add_parser("design")
    made.add_argument("--grade", required=True)
    made.add_argument("--base", required=True)
    made.add_argument("--clock", action="append", required=True)
    made.add_argument("--base-grade", required=True, help="the grade whose period the base file holds")
    made.add_argument("--out", required=True)
    args = parser.parse_args()
    periods, layout = read_grades()
    if args.command == "list":
        print(" ".join(periods))
    elif args.command == "layout":
        print(layout)
    elif args.command == "period":
        if args.grade not in periods:
            sys.exit(f"FAIL no grade {args.grade} in {GRADES}")
        print(f"{ns(periods[args.grade]):g}" if args.ns else f"{periods[args.grade]:g}")
    else:
        design(args, periods)


if __name__ == "__main__":
    main()
