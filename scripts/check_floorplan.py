#!/usr/bin/env python3
"""Floorplan and scan target check"""

import argparse
import re
import sys


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "CLASS" and name:
                    classes[name] = " ".join(w for w in words[1:] if w != ";")
    return classes


def sections(text, keyword):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (keyword, keyword), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";\n") if item.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["dbu"] = int(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(v) / design["dbu"] for v in die.groups()]
    design["rows"] = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, int(x), int(y), int(count_x), int(step_x)))
    design["components"] = {}
    for item in sections(text, "COMPONENTS"):
        words = item.replace("\n", " ").split()
        name, master = words[1], words[2]
        placed = None
        orientation = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                placed = (int(words[index + 2]) / design["dbu"], int(words[index + 3]) / design["dbu"])
                orientation = words[index + 5]
        design["components"][name] = (master, placed, orientation)
    design["pins"] = {}
    for item in sections(text, "PINS"):
        flat = item.replace("\n", " ")
        name = flat.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", flat)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", flat)
        use = re.search(r"\+ USE (\S+)", flat)
        direction = re.search(r"\+ DIRECTION (\S+)", flat)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / design["dbu"] if place else None,
            "y": int(place.group(2)) / design["dbu"] if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
        }
    design["nets"] = {}
    for item in sections(text, "NETS"):
        flat = item.replace("\n", " ")
        name = flat.split()[1]
        body = flat.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, what):
        print("check_floorplan: %s %s" % ("pass" if condition else "FAIL", what))
        if not condition:
            self.failures += 1


def is_buffer(design, component):
    return design["components"][component][0].startswith(("BUF", "HB"))


def is_inverter(design, component):
    return design["components"][component][0].startswith("INV")


def behind_buffers(design, net_of_pin, net, depth=8):
    """The nets that a net reaches directly, through buffers or through pairs of inverters, itself
    first. Repair may rebuffer a scan path with two inverters; a net behind an odd number of them
    carries the complement and is not returned."""
    nets = [net]
    seen = {(net, 0)}
    frontier = [(net, 0)]
    for _ in range(2 * depth):
        following = []
        for current, parity in frontier:
            for component, pin in design["nets"].get(current, []):
                if component == "PIN" or pin != "A":
                    continue
                if is_buffer(design, component):
                    step = 0
                elif is_inverter(design, component):
                    step = 1
                else:
                    continue
                output = net_of_pin.get((component, "Y"))
                state = (output, parity ^ step)
                if output and state not in seen:
                    seen.add(state)
                    following.append(state)
                    if state[1] == 0 and output not in nets:
                        nets.append(output)
        frontier = following
    return nets


