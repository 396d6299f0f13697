#!/usr/bin/env python3
"""Port checks of a timing view, set from the block's own timing session, and its power."""

import argparse
import gzip
import re
import sys
import textwrap

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall"}


def fail(message):
    print(f"correct_view: FAIL {message}")
    sys.exit(1)


def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\n  \}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"variable_(\d) : (\w+);", body))
        indices = {key: [float(x) for x in value.split(",")]
                   for key, value in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
        templates[match.group(1)] = (variables, indices)
    return templates


def bracket(axis, value):
    """Return the two grid points around value and the weight of the upper one."""
    if value <= axis[0]:
        return 0, 0, 0.0
    for upper in range(1, len(axis)):
        if value <= axis[upper]:
            return upper - 1, upper, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
    last = len(axis) - 1
    return last, last, 0.0


def lookup(rows, indices, variables, clock_slew, data_slew):
    if variables.get("1") != "related_pin_transition" or variables.get("2") != "constrained_pin_transition":
        fail(f"unexpected table variables {variables}")
    low_row, high_row, row_weight = bracket(indices["1"], clock_slew)
    low_col, high_col, col_weight = bracket(indices["2"], data_slew)
    top = rows[low_row][low_col] * (1 - col_weight) + rows[low_row][high_col] * col_weight
    bottom = rows[high_row][low_col] * (1 - col_weight) + rows[high_row][high_col] * col_weight
    return top * (1 - row_weight) + bottom * row_weight


def parse_rows(values):
    rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
    if not rows or len({len(row) for row in rows}) != 1:
        fail("a table with ragged or empty rows")
    return rows


def format_rows(rows):
    lines = ['"' + ",".join(f"{x:.2f}".rstrip("0").rstrip(".") for x in row) + '"' for row in rows]
    return "values(" + ",\\\n ".join(lines) + ");"


def read_driver(path, cell, slew):
    """Delay against load of the driver's output arc at the given input slew, rise and fall."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    start = text.find("cell (%s)" % cell)
    if start < 0:
        fail(f"{path} has no cell {cell}")
    body = text[start:text.find("\n  cell (", start + 10)]
    curves = {}
    for key in ("cell_rise", "cell_fall"):
        match = re.search(key + r' \(\w+\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \((.*?)\);',
                          body, re.S)
        if not match:
            fail(f"no {key} table for {cell} in {path}")
        slews = [float(x) for x in match.group(1).split(",")]
        loads = [float(x) for x in match.group(2).split(",")]
        rows = parse_rows(match.group(3))
        low, high, weight = bracket(slews, slew)
        delays = [a * (1 - weight) + b * weight for a, b in zip(rows[low], rows[high])]
        curves[key[5:]] = (loads, delays)
    return curves


def load_for(curve, added):
    """Load at which the driver's delay exceeds its delay at no load by the added delay."""
    loads, delays = curve
    slope = (delays[1] - delays[0]) / (loads[1] - loads[0])
    at_zero = delays[0] - slope * loads[0]

    def delay(load):
        if load <= loads[1]:
            return at_zero + slope * load
        low, high, weight = bracket(loads, load)
        return delays[low] * (1 - weight) + delays[high] * weight

    low, high = 0.0, loads[-1]
    if delay(high) - at_zero < added:
        fail(f"a drive delay of {added} ps lies beyond the driver's table")
    for _ in range(60):
        middle = (low + high) / 2
        if delay(middle) - at_zero < added:
            low = middle
        else:
            high = middle
    return (low + high) / 2


POWER_HEADER = ["level", "corner", "leakage_mw", "dynamic_mw", "energy_fj"]
POWER_UNITS = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}
CAPACITANCE_UNITS = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
VOLTAGE_UNITS = {"mV": 1e-3, "V": 1.0}


