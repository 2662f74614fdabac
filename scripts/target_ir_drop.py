#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIMIT_PCT = 2.5
DROP = re.compile(r"^([-+0-9.eE]+) % \(at most [-+0-9.eE]+\)")


# worst static drop of each supply net, from the ir check of a signoff report
def drops(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"target_ir_drop: cannot read {path} ({error})")
    check = report.get("checks", {}).get("ir") if isinstance(report, dict) else None
    if not check or not check.get("items"):
        sys.exit(f"target_ir_drop: {path} holds no result of the ir check")
    found = {}
    for item in check["items"]:
        if not item.get("name", "").startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            sys.exit(f"target_ir_drop: {path}: cannot read {item.get('name')}: {item.get('text')!r}")
        found[item["name"][len("drop/"):]] = float(match.group(1))
    if not found:
        sys.exit(f"target_ir_drop: {path} gives no drop for any supply net")
    return report.get("top", path), found


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the lane and the top, added per rail")
    parser.add_argument("lane", help="report.json of the lane's signoff run")
    parser.add_argument("top", help="report.json of the top's signoff run")
    arguments = parser.parse_args()

    levels = [drops(arguments.lane), drops(arguments.top)]
    rails = sorted(set(levels[0][1]) | set(levels[1][1]))
    passed = True
    for rail in rails:
        missing = [name for name, found in levels if rail not in found]
        if missing:
            print(f"FAIL {rail}: no drop given by {', '.join(missing)}")
            passed = False
            continue
        parts = [found[rail] for _, found in levels]
        total = sum(parts)
        verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
        passed = passed and verdict == "PASS"
        print(f"{verdict} {rail}: lane {parts[0]:.3f}% + top {parts[1]:.3f}% = {total:.3f}% (limit {LIMIT_PCT}%)")
    sys.exit(0 if passed else 1)


main()
