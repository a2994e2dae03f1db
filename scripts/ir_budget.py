#!/usr/bin/env python3
"""Static drop budget across both levels"""

import argparse
import json
import re
import sys

LIMITS = {"engine": 1.5, "tracker": 1.0}
TOTAL = 2.5


def drops(path):
    """Return the drop of each rail in percent, from the ir check's items."""
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir", {})
    rails = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        number = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if match and number:
            rails[match.group(1)] = float(number.group(1))
    if not rails:
        figure = report.get("figures", {}).get("ir_drop_pct")
        if figure is None:
            raise ValueError(f"{path} has no ir_drop_pct")
        rails["all"] = float(figure)
    return rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", default="build/signoff/engine/report.json")
    parser.add_argument("--tracker", default="build/signoff/tracker/report.json")
    arguments = parser.parse_args()

    try:
        levels = {"engine": drops(arguments.engine), "tracker": drops(arguments.tracker)}
    except (OSError, ValueError) as error:
        print(f"ir budget: FAIL, {error}")
        return 1

    # Take the worst figure of a level where it gives no rails by name
    rails = sorted((set(levels["engine"]) | set(levels["tracker"])) - {"all"}) or ["all"]
    failures = []
    print(f"{'rail':6} {'engine %':>9} {'top %':>9} {'sum %':>9}")
    for rail in rails:
        shares = {}
        for level, found in levels.items():
            shares[level] = found.get(rail, found.get("all", max(found.values())))
            if shares[level] > LIMITS[level]:
                failures.append(f"{level} {rail} {shares[level]:.3f}% over its {LIMITS[level]}%")
        total = sum(shares.values())
        if total > TOTAL:
            failures.append(f"{rail} {total:.3f}% over {TOTAL}%")
        print(f"{rail:6} {shares['engine']:9.3f} {shares['tracker']:9.3f} {total:9.3f}")

    if failures:
        print("ir budget: FAIL, " + "; ".join(failures))
        return 1
    print(f"ir budget: PASS, every rail within {TOTAL}% (engine {LIMITS['engine']}%, top {LIMITS['tracker']}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
