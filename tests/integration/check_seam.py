#!/usr/bin/env python3
"""DRC at the seam of two abutted units"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from targets import Checker  # noqa: E402

# Markers closer than this to a cut edge of a window may come from the cut itself, in um
CUT_MARGIN = 0.5
# Markers that coincide within this are the same, in um
SAME = 0.002


def piece_bounds(height, pieces, overlap):
    """The band that each piece answers for, and the window drawn around it."""
    bounds = []
    for index in range(pieces):
        bottom = index * height / pieces
        top = (index + 1) * height / pieces
        bounds.append((bottom, top, max(0.0, bottom - overlap), min(height, top + overlap)))
    return bounds


def read_markers(checker, path):
    """Markers of a KLayout report as (category, x0, y0, x1, y1), or None."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        checker.cannot("%s (%s)" % (path, error))
        return None
    items = root.find("items")
    top = root.findtext("top-cell")
    if items is None or not top:
        checker.cannot("%s has no items section or no top cell" % path)
        return None
    # name each category by its rule, which the deck leaves blank in one place
    rules = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            description = category.findtext("description") or name
            rules[name.strip("'")] = (name.strip() or description).split(" : ")[0].strip()
    markers = []
    for item in items:
        category = item.findtext("category", "").strip("'")
        category = rules.get(category, category)
        if item.findtext("cell") != top:
            checker.cannot("%s places a %s marker in the cell %s, not in the flat window %s"
                           % (path, category, item.findtext("cell"), top))
            return None
        numbers = []
        for value in item.iter("value"):
            text = value.text or ""
            numbers += [float(found) for found in re.findall(r"-?\d+(?:\.\d+)?", text.split(":", 1)[-1])]
        if not category or len(numbers) < 2 or len(numbers) % 2:
            checker.cannot("unparsed marker in %s: %s" % (path, ElementTree.tostring(item, encoding="unicode")[:200]))
            return None
        xs = numbers[0::2]
        ys = numbers[1::2]
        markers.append((category, min(xs), min(ys), max(xs), max(ys)))
    return markers


def near(value, line):
    return abs(value - line) < CUT_MARGIN


def main():
    parser = argparse.ArgumentParser(description="DRC markers at the seam of two abutted units")
    parser.add_argument("--folder", required=True, help="reports pair_N, west_N and east_N of each piece")
    parser.add_argument("--pitch", type=float, required=True, help="um")
    parser.add_argument("--side", type=float, required=True, help="window half width of the pair, um")
    parser.add_argument("--single-side", type=float, required=True, help="window half width of one copy, um")
    parser.add_argument("--height", type=float, required=True, help="um")
    parser.add_argument("--pieces", type=int, required=True)
    parser.add_argument("--overlap", type=float, required=True, help="um")
    parser.add_argument("--zone", type=float, default=2.0, help="half width of the seam zone, um")
    args = parser.parse_args()
    checker = Checker("check_seam")
    seam = args.pitch

    checker.expect(args.side >= 10.0 and args.single_side > args.zone + CUT_MARGIN,
                   "windows reach %.2f um each side of the seam, one copy alone %.2f um" % (args.side, args.single_side))
    induced = Counter()
    own_at_seam = Counter()
    own_inside = Counter()
    cut = 0
    examples = []
    for index, (bottom, top, low, high) in enumerate(piece_bounds(args.height, args.pieces, args.overlap)):
        cuts_y = [line for line in (low, high) if 0 < line < args.height]

        def placed(marker, cuts_x):
            category, x0, y0, x1, y1 = marker
            centre = (y0 + y1) / 2
            last = index == args.pieces - 1
            if not (bottom <= centre < top or (last and centre == top)):
                return "elsewhere"
            if any(near(x, line) for x in (x0, x1) for line in cuts_x) or \
               any(near(y, line) for y in (y0, y1) for line in cuts_y):
                return "cut"
            if x1 >= seam - args.zone and x0 <= seam + args.zone:
                return "seam"
            return "inside"

        reports = {}
        for copies in ("pair", "west", "east"):
            reports[copies] = read_markers(checker, "%s/%s_%d.lyrdb" % (args.folder, copies, index))
        if None in reports.values():
            continue

        singles = []
        for copies, line in (("west", seam - args.single_side), ("east", seam + args.single_side)):
            singles += [marker for marker in reports[copies] if placed(marker, [line]) == "seam"]
        pieces_induced = 0
        for marker in reports["pair"]:
            where = placed(marker, [seam - args.side, seam + args.side])
            if where == "cut":
                cut += 1
            elif where == "inside":
                own_inside[marker[0]] += 1
            elif where == "seam":
                same = [other for other in singles if other[0] == marker[0]
                        and all(abs(a - b) < SAME for a, b in zip(other[1:], marker[1:]))]
                if same:
                    own_at_seam[marker[0]] += 1
                else:
                    induced[marker[0]] += 1
                    pieces_induced += 1
                    if len(examples) < 5:
                        examples.append("%s at (%.3f %.3f) to (%.3f %.3f)" % marker)
        checker.say("piece %d, y %.3f to %.3f um: %d markers in the pair's window, %d at the seam that one copy "
                    "alone lacks" % (index, bottom, top, len(reports["pair"]), pieces_induced))

    checker.say("%d markers at cut edges, left out" % cut)
    for label, counts in (("away from the seam, more than %.1f um from it" % args.zone, own_inside),
                          ("the units' own at the seam, found with one copy alone too", own_at_seam)):
        if counts:
            checker.say("%s: %s" % (label, ", ".join("%s %d" % item for item in sorted(counts.items()))))
    for example in examples:
        checker.say("at the seam: %s" % example)
    checker.expect(not induced, "%d markers at the seam of two copies at a pitch of %.3f um that one copy alone "
                   "lacks%s" % (sum(induced.values()), args.pitch,
                                " (%s)" % ", ".join("%s %d" % item for item in sorted(induced.items())) if induced else ""))
    checker.finish()


if __name__ == "__main__":
    main()
