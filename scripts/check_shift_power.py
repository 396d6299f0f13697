#!/usr/bin/env python3
"""Unit power in scan shift"""

import argparse
import json
import os

from targets import Checker, number, read_summary

FIGURES = ["internal_mw", "switching_mw", "leakage_mw", "total_mw", "tiles_dynamic_mw", "tiles_leakage_mw",
           "window_ns", "pins_annotated", "clock_pins_file", "clock_pins_timer", "period_ps"]
GROUPS = ["Sequential", "Combinational", "Clock", "Total"]
COLUMNS = ["corner", "dynamic_mw", "leakage_mw", "total_mw", "internal_mw", "switching_mw", "clock_tree_dynamic_mw",
           "flops_dynamic_mw", "logic_dynamic_mw", "tiles_dynamic_mw", "top_dynamic_mw"]


def read_groups(checker, folder):
    """Power of each group of the timer's report, in mW, or None."""
    path = os.path.join(folder, "power.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        checker.cannot("%s (%s)" % (path, error))
        return None
    groups = {}
    for group in GROUPS:
        row = report.get(group, {})
        values = [row.get(kind) for kind in ("internal", "switching", "leakage", "total")]
        if not all(isinstance(value, (int, float)) for value in values):
            checker.cannot("%s has no figures for %s" % (path, group))
            return None
        groups[group] = [1e3 * value for value in values]
    return groups


def main():
    parser = argparse.ArgumentParser(description="shift power of the unit at each corner, from the flat sessions")
    parser.add_argument("--session", action="append", required=True, help="folder of one corner's session")
    parser.add_argument("--out", required=True, help="summary table to write")
    args = parser.parse_args()
    checker = Checker("check_shift_power")
    if os.path.exists(args.out):
        os.remove(args.out)

    rows = []
    activities = set()
    for folder in args.session:
        checker.say("reading %s" % folder)
        summary = read_summary(checker, folder)
        groups = read_groups(checker, folder)
        if summary is None or groups is None:
            continue
        values = {key: number(summary.get(key, "")) for key in FIGURES}
        lost = [key for key, value in values.items() if value is None]
        if lost:
            checker.cannot("%s has no %s" % (folder, ", ".join(lost)))
            continue
        corner = summary.get("corner", "?")
        activities.add(summary.get("activity"))

        # Activity from the simulation, on a 5 ns clock
        checker.expect(values["period_ps"] == 5000, "%s: clock period %.0f ps (5000)" % (corner, values["period_ps"]))
        checker.expect(values["pins_annotated"] > 0 and values["clock_pins_file"] > 0,
                       "%s: %d pins annotated, %d flop clock pins on the file's activity, %d on the clock's"
                       % (corner, values["pins_annotated"], values["clock_pins_file"], values["clock_pins_timer"]))

        # The report and the session's figures must agree
        total = groups["Total"]
        apart = max(abs(total[0] - values["internal_mw"]), abs(total[1] - values["switching_mw"]),
                    abs(total[2] - values["leakage_mw"]))
        checker.expect(apart <= 1e-3 * values["total_mw"] and values["total_mw"] > 0,
                       "%s: report and session within %.4f mW, total %.3f mW" % (corner, apart, values["total_mw"]))

        dynamic = values["internal_mw"] + values["switching_mw"]
        rows.append([corner, dynamic, values["leakage_mw"], values["total_mw"], values["internal_mw"],
                     values["switching_mw"], sum(groups["Clock"][:2]), sum(groups["Sequential"][:2]),
                     sum(groups["Combinational"][:2]),
                     values["tiles_dynamic_mw"], dynamic - values["tiles_dynamic_mw"]])

    corners = [row[0] for row in rows]
    checker.expect(len(rows) == len(args.session) and len(set(corners)) == len(corners),
                   "sessions at %s" % ", ".join(corners))
    checker.expect(len(activities) == 1, "one activity file: %s" % ", ".join(sorted(map(str, activities))))

    if rows and not checker.failures:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("\t".join(COLUMNS) + "\n")
            for row in rows:
                handle.write("\t".join([row[0]] + ["%.3f" % value for value in row[1:]]) + "\n")
        checker.say("wrote %s" % args.out)
        for row in rows:
            checker.say("%s dynamic %.2f mW, leakage %.2f mW, total %.2f mW" % tuple(row[:4]))
    checker.finish()


if __name__ == "__main__":
    main()
