#!/usr/bin/env python3
"""Unit power on its views against the power script"""

import argparse
import sys

FIGURES = {"dynamic": "unit_dynamic_mw", "leakage": "unit_leakage_mw"}


def read_table(path, header):
    """Rows of a tab-separated table by their first field, past any comment lines."""
    rows = {}
    with open(path) as table:
        if table.readline().rstrip("\n").split("\t") != header:
            sys.exit(f"check_view_power: FAIL unexpected header in {path}")
        for line in table:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"check_view_power: FAIL unparsed line in {path}: {line.strip()}")
            rows[fields[0]] = dict(zip(header[1:], (float(value) for value in fields[1:])))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, help="summary.tsv of scripts/unit_power.py")
    parser.add_argument("--session", action="append", required=True, help="power.tsv of a session on a unit view")
    parser.add_argument("--most", type=float, default=5.0, help="largest gap, in percent")
    args = parser.parse_args()

    summary = read_table(args.summary, ["corner", "tile_dynamic_mw", "tile_leakage_mw", "top_dynamic_mw",
                                        "top_leakage_mw", "unit_dynamic_mw", "unit_leakage_mw", "unit_total_mw"])
    print(f"check_view_power: {args.summary} gives {', '.join(summary)}")

    # Compare each corner's figures
    failed = []
    print("check_view_power: corner  figure   view_mw  script_mw  gap")
    for path in args.session:
        sessions = read_table(path, ["corner", "dynamic_mw", "leakage_mw"])
        if len(sessions) != 1:
            sys.exit(f"check_view_power: FAIL {path} holds {len(sessions)} corners, not one")
        corner, view = next(iter(sessions.items()))
        if corner not in summary:
            sys.exit(f"check_view_power: FAIL the power script did not run {corner}")
        for figure, column in FIGURES.items():
            measured = view[f"{figure}_mw"]
            expected = summary[corner][column]
            if expected <= 0:
                sys.exit(f"check_view_power: FAIL the power script gives {corner} no {figure} power")
            gap = 100 * (measured - expected) / expected
            print(f"check_view_power: {corner:6}  {figure:7}  {measured:8.3f}  {expected:9.3f}  {gap:+.2f}%")
            if measured <= 0:
                failed.append(f"{corner} {figure}: the view gives none")
            elif abs(gap) > args.most:
                failed.append(f"{corner} {figure}: {gap:+.2f}%, more than {args.most}%")

    for failure in failed:
        print(f"check_view_power: FAIL {failure}")
    if failed:
        sys.exit(1)
    print(f"check_view_power: {len(args.session)} corners within {args.most}%")


if __name__ == "__main__":
    main()
