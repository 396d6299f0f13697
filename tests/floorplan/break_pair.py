#!/usr/bin/env python3
"""Write a copy of a finished layout's DEF in which one scan path through a pair of inverters
carries the complement: the second inverter of the pair becomes a buffer. The floorplan check must
then find one chain fewer running from scan_in to scan_out."""

import argparse
import re
import sys

sys.path.insert(0, "scripts")
import check_floorplan  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_L")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = check_floorplan.read_def(args.def_file)
    driver = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            if pin in ("Y", "QN", "Q"):
                driver[net] = (component, pin)
    net_of_pin = {(component, pin): net for net, pins in design["nets"].items() for component, pin in pins}

    # An inverter whose input comes from an inverter that a flop's output feeds, and whose output
    # reaches a scan input
    found = None
    for net, pins in sorted(design["nets"].items()):
        if not any(pin == "SI" for _, pin in pins) or net not in driver:
            continue
        second, pin = driver[net]
        if pin != "Y" or not check_floorplan.is_inverter(design, second):
            continue
        first_net = net_of_pin.get((second, "A"))
        first = driver.get(first_net, (None, None))[0]
        if first is None or not check_floorplan.is_inverter(design, first):
            continue
        source = driver.get(net_of_pin.get((first, "A")), (None, None))
        if source[1] in ("QN", "Q"):
            found = second
            break
    if found is None:
        print("break_pair: FAIL no scan path through a pair of inverters in", args.def_file)
        sys.exit(1)

    with open(args.def_file) as handle:
        text = handle.read()
    pattern = re.compile(r"^(\s*- " + re.escape(found) + r" )(INV\w+)", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + args.buffer, text)
    if count != 1:
        print(f"break_pair: FAIL {found} not found once in the components")
        sys.exit(1)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"break_pair: {found} made a {args.buffer} in {args.out}")


if __name__ == "__main__":
    main()
