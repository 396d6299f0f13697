#!/usr/bin/env python3
"""Unit port timing of the integration trial, the router's against OpenSTA's"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from targets import Checker, number, read_summary, read_table  # noqa: E402

COLUMNS = ["pin", "direction", "setup_ps", "hold_ps"]

# Pins that the trial ties off or leaves open, and so are never timed
UNTIMED = re.compile(r"/(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")


def read_ports(checker, folder):
    rows = read_table(checker, "%s/ports.tsv" % folder, COLUMNS)
    if rows is None:
        return None
    ports = {}
    for name, direction, setup, hold in rows:
        figures = (number(setup), number(hold))
        if None in figures:
            checker.cannot("%s of %s has no slack (%s, %s)" % (name, folder, setup, hold))
            return None
        ports[name] = figures
    if not ports:
        checker.cannot("%s/ports.tsv lists no pin" % folder)
        return None
    return ports


def main():
    parser = argparse.ArgumentParser(description="unit port slack of the trial, router against OpenSTA")
    parser.add_argument("--compare", nargs=2, action="append", required=True, metavar=("ROUTER", "STA"),
                        help="the router's session and OpenSTA's at the same corner")
    parser.add_argument("--units", type=int, required=True)
    parser.add_argument("--pins", type=int, required=True, help="unit pins other than clk")
    parser.add_argument("--most-difference", type=float, default=2.0, help="ps")
    args = parser.parse_args()
    checker = Checker("check_ports")

    for router_folder, sta_folder in args.compare:
        checker.say("comparing %s with %s" % (router_folder, sta_folder))
        router = read_summary(checker, router_folder)
        sta = read_summary(checker, sta_folder)
        if router is None or sta is None:
            continue
        if router.get("source") != "database" or sta.get("source") != "netlist" or router.get("corner") != sta.get("corner"):
            checker.cannot("%s and %s are not the router's session and OpenSTA's at one corner" % (router_folder, sta_folder))
            continue
        corner = router["corner"]
        router_ports = read_ports(checker, router_folder)
        sta_ports = read_ports(checker, sta_folder)
        if router_ports is None or sta_ports is None:
            continue
        expected = args.units * args.pins
        checker.expect(len(router_ports) == expected and set(router_ports) == set(sta_ports),
                       "%d unit pins at %s in both sessions, %d expected (%d only on one side)"
                       % (len(router_ports), corner, expected, len(set(router_ports) ^ set(sta_ports))))

        for index, side in enumerate(("setup", "hold")):
            differences = []
            wrongly_timed = []
            for pin in sorted(set(router_ports) & set(sta_ports)):
                by_router = router_ports[pin][index]
                by_sta = sta_ports[pin][index]
                timed = (not math.isinf(by_router), not math.isinf(by_sta))
                if timed != (not UNTIMED.search(pin),) * 2:
                    wrongly_timed.append(pin)
                elif all(timed):
                    differences.append((by_router - by_sta, pin, by_router, by_sta))
            checker.expect(not wrongly_timed, "%s at %s: %d pins timed in both, tied and open pins in neither%s"
                           % (side, corner, len(differences), " (not so at %s)" % wrongly_timed[0] if wrongly_timed else ""))
            if not differences:
                continue

            # the two timers, pin by pin
            difference, pin, by_router, by_sta = max(differences, key=lambda item: abs(item[0]))
            over = sum(1 for item in differences if abs(item[0]) > args.most_difference)
            checker.expect(over == 0, "%s at %s: router less OpenSTA %+.2f ps at %s (router %.2f, OpenSTA %.2f), "
                           "at most %.1f; %d pins over" % (side, corner, difference, pin, by_router, by_sta,
                                                           args.most_difference, over))

            # slack of each pin class, by the worse of the two
            classes = {}
            for difference, pin, by_router, by_sta in differences:
                kind = re.sub(r"^u_unit_\d+/|\[\d+\]$", "", pin)
                worst = min(by_router, by_sta)
                if kind not in classes or worst < classes[kind][0]:
                    classes[kind] = (worst, pin)
            for kind, (worst, pin) in sorted(classes.items()):
                checker.say("%s at %s, %s: worst slack %.1f ps at %s" % (side, corner, kind, worst, pin))
            worst, pin = min(classes.values())
            failing = sum(1 for item in differences if min(item[2], item[3]) < 0)
            checker.expect(failing == 0, "%s at %s: worst unit port slack %.1f ps at %s; %d pins fail"
                           % (side, corner, worst, pin, failing))

    checker.finish()


if __name__ == "__main__":
    main()
