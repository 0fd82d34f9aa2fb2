#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


class ReportError(Exception):
    pass


def drops(path):
    """Static drop of each rail, in percent of the supply, from a sign-off report."""
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ReportError(f"{path} has no ir check (run the whole sign-off at this level)")
    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise ReportError(f"{path}: {name} has no figure: {item.get('text')}")
        rails[name.split("/", 1)[1]] = float(match.group(1))
    if not rails:
        first = (check.get("items") or [{}])[0]
        raise ReportError(f"{path}: the ir check ({check.get('status')}) gives no rail: {first.get('text', '')[:200]}")
    return rails


def main():
    parser = argparse.ArgumentParser(description="IR drop of the levels added up per rail")
    parser.add_argument("--report", action="append", required=True, metavar="LEVEL=REPORT_JSON")
    parser.add_argument("--limit", type=float, default=3.0, help="percent per rail, all levels together")
    arguments = parser.parse_args()

    levels = {}
    try:
        for entry in arguments.report:
            level, path = entry.split("=", 1)
            levels[level] = drops(path)
    except (ReportError, ValueError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    rails = sorted(set().union(*levels.values()))
    failed = False
    for rail in rails:
        missing = [level for level, found in levels.items() if rail not in found]
        if missing:
            print(f"FAIL {rail}: no figure at {', '.join(missing)}")
            failed = True
            continue
        total = sum(found[rail] for found in levels.values())
        parts = " + ".join(f"{level} {found[rail]:.3f}%" for level, found in levels.items())
        verdict = "ok" if total <= arguments.limit else "FAIL"
        failed |= verdict != "ok"
        print(f"{verdict:<4} {rail}: {parts} = {total:.3f}% (limit {arguments.limit:g}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
