#!/usr/bin/env python3
"""Static IR drop of the tile and the unit together"""

import argparse
import json
import re

from targets import Checker

RAILS = ("VDD", "VSS")


def read_drops(checker, path):
    """Percent drop of each rail from a sign-off report, or None."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        checker.cannot("%s (%s)" % (path, error))
        return None
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or check.get("status") not in ("pass", "fail"):
        checker.cannot("%s has no finished ir check (%s)" % (path, check.get("status") if isinstance(check, dict) else "missing"))
        return None
    if not isinstance(report.get("figures", {}).get("ir_drop_pct"), (int, float)):
        checker.cannot("%s has no figure ir_drop_pct" % path)
        return None
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        checker.cannot("%s has no drop for %s" % (path, ", ".join(missing)))
        return None
    if abs(max(drops.values()) - report["figures"]["ir_drop_pct"]) > 0.001:
        checker.cannot("%s gives ir_drop_pct %.4f, but its rails %s" % (path, report["figures"]["ir_drop_pct"], drops))
        return None
    return drops


def main():
    parser = argparse.ArgumentParser(description="IR drop of the tile and the unit added up, for each rail")
    parser.add_argument("--report", nargs=2, action="append", required=True, metavar=("LEVEL", "REPORT"))
    parser.add_argument("--most", type=float, default=3.0, help="percent of the supply")
    args = parser.parse_args()
    checker = Checker("check_ir_drop")

    levels = {}
    for level, path in args.report:
        checker.say("reading %s for %s" % (path, level))
        drops = read_drops(checker, path)
        if drops is not None:
            levels[level] = drops
            checker.say("%s: %s" % (level, ", ".join("%s %.3f%%" % (rail, drops[rail]) for rail in RAILS)))

    if len(levels) == len(args.report):
        for rail in RAILS:
            total = sum(drops[rail] for drops in levels.values())
            checker.expect(total <= args.most, "%s drop of %s added up %.3f%% (at most %.1f%%)"
                           % (rail, " and ".join(levels), total, args.most))

    checker.finish()


if __name__ == "__main__":
    main()
