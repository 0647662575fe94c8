#!/usr/bin/env python3
"""Static IR drop per rail, summed over the levels.

The drops of the partition and of the top add, so each rail's sum must meet
the 2.5% limit, and each level its share of it (1.5% in the partition, 1.0%
at the top). The figures are those of each level's full sign-off run, read
from its report (build/signoff/LEVEL/report.json). A missing report, a
missing ir check or a rail without a figure fails the check.

Usage: ir_levels.py [--report LEVEL=PATH ...] [--out FILE]
"""
import argparse
import json
import re
import sys

LEVELS = {"orx_channel": 1.5, "montijo_orx": 1.0}
RAILS = ("VDD", "VSS")
TOTAL_PCT = 2.5


def find_check(node, name):
    """The dict of check NAME anywhere in the report."""
    if isinstance(node, dict):
        for key, value in node.items():
            if key == name and isinstance(value, dict) and "items" in value:
                return value
            found = find_check(value, name)
            if found is not None:
                return found
    elif isinstance(node, list):
        for value in node:
            found = find_check(value, name)
            if found is not None:
                return found
    return None


def rail_drops(check):
    """{rail: percent} from the ir check's items."""
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        text = item.get("text", "")
        for rail in RAILS:
            if re.search(r"(^|[/_ ])%s($|[/_ ])" % rail, name):
                match = re.search(r"(-?\d+(?:\.\d+)?)\s*%", text)
                if match:
                    drops[rail] = float(match.group(1))
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", default=[],
                        help="LEVEL=PATH of a sign-off report.json")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default=None)
    args = parser.parse_args()

    reports = {level: f"{args.build}/signoff/{level}/report.json" for level in LEVELS}
    for entry in args.report:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not path:
            print(f"FAIL --report {entry}: expected one of {', '.join(LEVELS)}=PATH")
            return 1
        reports[level] = path

    failures = []
    lines = [f"{'rail':6} " + " ".join(f"{level:>14}" for level in LEVELS) + f" {'sum':>8} {'limit':>6}"]
    drops = {}
    for level, share in LEVELS.items():
        path = reports[level]
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            failures.append(f"{level}: no readable report at {path} ({error})")
            continue
        check = find_check(report, "ir")
        if check is None:
            failures.append(f"{level}: {path} has no ir check")
            continue
        if check.get("status") not in ("pass", "fail"):
            failures.append(f"{level}: the ir check did not run to a verdict ({check.get('status')})")
        found = rail_drops(check)
        for rail in RAILS:
            if rail not in found:
                failures.append(f"{level}: no drop figure for {rail} in {path}")
                continue
            drops[(level, rail)] = found[rail]
            if found[rail] > share:
                failures.append(f"{level} {rail}: {found[rail]:.3f}% over its share of {share}%")

    for rail in RAILS:
        values = [drops.get((level, rail)) for level in LEVELS]
        if None in values:
            lines.append(f"{rail:6} " + " ".join(f"{'missing':>14}" for _ in LEVELS))
            continue
        total = sum(values)
        verdict = "pass" if total <= TOTAL_PCT else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{rail}: {total:.3f}% summed over the levels, over {TOTAL_PCT}%")
        lines.append(f"{rail:6} " + " ".join(f"{value:13.3f}%" for value in values)
                     + f" {total:7.3f}% {TOTAL_PCT:5.1f}%  {verdict}")

    text = "\n".join(lines + [f"FAIL {failure}" for failure in failures]
                     + ["IR LEVELS " + ("FAIL" if failures else "PASS")])
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
