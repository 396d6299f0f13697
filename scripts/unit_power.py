#!/usr/bin/env python3
"""Unit power at each corner"""

import argparse
import datetime
import json
import os
import re
import subprocess
import sys

LEVELS = {"msu_tile": 4, "msu": 5}

SESSION = """\
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners {corners}
foreach corner {{{corners}}} {{
  foreach flavour {{LVT SLVT}} {{
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{{SEQ,INVBUF,SIMPLE,AO,OA}}_${{flavour}}_${{corner}}_nldm_2*.lib*]] {{
      read_liberty -corner $corner $file
    }}
  }}
{macro_reads}}}
read_verilog {netlist}
link_design {level}
foreach corner {{{corners}}} {{
  read_spef -corner $corner {signoff}/{level}/parasitics/$corner.spef
}}
puts "unit_power: {level} linked, parasitics read"

# Drive and load the ports as the constraints do
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load {load_ff} [all_outputs]

# Annotate the workload's activity from sign-off
namespace eval ::so {{}}
source {signoff}/{level}/activity/activity.tcl

# Count the cell pins left without that activity
set pins 0
set missed 0
foreach pin [get_pins -quiet -of_objects [get_cells *]] {{
  if {{[get_property $pin direction] eq "internal" || [get_nets -quiet -of_objects $pin] eq ""}} {{
    continue
  }}
  incr pins
  if {{[lindex [get_property $pin activity] 2] ne "user"}} {{
    incr missed
  }}
}}
puts "unit_power: annotated $pins pins, $missed without activity"

# Report internal, switching, leakage and total power at each corner, in watts
foreach corner {{{corners}}} {{
  puts "unit_power: corner $corner [lrange [sta::design_power [sta::find_scene $corner]] 0 3]"
}}
"""


def drop_groups(text, name):
    """Remove every Liberty group of the given name, with its body."""
    while True:
        match = re.search(r"\n[ \t]*%s\s*\([^)]*\)\s*\{" % name, text)
        if not match:
            return text
        depth = 1
        for brace in re.finditer(r"[{}]", text[match.end():]):
            depth += 1 if brace.group() == "{" else -1
            if not depth:
                break
        if depth:
            sys.exit("unit_power: FAIL a %s group without its end" % name)
        text = text[:match.start()] + text[match.end() + brace.end():]


def copy_tile_views(args, out):
    """Copy the tile's views with their clock-to-output arcs made combinational and no power."""
    for corner in args.corners:
        with open(os.path.join(args.views, "msu_tile_%s.lib" % corner)) as handle:
            text = handle.read()
        # The timer's activity propagation stops at a register arc of a cell without flops, so the
        # top's cells behind tile outputs would keep no activity. The arcs carry no power data.
        text = text.replace("timing_type : rising_edge;", "timing_type : combinational;")

        # Drop the tile's own power, which the tile's session counts
        text = re.sub(r"\n[ \t]*cell_leakage_power\s*:[^;]*;", "", text)
        text = drop_groups(text, "internal_power")
        text = drop_groups(text, "leakage_power")
        if re.search(r"\b(cell_leakage_power|internal_power|leakage_power)\b", text):
            sys.exit("unit_power: FAIL the tile view at %s keeps power that its copy could not drop" % corner)
        with open(os.path.join(out, "msu_tile_%s.lib" % corner), "w") as handle:
            handle.write(text)


