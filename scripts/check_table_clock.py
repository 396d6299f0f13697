#!/usr/bin/env python3
"""Table registers' clock arrival of the ECO'd tile against release 1.2's, by corner."""

import argparse
import statistics
import sys
from pathlib import Path


def read_arrivals(path):
    table = {}
    references = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["kind", "pin", "arrival_ps"]:
        raise ValueError(f"{path}: no header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: can't read '{line}'")
        kind, pin, arrival = fields
        if kind == "table":
            table[pin] = float(arrival)
        elif kind == "reference":
            references[pin] = float(arrival)
        else:
            raise ValueError(f"{path}:{number}: unknown kind '{kind}'")
    if not table:
        raise ValueError(f"{path}: no table registers")
    return table, references


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, type=Path, help="folder of release 1.2's arrivals")
    parser.add_argument("--after", required=True, type=Path, help="folder of the ECO'd tile's arrivals")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--limit", type=float, default=5.0, help="largest mean shift, ps")
    parser.add_argument("--table", type=Path, help="write the comparison here")
    args = parser.parse_args()

    rows = ["corner\ttable_before_ps\ttable_after_ps\tshift_mean_ps\tshift_min_ps\tshift_max_ps\t"
            "reference_before\treference_after\treference_before_ps\treference_after_ps"]
    failed = []
    for corner in args.corners:
        try:
            before, references_before = read_arrivals(args.before / f"{corner}.tsv")
            after, references_after = read_arrivals(args.after / f"{corner}.tsv")
        except (OSError, ValueError) as error:
            print(f"check_table_clock: FAIL can't run: {error}")
            return 1
        if set(before) != set(after):
            print(f"check_table_clock: FAIL can't run: the table registers differ at {corner}")
            return 1
        shifts = [after[pin] - before[pin] for pin in before]
        mean = statistics.mean(shifts)
        first_before = min(references_before, key=references_before.get)
        first_after = min(references_after, key=references_after.get)
        print(f"check_table_clock: {corner} {len(shifts)} table registers, mean "
              f"{statistics.mean(before.values()):.1f} -> {statistics.mean(after.values()):.1f} ps, "
              f"shift {mean:+.1f} ps ({min(shifts):+.1f} to {max(shifts):+.1f}); reference "
              f"{first_before} {references_before[first_before]:.1f} -> {first_after} "
              f"{references_after[first_after]:.1f} ps")
        rows.append(f"{corner}\t{statistics.mean(before.values()):.2f}\t{statistics.mean(after.values()):.2f}\t"
                    f"{mean:.2f}\t{min(shifts):.2f}\t{max(shifts):.2f}\t{first_before}\t{first_after}\t"
                    f"{references_before[first_before]:.2f}\t{references_after[first_after]:.2f}")
        if abs(mean) > args.limit:
            failed.append(f"{corner} {mean:+.1f} ps")
    if args.table:
        args.table.write_text("\n".join(rows) + "\n")
    if failed:
        print(f"check_table_clock: FAIL mean shift over {args.limit:g} ps at {', '.join(failed)}")
        return 1
    print(f"check_table_clock: PASS every corner within {args.limit:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
