#!/usr/bin/env python3
"""Clock skew between the clock pins of neighbouring tiles"""

import argparse
import sys

TILES = 16


def read_arrivals(path):
    """Late and early arrival at each tile's clock pin, by tile index"""
    arrivals = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["tile", "pin", "late_ps", "early_ps"]:
        raise ValueError("%s has no header" % path)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError("%s line %d is not four fields" % (path, number))
        arrivals[int(fields[0])] = (float(fields[2]), float(fields[3]))
    if sorted(arrivals) != list(range(TILES)):
        raise ValueError("%s gives tiles %s, not 0 to %d" % (path, sorted(arrivals), TILES - 1))
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True)
    parser.add_argument("--most", type=float, default=8.0, help="largest skew between neighbours, ps")
    parser.add_argument("--table")
    args = parser.parse_args()

    failures = 0
    rows = []
    for corner, path in args.corner:
        try:
            arrivals = read_arrivals(path)
        except (OSError, ValueError) as error:
            print("check_neighbour_skew: FAIL %s: %s" % (corner, error))
            failures += 1
            continue
        worst = None
        for tile in range(TILES - 1):
            late = arrivals[tile + 1][0] - arrivals[tile][0]
            early = arrivals[tile + 1][1] - arrivals[tile][1]
            skew = max(abs(late), abs(early))
            rows.append((corner, tile, tile + 1, late, early))
            if worst is None or skew > worst[0]:
                worst = (skew, tile)
            if skew > args.most:
                print("check_neighbour_skew: FAIL %s tiles %d and %d: %.2f ps late, %.2f ps early (at most %.1f)"
                      % (corner, tile, tile + 1, late, early, args.most))
                failures += 1
        lates = [value[0] for value in arrivals.values()]
        print("check_neighbour_skew: %s worst neighbours %d and %d at %.2f ps, all pins within %.2f ps"
              % (corner, worst[1], worst[1] + 1, worst[0], max(lates) - min(lates)))
    if args.table:
        with open(args.table, "w") as table:
            table.write("corner\ttile\tneighbour\tlate_ps\tearly_ps\n")
            for row in rows:
                table.write("%s\t%d\t%d\t%.2f\t%.2f\n" % row)
    if failures:
        print("check_neighbour_skew: FAIL %d items" % failures)
        return 1
    print("check_neighbour_skew: pass, every pair of neighbours within %.1f ps at %s"
          % (args.most, ", ".join(corner for corner, path in args.corner)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