def run_level(level, args):
    """Run one level's session and return its power by corner, in mW."""
    out = os.path.join(args.out, level)
    os.makedirs(out, exist_ok=True)
    macro_reads = ""
    if level == "msu":
        copy_tile_views(args, out)
        macro_reads = "  read_liberty -corner $corner %s/msu_tile_${corner}.lib\n" % out
    session = SESSION.format(
        corners=" ".join(args.corners),
        macro_reads=macro_reads,
        netlist=os.path.join(args.signoff, level, "layout", "final.v"),
        level=level,
        signoff=args.signoff,
        load_ff=LEVELS[level],
    )
    script = os.path.join(out, "power.tcl")
    with open(script, "w") as handle:
        handle.write(session)
    log = os.path.join(out, "power.log")
    print("unit_power: timing session of %s at %s, log in %s" % (level, ", ".join(args.corners), log), flush=True)
    with open(log, "w") as handle:
        done = subprocess.run(["sta", "-no_init", "-threads", str(args.threads), "-exit", script],
                              stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.startswith("unit_power:")]
    for line in lines:
        print(line, flush=True)
    power = {}
    for line in lines:
        words = line.split()
        if words[1] == "annotated" and int(words[4]) > 0:
            sys.exit("unit_power: FAIL %s has %s pins without the workload's activity" % (level, words[4]))
        if words[1] == "corner":
            internal, switching, leakage, total = (float(value) * 1e3 for value in words[3:7])
            power[words[2]] = {"dynamic": internal + switching, "leakage": leakage, "total": total}
    if done.returncode != 0 or sorted(power) != sorted(args.corners):
        sys.exit("unit_power: FAIL the session of %s ended early, see %s" % (level, log))
    return power


