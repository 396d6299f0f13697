#!/usr/bin/env python3
"""Mean clock arrival of a tile's table registers and of all its registers against a reference tile."""

import argparse
import statistics
import sys
from pathlib import Path


def read_arrivals(path):
    arrivals = {"table": {}, "other": {}}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["kind", "pin", "arrival_ps"]:
        raise ValueError(f"{path}: no header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in arrivals:
            raise ValueError(f"{path}:{number}: can't read '{line}'")
        arrivals[fields[0]][fields[1]] = float(fields[2])
    if not arrivals["table"] or not arrivals["other"]:
        raise ValueError(f"{path}: no table registers or no others")
    return arrivals


def means(arrivals):
    every = list(arrivals["table"].values()) + list(arrivals["other"].values())
    return {"table": statistics.mean(arrivals["table"].values()),
            "other": statistics.mean(arrivals["other"].values()),
            "all": statistics.mean(every)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, type=Path, help="folder of the reference tile's arrivals")
    parser.add_argument("--after", required=True, type=Path, help="folder of the new tile's arrivals")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--limit", type=float, default=5.0, help="largest shift of either mean, ps")
    parser.add_argument("--table", type=Path, help="write the comparison here")
    args = parser.parse_args()

    rows = ["corner\tgroup\tregisters_before\tregisters_after\tmean_before_ps\tmean_after_ps\tshift_ps"]
    failed = []
    for corner in args.corners:
        try:
            before = read_arrivals(args.before / f"{corner}.tsv")
            after = read_arrivals(args.after / f"{corner}.tsv")
        except (OSError, ValueError) as error:
            print(f"check_clock_arrival: FAIL can't run: {error}")
            return 1
        if set(before["table"]) != set(after["table"]):
            print(f"check_clock_arrival: FAIL can't run: the table registers differ at {corner}")
            return 1
        mean_before = means(before)
        mean_after = means(after)
        for group in ("table", "other", "all"):
            count_before = len(before[group]) if group != "all" else len(before["table"]) + len(before["other"])
            count_after = len(after[group]) if group != "all" else len(after["table"]) + len(after["other"])
            shift = mean_after[group] - mean_before[group]
            print(f"check_clock_arrival: {corner} {group} registers ({count_before} -> {count_after}) mean "
                  f"{mean_before[group]:.1f} -> {mean_after[group]:.1f} ps, shift {shift:+.1f} ps")
            rows.append(f"{corner}\t{group}\t{count_before}\t{count_after}\t{mean_before[group]:.2f}\t"
                        f"{mean_after[group]:.2f}\t{shift:.2f}")
            if group != "other" and abs(shift) > args.limit:
                failed.append(f"{corner} {group} {shift:+.1f} ps")
    if args.table:
        args.table.write_text("\n".join(rows) + "\n")
    if failed:
        print(f"check_clock_arrival: FAIL mean shift over {args.limit:g} ps at {', '.join(failed)}")
        return 1
    print(f"check_clock_arrival: PASS the table's and all registers' means within {args.limit:g} ps at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