def trace_chain(design, start_net, scan_in_pins, out_port):
    """Follow a chain from a net through scan inputs and the buffers and inverter pairs between them."""
    net_of_pin = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            net_of_pin[(component, pin)] = net
    net = start_net
    flops = []
    seen = set()
    while True:
        reached = behind_buffers(design, net_of_pin, net)
        scan_loads = [c for each in reached for c, p in design["nets"].get(each, []) if p in scan_in_pins and c != "PIN"]
        if not scan_loads:
            break
        component = scan_loads[0]
        if component in seen:
            return flops, False
        seen.add(component)
        flops.append(component)
        output = None
        for pin in ("QN", "Q"):
            if (component, pin) in net_of_pin:
                output = net_of_pin[(component, pin)]
                break
        if output is None:
            break
        net = output
    ends = any(("PIN", out_port) in design["nets"].get(each, []) for each in behind_buffers(design, net_of_pin, net))
    return flops, ends


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan target check")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", choices=["msu_tile", "msu"], required=True)
    parser.add_argument("--utilization", type=float, help="target utilization in percent")
    parser.add_argument("--utilization-tolerance", type=float, default=3.0)
    parser.add_argument("--aspect", nargs=2, type=float, help="least and most width over height")
    parser.add_argument("--most-height-over-width", type=float)
    parser.add_argument("--pin-layer", help="layer of every signal pin")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--tiles", type=int, default=16)
    parser.add_argument("--most-channel", type=float, default=10.0)
    parser.add_argument("--most-area", type=float, help="largest die area in um2")
    parser.add_argument("--width", type=float, help="die width in um")
    parser.add_argument("--settings", help="the level's flow settings")
    parser.add_argument("--top-layer", help="highest signal routing layer")
    args = parser.parse_args()

    checker = Checker()
    design = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    classes = read_lef_classes(args.lef)
    x0, y0, x1, y1 = design["die"]
    width = x1 - x0
    height = y1 - y0
    print("check_floorplan: %s die %.3f x %.3f um" % (args.level, width, height))

    # check outline
    if args.most_area:
        checker.expect(width * height <= args.most_area, "die area %.1f um2 (at most %.1f)" % (width * height, args.most_area))
    if args.width:
        checker.expect(abs(width - args.width) < 0.0005, "die width %.3f um (%.3f)" % (width, args.width))
    if args.aspect:
        aspect = width / height
        checker.expect(args.aspect[0] <= aspect <= args.aspect[1], "aspect %.2f within %.1f to %.1f" % (aspect, *args.aspect))
    if args.most_height_over_width:
        ratio = height / width
        checker.expect(ratio <= args.most_height_over_width, "height over width %.2f at most %.1f" % (ratio, args.most_height_over_width))

    # check utilization
    core_area = 0.0
    for site, x, y, count, step in design["rows"]:
        site_size = sizes.get(site)
        core_area += count * step / design["dbu"] * (site_size[1] if site_size else 0.27)
    cell_area = 0.0
    macro_area = 0.0
    for name, (master, placed, orientation) in design["components"].items():
        if master not in sizes:
            checker.expect(False, "master %s of %s has a LEF size" % (master, name))
            continue
        area = sizes[master][0] * sizes[master][1]
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            macro_area += area
        elif kind.startswith("CORE") and "SPACER" not in kind:
            cell_area += area
    if args.utilization is not None:
        utilization = 100.0 * cell_area / core_area if core_area else 0.0
        checker.expect(abs(utilization - args.utilization) <= args.utilization_tolerance,
                       "utilization %.1f%% within %.1f of %.1f%%" % (utilization, args.utilization_tolerance, args.utilization))

    # check pins
    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signal_pins.items()):
        if pin["x"] is None:
            checker.expect(False, "pin %s is placed" % name)
    if args.pin_layer:
        wrong = [n for n, p in signal_pins.items() if p["layer"] != args.pin_layer]
        checker.expect(not wrong, "every signal pin on %s (%d not)" % (args.pin_layer, len(wrong)))
    north = {n for n, p in signal_pins.items() if p["y"] is not None and abs(p["y"] - y1) < 1.0}
    south = {n for n, p in signal_pins.items() if p["y"] is not None and abs(p["y"] - y0) < 1.0}
    other = set(signal_pins) - north - south
    checker.expect(not other, "signal pins on the north and south edges only (%d elsewhere)" % len(other))

    if args.level == "msu_tile":
        pairs = 0
        unmatched = []
        for name in signal_pins:
            match = re.match(r"(.+)_in(\[\d+\])?$", name)
            if not match:
                continue
            partner = "%s_out%s" % (match.group(1), match.group(2) or "")
            if partner not in signal_pins:
                unmatched.append(name)
                continue
            pairs += 1
            a, b = signal_pins[name], signal_pins[partner]
            across = (name in north and partner in south) or (name in south and partner in north)
            if abs(a["x"] - b["x"]) > 0.001 or not across:
                unmatched.append(name)
        checker.expect(pairs > 0 and not unmatched, "%d pin pairs share x across the edges (%d do not)" % (pairs, len(unmatched)))
        clock = signal_pins.get("clk")
        checker.expect(clock is not None and "clk" in south and abs(clock["x"] - (x0 + x1) / 2) < 2.0, "clk at the centre of the south edge")

        # check chains
        scan_pins = {"SI"}
        complete = 0
        for chain in range(args.chains):
            port = "scan_in[%d]" % chain
            nets = [n for n, pins in design["nets"].items() if ("PIN", port) in pins]
            if not nets:
                continue
            flops, ends = trace_chain(design, nets[0], scan_pins, "scan_out[%d]" % chain)
            print("check_floorplan: chain %d has %d flops" % (chain, len(flops)))
            if flops and ends:
                complete += 1
        checker.expect(complete == args.chains, "%d of %d chains run from scan_in to scan_out" % (complete, args.chains))
    else:
        tiles = sorted(((placed[1], name, orientation) for name, (master, placed, orientation) in design["components"].items() if master == "msu_tile"), reverse=True)
        checker.expect(len(tiles) == args.tiles, "%d tiles placed" % len(tiles))
        checker.expect(all(o == "N" for _, _, o in tiles), "every tile in R0")
        tile_height = sizes.get("msu_tile", (0, 0))[1]
        channels = [tiles[i][0] - (tiles[i + 1][0] + tile_height) for i in range(len(tiles) - 1)]
        if channels:
            checker.expect(max(channels) <= args.most_channel and min(channels) >= 0, "channels %.2f to %.2f um" % (min(channels), max(channels)))
        scan = [n for n in signal_pins if n.startswith("scan_in")]
        checker.expect(scan and all(n in north for n in scan), "scan_in on the north edge")
        rest = [n for n in signal_pins if not n.startswith("scan_in")]
        checker.expect(all(n in south for n in rest), "other ports on the south edge")

    # check routing layers in the settings
    if args.settings and args.top_layer:
        with open(args.settings) as handle:
            settings = handle.read()
        layers = re.findall(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", settings)
        layers += re.findall(r"(?:max_routing_layer|MAX_ROUTING_LAYER)\S*\s+(\S+)", settings)
        found = [pair[1] if isinstance(pair, tuple) else pair for pair in layers]
        checker.expect(bool(found) and all(layer == args.top_layer for layer in found), "signal routing up to %s in the settings (%s)" % (args.top_layer, ", ".join(found) or "none found"))

    print("check_floorplan: %d failed" % checker.failures)
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
