#!/usr/bin/env python3
"""Flat timing target check"""

import argparse

from targets import Checker, number, read_summary


def main():
    parser = argparse.ArgumentParser(description="setup at the slow corner and hold at the fast one, flat")
    parser.add_argument("--setup", required=True, help="flat session at SS")
    parser.add_argument("--hold", required=True, help="flat session at FF")
    parser.add_argument("--least-setup", type=float, default=0.0, help="ps")
    parser.add_argument("--least-hold", type=float, default=0.0, help="ps")
    args = parser.parse_args()
    checker = Checker("check_flat_timing")

    for side, folder, corner, least in (("setup", args.setup, "SS", args.least_setup),
                                        ("hold", args.hold, "FF", args.least_hold)):
        checker.say("reading %s/summary.tsv" % folder)
        summary = read_summary(checker, folder)
        if summary is None:
            continue
        if summary.get("corner") != corner or summary.get("tiles") != "netlist":
            checker.cannot("%s holds %s with tiles as %s, not a flat session at %s"
                           % (folder, summary.get("corner"), summary.get("tiles"), corner))
            continue
        slack = number(summary.get("%s_slack_ps" % side, ""))
        if slack is None:
            checker.cannot("%s has no %s slack" % (folder, side))
            continue
        checker.expect(slack >= least, "%s at %s, flat: %.1f ps (at least %.1f), %s"
                       % (side, corner, slack, least, summary.get("%s_endpoint" % side, "no endpoint")))

    checker.finish()


if __name__ == "__main__":
    main()