def signoff_power(args, level):
    """Power at TT from a level's sign-off report, its macros left out."""
    with open(os.path.join(args.signoff, level, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    return figures["power_mw"] - figures.get("macro_power_mw", 0.0)


def run_facts(args, level):
    """Date, workload and clock period of a level's sign-off run."""
    with open(os.path.join(args.signoff, level, "parasitics", "TT.spef")) as handle:
        head = "".join(handle.readline() for _ in range(20))
    stamp = re.search(r'^\*DATE "([^"]+)"', head, re.M)
    if not stamp:
        sys.exit("unit_power: FAIL no *DATE in the TT parasitics of %s" % level)
    date = datetime.datetime.strptime(stamp.group(1), "%H:%M:%S %A %B %d, %Y").strftime("%Y-%m-%d %H:%M")

    # Read the workload and its clock from the power check
    with open(os.path.join(args.signoff, level, "report.json")) as handle:
        report = json.load(handle)
    items = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}
    run = re.search(r"on the run (\S+), mode (\w+)", items.get("total", ""))
    clock = re.search(r"runs clk at ([0-9.]+) ns", items.get("period/clk", ""))
    if not (run and clock and "workload_ns" in report["figures"]):
        sys.exit("unit_power: FAIL the power check of %s does not name its workload run and clock" % level)
    return {"date": date, "run": run.group(1), "mode": run.group(2), "period_ps": 1000 * float(clock.group(1)),
            "workload_ns": report["figures"]["workload_ns"]}


def layout_commits(args):
    """The commit of each level's layout that its sign-off run judged, which the run does not record."""
    if sorted(args.corners) != ["FF", "SS", "TT"]:
        sys.exit("unit_power: FAIL the views' table needs SS, TT and FF")
    commits = dict(entry.split("=", 1) for entry in args.layout_commit if "=" in entry)
    for level in LEVELS:
        found = subprocess.run(["git", "rev-parse", "--verify", "--quiet", "%s^{commit}" % commits.get(level, "")],
                               capture_output=True)
        if level not in commits or found.returncode != 0:
            sys.exit("unit_power: FAIL give the commit of the %s layout that sign-off judged, as --layout-commit %s=COMMIT"
                     % (level, level))
    return commits


def write_table(args, commits, tile, unit):
    """Write each level's power at each corner for its views, with where it comes from."""
    # The levels must have run the same workload at the same clock
    facts = {level: run_facts(args, level) for level in LEVELS}
    shared = {key: facts["msu_tile"][key] for key in ("run", "mode", "period_ps")}
    if any(facts["msu"][key] != value for key, value in shared.items()):
        sys.exit("unit_power: FAIL the sign-off runs of the tile and the unit differ in workload or clock")
    with open("designs/msu_tile.json") as handle:
        instance = json.load(handle)["bench"]["instance"]
    tile_run = "tile sign-off run of %s, layout of commit %s, activity of %s" % (
        facts["msu_tile"]["date"], commits["msu_tile"], instance)
    top_run = "unit sign-off run of %s, layout of commit %s" % (facts["msu"]["date"], commits["msu"])

    period = shared["period_ps"]
    with open(args.table, "w") as handle:
        handle.write("# Power of each level's views at the workload's activity, generated by scripts/unit_power.py\n")
        handle.write("# (make view-power-table) from the sign-off runs below. Regenerate it rather than edit it.\n")
        handle.write("# activity: the sign-off bench's workload run (%s, mode %s), %.0f ns at %.0f ps, "
                     "on each level's final netlist without cell delays\n"
                     % (shared["run"], shared["mode"], facts["msu"]["workload_ns"], period))
        handle.write("# run msu_tile: %s\n" % tile_run)
        handle.write("# run msu: %d tiles (%s) and the top (%s)\n" % (args.tiles, tile_run, top_run))
        handle.write("# period_ps: %.0f\n" % period)
        handle.write("level\tcorner\tleakage_mw\tdynamic_mw\tenergy_fj\n")
        for level, power in (("msu_tile", tile), ("msu", unit)):
            for corner in ("SS", "TT", "FF"):
                figures = power[corner]
                handle.write("%s\t%s\t%.6f\t%.4f\t%.1f\n" % (level, corner, figures["leakage"], figures["dynamic"],
                                                             figures["dynamic"] * period))
    print("unit_power: wrote %s for a %.0f ps clock" % (args.table, period))


def main():
    parser = argparse.ArgumentParser(description="power of the unit, sixteen tiles and the top, at each corner")
    parser.add_argument("--signoff", default="build/signoff", help="folder of both levels' sign-off runs")
    parser.add_argument("--views", default="build/msu_tile", help="folder of the tile's Liberty views")
    parser.add_argument("--out", default="build/integration/power")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--tiles", type=int, default=16)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--table", help="also write each level's power for its views into this table")
    parser.add_argument("--layout-commit", action="append", default=[], metavar="LEVEL=COMMIT",
                        help="commit of a level's layout that its sign-off run judged, for the table")
    args = parser.parse_args()
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    commits = layout_commits(args) if args.table else None

    tile = run_level("msu_tile", args)
    top = run_level("msu", args)

    # Check the typical corner against sign-off
    for level, power in (("msu_tile", tile), ("msu", top)):
        if "TT" not in power:
            continue
        reported = signoff_power(args, level)
        apart = abs(power["TT"]["total"] - reported) / reported
        print("unit_power: %s at TT %.4f mW, sign-off %.4f mW, %.2f%% apart" % (level, power["TT"]["total"], reported, 100 * apart))
        if apart > 0.01:
            sys.exit("unit_power: FAIL %s does not repeat its sign-off figure" % level)

    # Add sixteen tiles and the top
    rows = []
    unit = {}
    for corner in args.corners:
        unit[corner] = {kind: args.tiles * tile[corner][kind] + top[corner][kind]
                        for kind in ("dynamic", "leakage", "total")}
        rows.append([corner] + ["%.3f" % value for value in (
            tile[corner]["dynamic"], tile[corner]["leakage"], top[corner]["dynamic"], top[corner]["leakage"],
            unit[corner]["dynamic"], unit[corner]["leakage"], unit[corner]["total"])])
    header = ["corner", "tile_dynamic_mw", "tile_leakage_mw", "top_dynamic_mw", "top_leakage_mw",
              "unit_dynamic_mw", "unit_leakage_mw", "unit_total_mw"]
    summary = os.path.join(args.out, "summary.tsv")
    with open(summary, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
        handle.write("# tile: %s/msu_tile, final netlist, parasitics and workload activity of its sign-off run\n" % args.signoff)
        handle.write("# top: %s/msu, the same, with the tiles as %s/msu_tile_<corner>.lib, their power dropped\n" % (args.signoff, args.views))
        handle.write("# unit: %d tiles plus the top\n" % args.tiles)
    for row in [header] + rows:
        print("unit_power: " + "  ".join("%-16s" % value for value in row), flush=True)
    print("unit_power: wrote %s" % summary)
    if args.table:
        write_table(args, commits, tile, unit)


if __name__ == "__main__":
    main()
