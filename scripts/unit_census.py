#!/usr/bin/env python3
"""Unit census: the top's cells and wires in the control region and each channel"""

import argparse
import collections
import re
import sys

FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUS = re.compile(r"^(.*?)(?:_in|_out)?(?:\[\d+\])?$")
TRUNK = re.compile(r"^clk_(pair|quad|half|split|repeat|trunk_root|delay)")


def fail(message):
    print("unit_census: FAIL " + message)
    sys.exit(1)


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Core rows' extent, components, nets with their pins, and each net's horizontal and vertical segments"""
    cells = {}
    nets = {}
    section = None
    units = 1000.0
    die = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        fail("%s has no DIEAREA" % path)
    die = [int(value) / units for value in match.groups()]
    rows = sorted({int(y) / units for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", text, re.M)})
    if len(rows) < 2:
        fail("%s has no rows" % path)
    height = min(high - low for low, high in zip(rows, rows[1:]))
    die = [die[0], rows[0], die[2], rows[-1] + height]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        fail("%s has no COMPONENTS" % path)
    for entry in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, master, _, x, y = match.groups()
            cells[name] = (master, int(x) / units, int(y) / units)
    net_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not net_section:
        fail("%s has no NETS" % path)
    for entry in net_section.group(1).split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, body = match.groups()
        head = body.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        segments = []
        for routed in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
            words = routed.split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", routed)
            if "RECT" in routed:
                continue
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                if previous is not None:
                    segments.append((layer, previous[0], previous[1], x, y))
                previous = (x, y)
        nets[name] = (pins, segments)
    return die, cells, nets


def bus_name(pin):
    return BUS.match(pin).group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tile", default="msu_tile")
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    if args.tile not in sizes:
        fail("no LEF gives the size of %s" % args.tile)
    die, cells, nets = read_def(args.def_file)
    print("unit_census: %s, %d components, %d nets" % (args.def_file, len(cells), len(nets)))
    tile_height = sizes[args.tile][1]
    die_width = die[2] - die[0]

    # Tiles from north to south, by the index in their names
    tiles = sorted(((int(re.search(r"(\d+)", name).group(1)), y) for name, (master, x, y) in cells.items()
                    if master == args.tile))
    if len(tiles) != 16:
        fail("found %d tiles, not 16" % len(tiles))
    bottoms = [y for index, y in tiles]
    regions = [("control", die[1], bottoms[15])]
    for index in range(15, 0, -1):
        regions.append(("channel %d/%d" % (index - 1, index), bottoms[index] + tile_height, bottoms[index - 1]))
    regions.append(("north", bottoms[0] + tile_height, die[3]))

    def region_of(y):
        for name, low, high in regions:
            if low - 1e-6 <= y < high - 1e-6:
                return name
        return None

    # Each top cell's net by the tile pins that its input and output nets reach through buffers
    pins_of_net = {}
    nets_of_cell = collections.defaultdict(list)
    for name, (pins, segments) in nets.items():
        pins_of_net[name] = pins
        for instance, pin in pins:
            nets_of_cell[instance].append(name)

    def reached_buses(start):
        seen_cells = {start}
        queue = [start]
        buses = set()
        while queue:
            instance = queue.pop()
            for net in nets_of_cell[instance]:
                for other, pin in pins_of_net[net]:
                    if other == "PIN":
                        buses.add("port " + bus_name(pin))
                    elif other in cells and cells[other][0] == args.tile:
                        buses.add(bus_name(pin))
                    elif other not in seen_cells and other in cells and re.match(r"^(BUF|INV|HB)", cells[other][0]) \
                            and not TRUNK.match(other):
                        seen_cells.add(other)
                        queue.append(other)
        return buses

    def kind_of(name, master):
        if master.startswith("TIE"):
            return "tie"
        if TRUNK.match(name):
            return "clock trunk"
        if name.startswith("clkbuf") or name.startswith("clkload"):
            return "clock tree"
        if name.startswith("scan_en_"):
            return "scan enable"
        if re.match(r"^hold\d+", name):
            return "hold buffer"
        if name.startswith("port_buffer"):
            return "port buffer"
        if re.match(r"^(BUF|INV|HB)", master):
            return "repair buffer"
        return "logic"

    census = collections.OrderedDict()
    fill = collections.Counter()
    hold_nets = collections.defaultdict(collections.Counter)
    for name, (master, x, y) in cells.items():
        if master == args.tile:
            continue
        region = region_of(y)
        if region is None:
            fail("cell %s at y %.3f lies in no region" % (name, y))
        if FILL.match(master):
            fill[region] += 1
            continue
        if master not in sizes:
            fail("no LEF gives the size of %s" % master)
        kind = kind_of(name, master)
        width, height = sizes[master]
        entry = census.setdefault((region, kind), [0, 0.0])
        entry[0] += 1
        entry[1] += width * height
        if kind in ("hold buffer", "repair buffer"):
            buses = reached_buses(name)
            hold_nets[(region, kind)][" ".join(sorted(buses)) or "none"] += 1

    # Horizontal wire in each channel, and the nets that cross it from tile to tile
    wires = collections.defaultdict(collections.Counter)
    wire_nets = collections.defaultdict(set)
    crossing = collections.Counter()
    for name, (pins, segments) in nets.items():
        crossed = set()
        for layer, x0, y0, x1, y1 in segments:
            if y0 == y1 and x0 != x1:
                region = region_of(y0)
                if region and region != "control":
                    wires[region][layer] += abs(x1 - x0)
                    wire_nets[region].add(name)
            elif x0 == x1 and y0 != y1:
                low, high = min(y0, y1), max(y0, y1)
                for region, bottom, top in regions[1:-1]:
                    if low <= bottom + 1e-6 and high >= top - 1e-6:
                        crossed.add(region)
        for region in crossed:
            crossing[region] += 1

    with open(args.out, "w") as out:
        out.write("release\tregion\theight_um\tkind\tcells\tarea_um2\tdetail\n")
        for region, low, high in regions:
            height = high - low
            kinds = [(kind, value) for (where, kind), value in census.items() if where == region]
            area = sum(value[1] for kind, value in kinds)
            count = sum(value[0] for kind, value in kinds)
            print("unit_census: %-14s %6.2f um, %4d cells, %7.2f um2 (%.1f%% of its area), %d fill and taps"
                  % (region, height, count, area, 100 * area / (height * die_width), fill[region]))
            for kind, (cells_of_kind, area_of_kind) in sorted(kinds):
                detail = ""
                if (region, kind) in hold_nets:
                    detail = ", ".join("%s %d" % item for item in sorted(hold_nets[(region, kind)].items()))
                out.write("%s\t%s\t%.3f\t%s\t%d\t%.3f\t%s\n"
                          % (args.label, region, height, kind, cells_of_kind, area_of_kind, detail))
            out.write("%s\t%s\t%.3f\tall cells\t%d\t%.3f\tdensity %.1f%%\n"
                      % (args.label, region, height, count, area, 100 * area / (height * die_width)))
            if region != "control":
                layers = ", ".join("%s %.1f um" % item for item in sorted(wires[region].items()))
                out.write("%s\t%s\t%.3f\thorizontal wire\t%d\t0\t%s\n"
                          % (args.label, region, height, len(wire_nets[region]), layers or "none"))
            if region not in ("control", "north"):
                out.write("%s\t%s\t%.3f\tnets crossing\t%d\t0\t\n" % (args.label, region, height, crossing[region]))
    print("unit_census: wrote %s" % args.out)


if __name__ == "__main__":
    main()
