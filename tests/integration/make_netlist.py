#!/usr/bin/env python3
"""Integration trial netlist"""

import argparse
import re

CELL = "_ASAP7_75t_L"
FLOP = "DFFHQNx1" + CELL


def read_pins(lef):
    """Signal pins of the unit's abstract as {name: direction}, buses split into bits."""
    pins = {}
    name = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"]:
                name = words[1]
            elif words[:1] == ["DIRECTION"] and name:
                pins[name] = words[1].lower()
            elif words[:1] == ["USE"] and name and words[1] in ("POWER", "GROUND"):
                del pins[name]
                name = None
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                name = None
    return pins


def bus_key(pin):
    match = re.match(r"(.*)\[(\d+)\]$", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, -1)


def net(name):
    return re.sub(r"[\[\]]", "_", name).rstrip("_")


class Netlist:
    def __init__(self):
        self.lines = []
        self.wires = set()
        self.cells = 0

    def cell(self, master, name, **pins):
        connections = ", ".join(".%s(%s)" % (pin, value) for pin, value in pins.items())
        self.lines.append("  %s %s (%s);" % (master, name, connections))
        for value in pins.values():
            self.wires.update(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", value))
        self.cells += 1


def stub(netlist, index, pins, reset, passes_reset):
    """Registers under one unit: AXI4-Lite on the gated clock, reset, enable and interrupt on core_clk.
    Returns the reset for the next stub, one core cycle later, where it passes one on."""
    prefix = "stub_%02d" % index
    unit = "u_unit_%02d" % index
    inputs = sorted((pin for pin, way in pins.items() if pin.startswith("s_axi_") and way == "input"), key=bus_key)
    outputs = sorted((pin for pin, way in pins.items() if pin.startswith("s_axi_") and way == "output"), key=bus_key)
    connections = {}
    gated = "%s_axi_clk" % prefix

    # Divide the clock by two with a gate, and send the same phase to the unit as axi_clk_en
    run = "%s_rst_n" % prefix
    phase_n = "%s_phase_n" % prefix
    netlist.cell(FLOP, "%s_rst_reg" % prefix, CLK="clk", D=reset, QN=run)
    if passes_reset:
        netlist.cell("INVx1" + CELL, "%s_rst_inv" % prefix, A=run, Y="%s_reset_next" % prefix)
    netlist.cell("AND2x2" + CELL, "%s_phase_next" % prefix, A=run, B=phase_n, Y="%s_phase_d" % prefix)
    netlist.cell(FLOP, "%s_phase_reg" % prefix, CLK="clk", D="%s_phase_d" % prefix, QN=phase_n)
    netlist.cell("INVx1" + CELL, "%s_phase_inv" % prefix, A=phase_n, Y="%s_phase" % prefix)
    netlist.cell("NAND2x1" + CELL, "%s_enable_next" % prefix, A=run, B=phase_n, Y="%s_enable_d" % prefix)
    netlist.cell(FLOP, "%s_axi_clk_en_reg" % prefix, CLK="clk", D="%s_enable_d" % prefix, QN="%s_axi_clk_en" % prefix)
    netlist.cell("ICGx1" + CELL, "%s_axi_gate" % prefix, CLK="clk", ENA="%s_phase" % prefix,
                 SE="%s_gate_tie" % prefix, GCLK=gated)
    netlist.cell("TIELOx1" + CELL, "%s_gate_tie_cell" % prefix, L="%s_gate_tie" % prefix)
    connections["rst_n"] = run
    connections["axi_clk_en"] = "%s_axi_clk_en" % prefix

    # Capture every AXI output and the interrupt
    for pin in outputs:
        wire = "%s_%s" % (prefix, net(pin))
        connections[pin] = wire
        netlist.cell(FLOP, "%s_%s_reg" % (prefix, net(pin)), CLK=gated, D=wire, QN=wire + "_q")
    connections["irq"] = "%s_irq" % prefix
    netlist.cell(FLOP, "%s_irq_reg" % prefix, CLK="clk", D="%s_irq" % prefix, QN="%s_irq_q" % prefix)

    # Drive every AXI input from a register that toggles on each AXI clock edge. A register loop
    # of its own keeps the fabric free of hold paths between registers on different clock leaves.
    for pin in inputs:
        wire = "%s_%s" % (prefix, net(pin))
        connections[pin] = wire
        netlist.cell(FLOP, "%s_%s_reg" % (prefix, net(pin)), CLK=gated, D=wire, QN=wire)

    # Hold the test controls at their functional values and tie the scan inputs low
    for pin in ("scan_en", "test_mode"):
        connections[pin] = "%s_%s_tie" % (prefix, pin)
        netlist.cell("TIELOx1" + CELL, "%s_%s_tie_cell" % (prefix, pin), L=connections[pin])
    for pin in sorted(pins, key=bus_key):
        if pin.startswith("scan_in"):
            connections[pin] = "%s_%s_tie" % (prefix, net(pin))
            netlist.cell("TIELOx1" + CELL, "%s_%s_tie_cell" % (prefix, net(pin)), L=connections[pin])
        elif pin.startswith("scan_out"):
            connections[pin] = ""

    connections["clk"] = "clk"
    missing = sorted(set(pins) - set(connections))
    if missing:
        raise SystemExit("make_netlist: unit pins without a connection: %s" % " ".join(missing))
    netlist.cell("msu", unit, **buses(connections))
    return "%s_reset_next" % prefix


def buses(connections):
    """Port connections by bus, each bus as a concatenation from its top bit; open buses stay empty."""
    grouped = {}
    for pin, wire in connections.items():
        base, bit = bus_key(pin)
        grouped.setdefault(base, {})[bit] = wire
    ports = {}
    for base, bits in sorted(grouped.items()):
        if -1 in bits:
            ports[base] = bits[-1]
        elif not any(bits.values()):
            ports[base] = ""
        else:
            ports[base] = "{%s}" % ", ".join(bits[bit] for bit in sorted(bits, reverse=True))
    return ports


def main():
    parser = argparse.ArgumentParser(description="write the integration trial's netlist")
    parser.add_argument("--lef", required=True, help="the unit's abstract")
    parser.add_argument("--units", type=int, default=24)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = read_pins(args.lef)
    directions = {way for way in pins.values()}
    if "clk" not in pins or directions - {"input", "output"}:
        raise SystemExit("make_netlist: %s does not read as the unit's abstract" % args.lef)

    netlist = Netlist()

    # Synchronize the chip reset in the middle of the row, and pass it from stub to stub towards
    # both ends, a register a unit, so that no reset path crosses more than one unit pitch
    netlist.cell(FLOP, "reset_sync_1", CLK="clk", D="rst_n", QN="reset_sync_1_q")
    netlist.cell(FLOP, "reset_sync_2", CLK="clk", D="reset_sync_1_q", QN="reset_sync_2_q")
    netlist.cell(FLOP, "reset_fanout_reg", CLK="clk", D="reset_sync_2_q", QN="reset_fanout")
    middle = args.units // 2
    reset = "reset_fanout"
    for index in range(middle, args.units):
        reset = stub(netlist, index, pins, reset, index < args.units - 1)
    reset = "reset_fanout"
    for index in reversed(range(middle)):
        reset = stub(netlist, index, pins, reset, index > 0)

    wires = sorted(netlist.wires - {"clk", "rst_n"})
    with open(args.out, "w") as handle:
        handle.write("// Integration trial, written by tests/integration/make_netlist.py from %s\n" % args.lef)
        handle.write("module msu_trial (clk, rst_n);\n  input clk;\n  input rst_n;\n")
        for wire in wires:
            handle.write("  wire %s;\n" % wire)
        handle.write("\n".join(netlist.lines) + "\nendmodule\n")
    print("make_netlist: %d units, %d cells, %d unit pins each, into %s"
          % (args.units, netlist.cells, len(pins), args.out))


if __name__ == "__main__":
    main()