def read_power(path, level, corner):
    """One level's power at one corner, and the notes on its source, from the table of unit_power.py."""
    notes = {}
    rows = []
    with open(path) as table:
        for line in table:
            line = line.rstrip("\n")
            if line.startswith("#"):
                note = re.match(r"# (activity|period_ps|run \w+): (.+)$", line)
                if note:
                    notes[note.group(1)] = note.group(2)
                continue
            rows.append(line.split("\t"))
    if not rows or rows[0] != POWER_HEADER:
        fail(f"unexpected header in {path}")
    for row in rows[1:]:
        if len(row) != len(POWER_HEADER):
            fail(f"unparsed line in {path}: {' '.join(row)}")
    for key in ("activity", "period_ps", f"run {level}"):
        if key not in notes:
            fail(f"{path} does not give its {key}")
    found = [row for row in rows[1:] if row[:2] == [level, corner]]
    if len(found) != 1:
        fail(f"{path} has {len(found)} rows for {level} at {corner}")
    leakage, dynamic, energy = (float(value) for value in found[0][2:])
    period = float(notes["period_ps"])
    if leakage <= 0 or dynamic <= 0:
        fail(f"{path} gives {level} at {corner} no power")
    if abs(energy - dynamic * period) > 0.001 * energy:
        fail(f"{path} gives {level} at {corner} {energy} fJ, not its {dynamic} mW over {period} ps")
    return {"leakage_mw": leakage, "dynamic_mw": dynamic, "energy_fj": energy, "period_ps": period,
            "activity": notes["activity"], "run": notes[f"run {level}"]}


def group_end(text, start):
    """Index of the brace that closes the group opened at or after start."""
    depth = 0
    for brace in re.finditer(r"[{}]", text[start:]):
        depth += 1 if brace.group() == "{" else -1
        if not depth:
            return start + brace.start()
    fail("a group without its end")


