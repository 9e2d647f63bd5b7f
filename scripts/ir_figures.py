#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_figures.py    static drop figures of a sign-off run
# ------------------------------------------------------------------------------
"""Print the static IR drop of each rail from a sign-off report.

    python3 scripts/ir_figures.py build/signoff/pvce/report.json [--limit 3]

The drop itself is the sign-off run's. This script only reads it for the
README table and fails when the figures are missing, when the ir check did
not run, or when a rail is above the limit.
"""

import argparse
import json
import re
import sys

SUPPLY_V = 1.8


def fail(message):
    print(f"IR FIGURES FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, per rail")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.report}: {error}")

    check = report.get("checks", {}).get("ir")
    if not check:
        fail("the run holds no ir check")
    if check.get("status") not in ("pass", "fail"):
        fail(f"the ir check did not finish: {check.get('status')}")

    # One item a rail; its text carries the drop in mV or percent.
    rails = {}
    for item in check.get("items", []):
        text = item.get("text", "")
        match = re.search(r"([0-9.]+)\s*%", text)
        if match:
            rails[item["name"]] = (float(match.group(1)), text)
        else:
            millivolts = re.search(r"([0-9.]+)\s*mV", text)
            if millivolts:
                rails[item["name"]] = (100.0 * float(millivolts.group(1)) / 1000.0 / SUPPLY_V, text)
    if not rails:
        fail("no rail's drop could be read from the ir check's items")

    figures = report.get("figures", {})
    for key in ("ir_drop_pct", "ir_drop_mv"):
        if key not in figures:
            fail(f"figure {key} missing")

    worst = 0.0
    for name, (percent, text) in sorted(rails.items()):
        print(f"{name:30} {percent:6.2f} %   {text}")
        worst = max(worst, percent)
    print(f"FIGURE ir_drop_pct {figures['ir_drop_pct']}")
    print(f"FIGURE ir_drop_mv {figures['ir_drop_mv']}")
    if worst > args.limit:
        fail(f"worst rail {worst:.2f}% above {args.limit}%")
    print(f"IR FIGURES PASS: worst rail {worst:.2f}%, limit {args.limit}%")


if __name__ == "__main__":
    main()
