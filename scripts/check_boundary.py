#!/usr/bin/env python3
"""Timing views against flat timing at the block ports"""

import argparse
import math
import re

from targets import Checker, number, read_summary, read_table

COLUMNS = ["pin", "direction", "setup_ps", "hold_ps"]


def read_pins(checker, folder):
    rows = read_table(checker, "%s/boundary.tsv" % folder, COLUMNS)
    if rows is None:
        return None
    pins = {}
    for name, direction, setup, hold in rows:
        figures = (number(setup), number(hold))
        if None in figures:
            checker.cannot("%s of %s has no slack on the tile side (%s, %s)" % (name, folder, setup, hold))
            return None
        pins[name] = figures
    if not pins:
        checker.cannot("%s/boundary.tsv lists no pin" % folder)
        return None
    return pins


def main():
    parser = argparse.ArgumentParser(description="slack at the block ports, views against flat")
    parser.add_argument("--compare", nargs=2, action="append", required=True, metavar=("VIEWS", "FLAT"),
                        help="a session on the views and a flat one at the same corner")
    parser.add_argument("--most-difference", type=float, default=10.0, help="ps")
    args = parser.parse_args()
    checker = Checker("check_boundary")

    for view_folder, flat_folder in args.compare:
        checker.say("comparing %s with %s" % (view_folder, flat_folder))
        view = read_summary(checker, view_folder)
        flat = read_summary(checker, flat_folder)
        if view is None or flat is None:
            continue
        kind = lambda summary: summary.get("blocks", summary.get("tiles"))
        if kind(view) != "liberty" or kind(flat) != "netlist" or view.get("corner") != flat.get("corner"):
            checker.cannot("%s and %s are not a view session and a flat one at one corner" % (view_folder, flat_folder))
            continue
        corner = view["corner"]
        for key in ("reference_core", "reference_axi"):
            if key not in view and key not in flat:
                continue
            checker.expect(view.get(key) is not None and view.get(key) == flat.get(key),
                           "port budgets at %s count from the same %s pin in both sessions (%s, %s)"
                           % (corner, key[10:], view.get(key), flat.get(key)))
        view_pins = read_pins(checker, view_folder)
        flat_pins = read_pins(checker, flat_folder)
        if view_pins is None or flat_pins is None:
            continue
        checker.expect(set(view_pins) == set(flat_pins), "%d ports in both sessions at %s (%d only on one side)"
                       % (len(view_pins), corner, len(set(view_pins) ^ set(flat_pins))))

        # compare each constrained port, and note the worst of each bus
        for index, side in enumerate(("setup", "hold")):
            differences = []
            one_sided = []
            for pin in sorted(set(view_pins) & set(flat_pins)):
                by_view = view_pins[pin][index]
                by_flat = flat_pins[pin][index]
                if math.isinf(by_view) and math.isinf(by_flat):
                    continue
                if math.isinf(by_view) or math.isinf(by_flat):
                    one_sided.append(pin)
                    continue
                differences.append((by_flat - by_view, pin, by_view, by_flat))
            checker.expect(differences and not one_sided, "%s at %s: %d ports timed in both, %d in only one%s"
                           % (side, corner, len(differences), len(one_sided), " (%s)" % one_sided[0] if one_sided else ""))
            if not differences:
                continue
            buses = {}
            for difference in differences:
                bus = re.sub(r"^tile\[\d+\]\.u_tile/|\[\d+\]$", "", difference[1])
                if bus not in buses or abs(difference[0]) > abs(buses[bus][0]):
                    buses[bus] = difference
            for bus, (difference, pin, by_view, by_flat) in sorted(buses.items()):
                checker.say("%s at %s, %s: worst flat less view %+.1f ps at %s" % (side, corner, bus, difference, pin))
            difference, pin, by_view, by_flat = max(differences, key=lambda item: abs(item[0]))
            over = sum(1 for item in differences if abs(item[0]) > args.most_difference)
            checker.expect(over == 0, "%s at %s: flat less view %+.1f ps at %s (view %.1f, flat %.1f), at most %.0f; %d ports over"
                           % (side, corner, difference, pin, by_view, by_flat, args.most_difference, over))

    checker.finish()


if __name__ == "__main__":
    main()
