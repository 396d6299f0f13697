#!/usr/bin/env python3
"""Cell counts at each bits-per-pass value"""

import argparse
import os
import re
import subprocess
import sys

DIGIT = 22
COEFF_BITS = 23
VALUE_BITS = 1056
SLICES = 3
TILES = 16
PLANNED = 22
REQUIRED_CELLS = 325000

# Placed cells of the routed build signed off at commit 54ea56b (runs/route-4.rst)
ROUTED_TILE = 16216
ROUTED_TOP = 10581

CELL = re.compile(r"^\s*\w+_ASAP7_75t_[A-Z]+\s", re.M)


def say(text):
    print("size_estimate: %s" % text, flush=True)


def fail(text):
    say("error: %s" % text)
    sys.exit(1)


def admitted():
    return [b for b in range(11, 45) if DIGIT % b == 0 or b % DIGIT == 0]


def digit_bits(b):
    """Widest digit: the top part of a split coefficient, or whole coefficients."""
    if DIGIT % b == 0:
        return b + 1
    return COEFF_BITS * (b // DIGIT)


def tile_sources():
    result = subprocess.run(["make", "-s", "--no-print-directory", "--eval=size-sources: ; @echo $(SYNTH_TILE_RTL)", "size-sources"],
                            capture_output=True, text=True)
    if result.returncode or not result.stdout.split():
        fail("can't read SYNTH_TILE_RTL from the Makefile")
    return result.stdout.split()


def copy_rtl(folder, sources, change):
    """Copy the tile RTL into folder, with one file changed, and return the copies."""
    os.makedirs(folder, exist_ok=True)
    copies = []
    changed = 0
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        new_text = change(os.path.basename(source), text)
        changed += new_text != text
        target = os.path.join(folder, os.path.basename(source))
        # Rewrite only what differs, so that make can skip a finished trial.
        old_text = None
        if os.path.exists(target):
            with open(target) as handle:
                old_text = handle.read()
        if old_text != new_text:
            with open(target, "w") as handle:
                handle.write(new_text)
        copies.append(target)
    if changed != 1:
        fail("%s: expected one changed file, got %d" % (folder, changed))
    return copies


def set_bits_per_pass(b):
    def change(name, text):
        if name != "msu_pkg.sv":
            return text
        new_text, count = re.subn(r"(parameter int BITS_PER_PASS = )\d+;", r"\g<1>%d;" % b, text)
        if count != 1:
            fail("msu_pkg.sv has no single BITS_PER_PASS")
        return new_text
    return change


def remove_product_tree(name, text):
    if name != "msu_product_tree.sv":
        return text
    ports = re.search(r"\bmodule\s+msu_product_tree\b.*?\);", text, re.S)
    if not ports or "product" not in ports.group(0):
        fail("msu_product_tree.sv has no product port")
    return text[:ports.end()] + "\n\n  assign product = '0;\n\nendmodule\n"


def synthesize(folder, goal, sources=None):
    command = ["make", "--no-print-directory", goal, "SYNTH_DIR=" + folder]
    if sources:
        command.append("SYNTH_TILE_RTL=" + " ".join(sources))
    say("running make %s SYNTH_DIR=%s%s" % (goal, folder, " with copies of the RTL" if sources else ""))
    result = subprocess.run(command, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith(("synth:", "worst", "tns")):
            say("  " + line)
    if result.returncode:
        print(result.stdout[-3000:] + result.stderr[-3000:], flush=True)
        fail("make %s failed in %s" % (goal, folder))


def count_cells(path):
    try:
        with open(path) as handle:
            count = len(CELL.findall(handle.read()))
    except OSError as error:
        fail("%s (%s)" % (path, error.strerror))
    if not count:
        fail("%s has no standard cells" % path)
    say("%s: %d cells" % (path, count))
    return count


def main():
    parser = argparse.ArgumentParser(description="tile and unit cells at each admitted bits per pass")
    parser.add_argument("--work", default="build/sizes", help="folder for the RTL copies and the trial syntheses")
    args = parser.parse_args()
    sources = tile_sources()

    # Synthesize both levels as planned
    planned_dir = os.path.join(args.work, "synth")
    synthesize(planned_dir, "synth")
    planned_tile = count_cells(os.path.join(planned_dir, "msu_tile", "msu_tile.v"))
    top = count_cells(os.path.join(planned_dir, "msu", "msu.v"))

    # Synthesize the tile with the product trees removed
    folder = os.path.join(args.work, "no_product")
    copies = copy_rtl(os.path.join(folder, "rtl"), sources, remove_product_tree)
    synthesize(folder, "synth-tile", copies)
    product_cells = planned_tile - count_cells(os.path.join(folder, "msu_tile", "msu_tile.v"))
    say("product trees and digit copy at b = %d: %d cells" % (PLANNED, product_cells))

    # Size the table at each b
    trial = {PLANNED: planned_tile}
    for b in admitted():
        if b == PLANNED:
            continue
        folder = os.path.join(args.work, "b%d" % b)
        copies = copy_rtl(os.path.join(folder, "rtl"), sources, set_bits_per_pass(b))
        synthesize(folder, "synth-tile", copies)
        trial[b] = count_cells(os.path.join(folder, "msu_tile", "msu_tile.v"))

    # Scale the digit side and add up the unit
    placement = ROUTED_TILE / planned_tile
    say("routed over synthesized tile at b = %d: %.4f" % (PLANNED, placement))
    print("# generated by scripts/size_estimate.py")
    print("\t".join(["b", "passes", "cycles", "digit_bits", "table_entries", "tile_trial", "tile",
                     "unit_synthesized", "unit_placed", "placed_vs_required"]))
    for b in admitted():
        width = digit_bits(b)
        growth = width - COEFF_BITS
        # Product trees scale with the digit; product rows, spill rows and the feed-through with each digit bit.
        tile = trial[b] + product_cells * growth / COEFF_BITS + (2 * 2 * SLICES + 1) * growth
        unit = TILES * tile + top
        if b == PLANNED:
            placed = TILES * ROUTED_TILE + ROUTED_TOP
        else:
            placed = TILES * tile * placement + ROUTED_TOP
        print("\t".join(str(field) for field in [
            b, VALUE_BITS // b, 2 * VALUE_BITS // b + 4, width, b + 4, trial[b], round(tile),
            round(unit), round(placed), "%+.1f%%" % (100.0 * (placed / REQUIRED_CELLS - 1))]), flush=True)


if __name__ == "__main__":
    main()
