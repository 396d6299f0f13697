#!/usr/bin/env python3
"""Cells of routed tiles by threshold, and the hold buffers that repair added, from their DEF."""

import argparse
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)")


def census(path):
    counts = {"cells": 0, "LVT": 0, "SLVT": 0, "hold_buffers": 0}
    inside = False
    for line in path.read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = COMPONENT.match(line) if inside else None
        if not match:
            continue
        name, master = match.groups()
        if PHYSICAL.match(master):
            continue
        counts["cells"] += 1
        if master.endswith("_ASAP7_75t_SL"):
            counts["SLVT"] += 1
        elif master.endswith("_ASAP7_75t_L"):
            counts["LVT"] += 1
        else:
            raise ValueError(f"{path}: {name} is {master}, of no known threshold")
        if re.match(r"^hold\d+$", name):
            counts["hold_buffers"] += 1
    if not inside or counts["cells"] == 0:
        raise ValueError(f"{path}: no components")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tiles", nargs="+", help="NAME=DEF of each routed tile")
    parser.add_argument("--out", type=Path, help="write the table here")
    args = parser.parse_args()

    rows = ["tile\tcells\tLVT\tSLVT\tslvt_pct\thold_buffers"]
    for item in args.tiles:
        name, _, path = item.partition("=")
        try:
            counts = census(Path(path))
        except (OSError, ValueError) as error:
            print(f"tile_census: FAIL can't run: {error}")
            return 1
        share = 100.0 * counts["SLVT"] / counts["cells"]
        print(f"tile_census: {name} {counts['cells']} cells, {counts['LVT']} LVT, {counts['SLVT']} SLVT "
              f"({share:.1f}%), {counts['hold_buffers']} hold buffers")
        rows.append(f"{name}\t{counts['cells']}\t{counts['LVT']}\t{counts['SLVT']}\t{share:.2f}\t{counts['hold_buffers']}")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(rows) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
