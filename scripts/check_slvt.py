#!/usr/bin/env python3
"""SLVT share target check"""

import argparse
import re

from targets import Checker

KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
APART = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")


def read_masters(checker, path, top):
    """The master of every instance in module top, or None."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        checker.cannot("%s (%s)" % (path, error.strerror))
        return None
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not module:
        checker.cannot("%s has no module %s" % (path, top))
        return None
    masters = []
    body = module.group(1).split(";", 1)[1]
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        if len(words) < 2 or "(" not in statement:
            checker.cannot("unparsed statement in %s: %s" % (path, " ".join(words)[:80]))
            return None
        masters.append(words[0])
    return masters


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in each level's final netlist")
    parser.add_argument("--netlist", nargs=2, action="append", required=True, metavar=("LEVEL", "PATH"))
    parser.add_argument("--most", type=float, default=32.0, help="percent of the standard cells")
    args = parser.parse_args()
    checker = Checker("check_slvt")
    counts = {}

    for level, path in args.netlist:
        checker.say("reading %s for %s" % (path, level))
        masters = read_masters(checker, path, level)
        if masters is None:
            continue
        cells = [master for master in masters if FLAVOUR.search(master) and not APART.match(master)]
        apart = sum(1 for master in masters if APART.match(master))
        macros = sum(1 for master in masters if master == "msu_tile")
        unknown = sorted({master for master in masters if not FLAVOUR.search(master) and master != "msu_tile"})
        if unknown:
            checker.cannot("%s instantiates masters of no ASAP7 flavour: %s" % (path, ", ".join(unknown[:5])))
            continue
        if not cells:
            checker.cannot("%s has no standard cells" % path)
            continue
        fast = sum(1 for master in cells if master.endswith("_SL"))
        share = 100.0 * fast / len(cells)
        checker.say("%s: %d standard cells, %d SLVT, %d fill and taps aside, %d tiles" % (level, len(cells), fast, apart, macros))
        checker.expect(share <= args.most, "%s SLVT share %.1f%% (at most %.0f%%)" % (level, share, args.most))
        counts[level] = (fast, len(cells), macros)

    # count the unit with its tiles
    if "msu" in counts and "msu_tile" in counts:
        tiles = counts["msu"][2]
        fast = counts["msu"][0] + tiles * counts["msu_tile"][0]
        cells = counts["msu"][1] + tiles * counts["msu_tile"][1]
        checker.expect(tiles > 0 and 100.0 * fast / cells <= args.most, "msu with its %d tiles SLVT share %.1f%% of %d cells (at most %.0f%%)"
                       % (tiles, 100.0 * fast / cells, cells, args.most))

    checker.finish()


if __name__ == "__main__":
    main()
