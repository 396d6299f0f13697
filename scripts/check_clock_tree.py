#!/usr/bin/env python3
"""Clock insertion and skew target check, flat"""

import argparse
import math
import re

from targets import Checker, number, read_summary, read_table

COLUMNS = ["kind", "pin", "late_ps", "early_ps"]


def main():
    parser = argparse.ArgumentParser(description="clock insertion delay and skew of the tiles and the unit")
    parser.add_argument("--session", required=True, help="flat session at SS")
    parser.add_argument("--tiles", type=int, default=16)
    parser.add_argument("--tile-insertion", type=float, default=380.0, help="ps, tile clock pin to a flop")
    parser.add_argument("--tile-skew", type=float, default=60.0, help="ps, within a tile")
    parser.add_argument("--unit-insertion", type=float, default=650.0, help="ps, unit clock pin to a flop")
    parser.add_argument("--unit-skew", type=float, default=120.0, help="ps, across the unit")
    args = parser.parse_args()
    checker = Checker("check_clock_tree")

    checker.say("reading %s" % args.session)
    summary = read_summary(checker, args.session)
    rows = read_table(checker, "%s/clock.tsv" % args.session, COLUMNS)
    if summary is None or rows is None:
        checker.finish()
    if summary.get("corner") != "SS" or summary.get("tiles") != "netlist":
        checker.cannot("%s is not a flat session at SS" % args.session)
        checker.finish()

    # sort the late arrivals by tile
    flops = {}
    entries = {}
    unclocked = []
    for kind, pin, late, early in rows:
        time = number(late)
        if time is None or math.isinf(time):
            unclocked.append(pin)
            continue
        match = re.match(r"tile\[(\d+)\]\.u_tile/", pin)
        owner = int(match.group(1)) if match else None
        if kind == "flop":
            flops.setdefault(owner, []).append(time)
        elif kind == "entry" and owner is not None:
            entries.setdefault(owner, []).append(time)
        else:
            checker.cannot("unparsed row %s %s" % (kind, pin))
    count = sum(len(times) for times in flops.values())
    checker.expect(not unclocked and str(count) == summary.get("flops"),
                   "%d flops with a clock arrival, of %s in the session (%d without%s)"
                   % (count, summary.get("flops"), len(unclocked), ", such as %s" % unclocked[0] if unclocked else ""))

    # judge each tile from its clock pin
    worst_insertion = (None, 0.0)
    worst_skew = (None, 0.0)
    for tile in range(args.tiles):
        if tile not in flops or tile not in entries:
            checker.cannot("tile %d has no flops or no clock entry" % tile)
            continue
        insertion = max(flops[tile]) - min(entries[tile])
        skew = max(flops[tile]) - min(flops[tile])
        checker.say("tile %d: clock pin at %.1f ps, %d flops at %.1f to %.1f ps, insertion %.1f, skew %.1f"
                    % (tile, min(entries[tile]), len(flops[tile]), min(flops[tile]), max(flops[tile]), insertion, skew))
        if insertion >= worst_insertion[1]:
            worst_insertion = (tile, insertion)
        if skew >= worst_skew[1]:
            worst_skew = (tile, skew)
    extra = sorted(set(flops) - set(range(args.tiles)) - {None})
    if extra:
        checker.cannot("flops of unknown tiles %s" % extra)
    if worst_insertion[0] is not None:
        checker.expect(worst_insertion[1] <= args.tile_insertion, "tile insertion %.1f ps at tile %d (at most %.0f)"
                       % (worst_insertion[1], worst_insertion[0], args.tile_insertion))
        checker.expect(worst_skew[1] <= args.tile_skew, "tile skew %.1f ps at tile %d (at most %.0f)"
                       % (worst_skew[1], worst_skew[0], args.tile_skew))

    # judge the unit from its clock port, tile flops included
    if None not in flops:
        checker.cannot("the unit has no flops of its own")
    if flops:
        every = [time for times in flops.values() for time in times]
        checker.expect(max(every) <= args.unit_insertion, "unit insertion %.1f ps over %d flops (at most %.0f)"
                       % (max(every), len(every), args.unit_insertion))
        checker.expect(max(every) - min(every) <= args.unit_skew, "unit skew %.1f ps, %.1f to %.1f (at most %.0f)"
                       % (max(every) - min(every), min(every), max(every), args.unit_skew))

    checker.finish()


if __name__ == "__main__":
    main()
