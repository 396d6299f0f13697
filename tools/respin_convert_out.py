"""Differences of the patched tile's convert_out from an eqcheck report and its trace"""

import argparse
import collections
import json
import re
import sys


def bit_name(name):
    return re.sub(r"\\|\s", "", name)


def register_outputs(netlist):
    text = open(netlist).read()
    cells = re.finditer(r"\)\s+(\\?\S+)\s+\((.*?)\);", text, re.S)
    outputs = {}
    for cell in cells:
        output = re.search(r"\.Q\(\s*(\\?[^\s)]+)", cell.group(2))
        if output:
            outputs[bit_name(cell.group(1))] = bit_name(output.group(1))
    return outputs


def trace_values(vcd, wanted):
    codes = {}
    values = {}
    scope = None
    time = None
    for line in open(vcd):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope = words[2]
        elif words[0] == "$var" and (scope, words[4]) in wanted:
            codes[words[3]] = (scope, words[4])
        elif words[0].startswith("#"):
            time = int(words[0][1:])
        elif len(words) == 1 and words[0][0] in "01xz" and words[0][1:] in codes:
            values[codes[words[0][1:]]] = words[0][0]
    return time, values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True, help="the golden as the checker read it")
    parser.add_argument("--trace", required=True)
    parser.add_argument("--port", default="convert_out")
    parser.add_argument("--golden-bit", required=True, help="the golden's convert bit in the trace")
    parser.add_argument("--candidate-bit", required=True, help="the candidate's copy of it in the trace")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    report = json.load(open(args.report))
    diagnosis = report["diagnosis"]
    port = re.compile(re.escape(args.port) + r"\[\d+\]$")
    failures = []

    # take only a difference at the port, and the whole list of the points
    first = report["comparison"]["differences"][0]
    if not port.match(first["golden"]):
        failures.append(f"the first difference is at {first['golden']}, not at {args.port}")
    if diagnosis["failing_found"] != len(diagnosis["failing"]) or diagnosis["undecided"]:
        failures.append(f"the report lists {len(diagnosis['failing'])} of {diagnosis['failing_found']} points "
                        f"that differ, and {diagnosis['undecided']} undecided")

    # read the convert bit of both designs in the frame of the difference
    wanted = {("golden", args.golden_bit), ("candidate", args.candidate_bit)}
    frame, values = trace_values(args.trace, wanted)
    golden_bit = values.get(("golden", args.golden_bit))
    candidate_bit = values.get(("candidate", args.candidate_bit))
    print(f"{args.label}, {first['golden']} differs in frame {frame} of {first['frames']}, with the convert bit "
          f"{golden_bit} in the frozen tile ({args.golden_bit}) and {candidate_bit} in the patched one "
          f"({args.candidate_bit})")
    if frame != first["frames"] or golden_bit != "0" or candidate_bit != "0":
        failures.append("the difference is not in a cycle with the convert bit at 0 in both tiles")

    # split the points that differ into the port's bits and register inputs
    bits = sorted((point["golden"] for point in diagnosis["failing"] if port.match(point["golden"])),
                  key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
    others = [point["golden"] for point in diagnosis["failing"] if not port.match(point["golden"])]
    print(f"{args.label}, {len(bits)} bits of {args.port} differ: {', '.join(bits)}")

    # Name the registers that the diagnosis lists besides. It leaves the copies of the convert bit
    # without partner, so every register that they guard reads as different there.
    outputs = register_outputs(args.netlist)
    registers = collections.Counter()
    for point in others:
        cell, _, pin = point.partition(":")
        cell = cell.split("[")[0]
        if pin != "data" or cell not in outputs:
            failures.append(f"{point} is neither a bit of {args.port} nor a register input")
            continue
        registers[outputs[cell]] += 1
    if registers:
        unpaired = [entry["register"].split("$")[0] for entry in diagnosis["unmatched"] if entry["cause"] == "no partner"]
        print(f"{args.label}, the diagnosis also lists {len(others)} register inputs of "
              f"{', '.join(f'{name} ({count})' for name, count in sorted(registers.items()))}, "
              f"with {', '.join(unpaired) or 'no register'} left without partner")

    if failures:
        for failure in failures:
            print(f"{args.label}: {failure}")
        return 1
    print(f"{args.label}, {args.port} differs outside the conversion cycle, where slice 0's conversion inputs "
          "are held at 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
