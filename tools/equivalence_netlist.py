#!/usr/bin/env python3
"""Netlist copy for the equivalence check"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a flat netlist without some output ports and pinless cells.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
parser.add_argument("--drop-cell", action="append", default=[], metavar="CELL")
args = parser.parse_args()

with open(args.source) as source:
    text = source.read()

# find the one module
headers = list(re.finditer(r"^module\s+(\S+)\s*\((.*?)\);", text, re.S | re.M))
if len(headers) != 1:
    sys.exit(f"{args.source}: {len(headers)} modules, a flat netlist has one")
header = headers[0]
ports = [port.strip() for port in header.group(2).split(",")]

# turn each removed output into a wire
for port in args.remove_port:
    if port not in ports:
        sys.exit(f"{args.source}: no port {port} in module {header.group(1)}")
    ports.remove(port)
    pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
    text, declared = pattern.subn(r"\1wire\2", text, count=1)
    if declared != 1:
        sys.exit(f"{args.source}: {port} is not declared as an output")
new_header = "module %s (%s);" % (header.group(1), ",\n    ".join(ports))
text = text[:header.start()] + new_header + text[header.end():]

# drop instances without pins, such as taps
for cell in args.drop_cell:
    pattern = re.compile(r"^\s*%s\s+\S+\s*\(\s*\)\s*;\n" % re.escape(cell), re.M)
    text, dropped = pattern.subn("", text)
    print(f"{args.target}: {dropped} {cell} dropped")

with open(args.target, "w") as target:
    target.write(text)
print(f"{args.target}: module {header.group(1)} with {len(ports)} ports, "
      f"{' '.join(args.remove_port) or 'no port'} removed")