def add_power(text, power, corner):
    """Give the view its leakage, and its dynamic power as the clock pin's energy in each cycle."""
    if re.search(r"\b(cell_leakage_power|leakage_power|internal_power)\b", text):
        fail("the view carries power already")
    cells = list(re.finditer(r'\n( *)cell \("?(\w+)"?\) \{', text))
    if len(cells) != 1:
        fail(f"the view has {len(cells)} cells, not one")
    level = cells[0].group(2)
    library = re.search(r"^library \((\w+)\)", text, re.M)
    if not library or not library.group(1).endswith("_" + corner):
        fail(f"the view's library is not one of the corner {corner}")

    # Read the units and the corner's conditions
    leakage_unit = re.search(r"leakage_power_unit : ([0-9.]+)(pW|nW|uW|mW|W);", text)
    capacitance_unit = re.search(r"capacitive_load_unit \(([0-9.]+), *(ff|pf|nf)\);", text, re.I)
    voltage_unit = re.search(r'voltage_unit : "([0-9.]+)(mV|V)";', text)
    voltage = re.search(r"nom_voltage : ([0-9.]+);", text)
    temperature = re.search(r"nom_temperature : ([-0-9.]+);", text)
    if not (leakage_unit and capacitance_unit and voltage_unit and voltage and temperature):
        fail("the view lacks its power, capacitance or voltage unit, or its nominal conditions")
    watts = float(leakage_unit.group(1)) * POWER_UNITS[leakage_unit.group(2)]
    joules = (float(capacitance_unit.group(1)) * CAPACITANCE_UNITS[capacitance_unit.group(2).lower()]
              * (float(voltage_unit.group(1)) * VOLTAGE_UNITS[voltage_unit.group(2)]) ** 2)
    leakage = power["leakage_mw"] * 1e-3 / watts
    energy = power["energy_fj"] * 1e-15 / joules

    # Find the clock pin and where its groups begin
    pins = list(re.finditer(r'\n( *)pin\("?clk"?\) \{', text))
    if len(pins) != 1:
        fail(f"the view has {len(pins)} pins clk, not one")
    pin_end = group_end(text, pins[0].start())
    body = text[pins[0].end():pin_end]
    if not re.search(r"\bclock : true;", body):
        fail("clk is not a clock pin")
    indent = pins[0].group(1) + "  "
    first_group = re.search(r"\n *\w+\([^)]*\) *\{", body)
    at = pins[0].end() + (first_group.start() if first_group else len(body.rstrip()))

    # Put the whole cycle's energy on the rising edge and none on the falling one. The timer
    # averages the two and counts that average at both edges of each cycle, and a tool that adds
    # each edge's own energy gets the same power.
    group = (f"\n{indent}internal_power() {{\n"
             f"{indent}  rise_power(scalar) {{\n{indent}    values(\"{energy:.1f}\");\n{indent}  }}\n"
             f"{indent}  fall_power(scalar) {{\n{indent}    values(\"0\");\n{indent}  }}\n"
             f"{indent}}}")
    text = text[:at] + group + text[at:]

    # Put the leakage with the cell's area
    area = re.search(r"\n( *)area : [0-9.eE+-]+;", text[cells[0].end():])
    if not area:
        fail(f"{level} has no area")
    at = cells[0].end() + area.end()
    text = text[:at] + f"\n{area.group(1)}cell_leakage_power : {leakage:.0f};" + text[at:]

    # Note the source above the cell, each figure on the line of its unit
    gigahertz = 1e3 / power["period_ps"]
    sentences = [
        f"Power at {corner}, {float(voltage.group(1)):.2f} V, {float(temperature.group(1)):.0f} C, with the clock "
        f"at {gigahertz:.2f} GHz ({power['period_ps']:.0f} ps).",
        f"Activity: {power['activity']}.",
        f"Figures: {power['run']}.",
        f"Leakage {power['leakage_mw']:.4f} mW. Dynamic power, internal and switching, {power['dynamic_mw']:.4f} mW, "
        f"as the energy of each cycle on the rising edge of clk.",
    ]
    margin = cells[0].group(1)
    lines = [textwrap.fill(re.sub(r"(\d) (ps|ns|mW|GHz|V|C)\b", "\\1\0\\2", sentence), 100,
                           initial_indent=margin + "   ", subsequent_indent=margin + "   ").replace("\0", " ")
             for sentence in sentences]
    comment = margin + "/*" + "\n".join(lines)[len(margin) + 2:] + " */"
    text = text[:cells[0].start()] + "\n" + comment + text[cells[0].start():]
    print(f"correct_view: {level} at {corner}, leakage {power['leakage_mw']:.4f} mW as {leakage:.0f}, "
          f"dynamic {power['dynamic_mw']:.4f} mW as {energy:.1f} on the rising edge of clk")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="Liberty view as the router wrote it")
    parser.add_argument("--checks", required=True, help="port checks from the block's timing session")
    parser.add_argument("--clock-slew", type=float, required=True)
    parser.add_argument("--data-slew", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--drives", help="delay that each input adds at a neighbour's buffer, from the timing session")
    parser.add_argument("--driver-lib", help="Liberty file of that buffer at the same corner")
    parser.add_argument("--driver", help="that buffer's cell")
    parser.add_argument("--power", help="table of each level's power at each corner, from unit_power.py")
    parser.add_argument("--corner", help="the view's corner, a row of that table")
    args = parser.parse_args()
    if args.power and not args.corner:
        fail("--power needs --corner")

    # Read the drive delays, and the load that gives each of them on a lumped pin
    effective = {}
    if args.drives:
        if not (args.driver_lib and args.driver):
            fail("--drives needs --driver-lib and --driver")
        curves = read_driver(args.driver_lib, args.driver, args.data_slew)
        with open(args.drives) as table:
            if table.readline().rstrip("\n").split("\t") != ["port", "drive_rise", "drive_fall"]:
                fail(f"unexpected header in {args.drives}")
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    fail(f"unparsed line in {args.drives}: {line.strip()}")
                effective[fields[0]] = {edge: load_for(curves[edge], float(value))
                                        for edge, value in zip(("rise", "fall"), fields[1:])}
        print(f"correct_view: {len(effective)} inputs driven by {args.driver}")

    # Read the measured checks
    measured = {}
    with open(args.checks) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["port", "setup_rise", "setup_fall", "hold_rise", "hold_fall"]:
            fail(f"unexpected header in {args.checks}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"unparsed line in {args.checks}: {line.strip()}")
            measured[fields[0]] = {key: (None if value == "none" else float(value))
                                   for key, value in zip(header[1:], fields[1:])}
    if not measured:
        fail(f"no ports in {args.checks}")
    print(f"correct_view: {len(measured)} inputs measured at clock slew {args.clock_slew} ps, data slew {args.data_slew} ps")

    text = open(args.view).read()
    templates = read_templates(text)
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'pin\("([^"]+)"\) \{', text)]
    if not starts:
        fail(f"no pins in {args.view}")

    # Shift each check table by the gap at the measured slews
    pieces = []
    last = 0
    report = ["port\tcheck\tedge\tview_ps\tsession_ps\tshift_ps"]
    seen = set()
    shifts = []
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        if name not in measured:
            continue
        block = text[start:end]
        seen.add(name)
        found = set()

        def shift_group(group):
            body = group.group(0)
            check_type = re.search(r"timing_type : (\w+);", body).group(1)
            if check_type not in CHECKS:
                return body
            check = CHECKS[check_type]

            def shift_table(table):
                edge = EDGES[table.group(1)]
                key = f"{check}_{edge}"
                target = measured[name][key]
                if (name, key) in found:
                    fail(f"{name} has two {key} tables")
                found.add((name, key))
                if target is None:
                    fail(f"{name} has a {key} table, but its timing session sees no such check")
                if table.group(2) not in templates:
                    fail(f"{name} uses the unknown template {table.group(2)}")
                variables, indices = templates[table.group(2)]
                rows = parse_rows(table.group(3))
                before = lookup(rows, indices, variables, args.clock_slew, args.data_slew)
                shift = target - before
                report.append(f"{name}\t{check}\t{edge}\t{before:.2f}\t{target:.2f}\t{shift:.2f}")
                shifts.append((abs(shift), name, key, shift))
                rows = [[value + shift for value in row] for row in rows]
                return f"{table.group(1)}({table.group(2)}) {{\n {format_rows(rows)}"

            return re.sub(r"(rise_constraint|fall_constraint)\((\w+)\) \{\s*(values\(.*?\);)",
                          shift_table, body, flags=re.S)

        block = re.sub(r"timing\(\) \{.*?\n      \}", shift_group, block, flags=re.S)

        # Give the pin the capacitance that the buffer sees through the input's wires
        if name in effective:
            head, rest = block.split("timing()", 1) if "timing()" in block else (block, None)
            before = {}
            for edge in ("rise", "fall"):
                listed = re.search(edge + r"_capacitance : ([-0-9.]+);", head)
                if not listed:
                    fail(f"{name} has no {edge}_capacitance")
                before[edge] = float(listed.group(1))
                # A lumped pin can't stand for a wire that reads slower than its whole capacitance
                effective[name][edge] = min(effective[name][edge], before[edge])
                ratio = effective[name][edge] / before[edge]
                head = re.sub(edge + r"_capacitance : [-0-9.]+;",
                              f"{edge}_capacitance : {effective[name][edge]:.6f};", head)
                head = re.sub(edge + r"_capacitance_range \(([-0-9.]+), ([-0-9.]+)\);",
                              lambda m: f"{edge}_capacitance_range ({float(m.group(1)) * ratio:.6f}, "
                                        f"{float(m.group(2)) * ratio:.6f});", head)
            head = re.sub(r"\n(\s*)capacitance : [-0-9.]+;",
                          lambda m: f"\n{m.group(1)}capacitance : {max(effective[name].values()):.4f};", head, count=1)
            block = head if rest is None else head + "timing()" + rest
            report.append(f"{name}\tcapacitance\trise\t{before['rise']:.3f}\t{effective[name]['rise']:.3f}\t"
                          f"{effective[name]['rise'] - before['rise']:.3f}")
            report.append(f"{name}\tcapacitance\tfall\t{before['fall']:.3f}\t{effective[name]['fall']:.3f}\t"
                          f"{effective[name]['fall'] - before['fall']:.3f}")
        for key, value in measured[name].items():
            if value is not None and (name, key) not in found:
                fail(f"the timing session sees a {key} check at {name}, which the view lacks")
        pieces.append(text[last:start])
        pieces.append(block)
        last = end
    pieces.append(text[last:])

    missing = sorted(set(measured) - seen)
    if missing:
        fail(f"{len(missing)} measured inputs are not in the view, such as {missing[0]}")

    # Add the level's power at this corner
    text = "".join(pieces)
    if args.power:
        cell = re.search(r'\n *cell \("?(\w+)"?\) \{', text)
        if not cell:
            fail(f"no cell in {args.view}")
        text = add_power(text, read_power(args.power, cell.group(1), args.corner), args.corner)

    with open(args.out, "w") as out:
        out.write(text)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")

    shifts.sort(reverse=True)
    over = sum(1 for shift in shifts if shift[0] > 1.0)
    print(f"correct_view: {len(shifts)} check tables, {over} moved by more than 1 ps")
    for _, name, key, shift in shifts[:5]:
        print(f"correct_view: {name} {key} moved by {shift:+.2f} ps")
    print(f"correct_view: wrote {args.out}")


if __name__ == "__main__":
    main()
