#!/usr/bin/env python3
"""Set the feed-through arcs of a timing view to the hops that flat timing gives between abutted copies.

The view writer gives each feed-through arc two timing groups, up to 0.4 ps apart, and tables that
read a hop up to 0.7 ps slower than flat timing of the same copies does. A chain of sixteen copies
adds that up. Each arc here keeps one group, with the slower table of each kind over the groups,
and its delay tables moved by the difference between the flat hop and the hop on the view, edge by edge.
"""

import argparse
import csv
import re
import sys

DELAYS = {"cell_rise": "rise", "cell_fall": "fall"}


def fail(message):
    print(f"feedthrough_arcs: FAIL {message}")
    sys.exit(1)


def read_hops(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} has no hops")
    hops = {}
    for row in rows:
        try:
            hops[row["out"]] = (row["in"], float(row["hop_rise"]), float(row["hop_fall"]))
        except (KeyError, ValueError):
            fail(f"{path}: unreadable row {row}")
    return hops


def parse_values(body):
    rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', body)]
    if not rows or len({len(row) for row in rows}) != 1:
        fail("a table with ragged or empty rows")
    return rows


def format_values(rows):
    lines = ['"' + ",".join(f"{x:.2f}".rstrip("0").rstrip(".") for x in row) + '"' for row in rows]
    return "values(" + ",\\\n ".join(lines) + ");"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True)
    parser.add_argument("--flat-hops", required=True)
    parser.add_argument("--view-hops", required=True)
    parser.add_argument("--limit", type=float, default=3.0, help="largest shift, in ps, that is taken")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    flat = read_hops(args.flat_hops)
    view = read_hops(args.view_hops)
    if set(flat) != set(view):
        fail("the flat and the view sessions timed different arcs")
    with open(args.view) as handle:
        text = handle.read()

    pieces = re.split(r"(\n    pin\()", text)
    result = [pieces[0]]
    report = []
    seen = set()
    for index in range(1, len(pieces), 2):
        chunk = pieces[index + 1]
        name = chunk[:chunk.find(")")].strip('"')
        groups = [match for match in re.finditer(r"\n      timing\(\) \{(.*?)\n      \}", chunk, re.S)
                  if "timing_type : combinational;" in match.group(1)]
        if groups:
            if name not in flat:
                fail(f"{name} has a feed-through arc that no session timed")
            related, flat_rise, flat_fall = flat[name]
            _, view_rise, view_fall = view[name]
            shift = {"rise": flat_rise - view_rise, "fall": flat_fall - view_fall}
            for edge, value in shift.items():
                if abs(value) > args.limit:
                    fail(f"{name} {edge}: flat and view hops differ by {value:.2f} ps, over {args.limit}")

            # Keep one group, with the slower table of each kind over the groups and the delays
            # moved by the shift, and drop the others
            for group in groups:
                if f'related_pin : "{related}";' not in group.group(1):
                    fail(f"{name}: a feed-through group not related to {related}")
            tables = {}
            for group in groups:
                for kind, template, values in re.findall(
                        r"(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{\s*values\((.*?)\);",
                        group.group(1), re.S):
                    rows = parse_values(values)
                    mean = sum(map(sum, rows)) / sum(map(len, rows))
                    if kind not in tables or mean > tables[kind][2]:
                        tables[kind] = (template, rows, mean)
            if set(tables) != {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}:
                fail(f"{name}: a feed-through arc without all four tables")
            kept = groups[-1]
            body = kept.group(0)
            for kind, (template, rows, _) in tables.items():
                if kind in DELAYS:
                    rows = [[max(0.0, x + shift[DELAYS[kind]]) for x in row] for row in rows]
                body, count = re.subn(kind + r"\(\w+\) \{\s*values\(.*?\);",
                                      lambda match: f"{kind}({template}) {{\n {format_values(rows)}", body, flags=re.S)
                if count != 1:
                    fail(f"{name}: {count} {kind} tables in one group")
            dropped = [group.group(0) for group in groups if group is not kept]
            chunk = chunk.replace(kept.group(0), body)
            for text_of_group in dropped:
                chunk = chunk.replace(text_of_group, "", 1)
            report.append((name, related, view_rise, flat_rise, view_fall, flat_fall, len(groups)))
            seen.add(name)
        result.append(pieces[index])
        result.append(chunk)

    missing = set(flat) - seen
    if missing:
        fail(f"{len(missing)} timed arcs not in the view, such as {sorted(missing)[0]}")
    with open(args.out, "w") as handle:
        handle.write("".join(result))
    with open(args.report, "w") as handle:
        handle.write("out\tin\tview_rise\tflat_rise\tview_fall\tflat_fall\tgroups\n")
        for row in report:
            handle.write("\t".join([row[0], row[1]] + [f"{x:.3f}" for x in row[2:6]] + [str(row[6])]) + "\n")
    worst = max(report, key=lambda row: max(abs(row[3] - row[2]), abs(row[5] - row[4])))
    print(f"feedthrough_arcs: set {len(report)} feed-through arcs; largest shift "
          f"{max(abs(worst[3] - worst[2]), abs(worst[5] - worst[4])):.2f} ps at {worst[0]}")


if __name__ == "__main__":
    main()
