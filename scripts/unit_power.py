#!/usr/bin/env python3
"""Unit power at each corner"""

import argparse
import json
import os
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


def copy_tile_views(args, out):
    """Copy the tile's views with their clock-to-output arcs made combinational."""
    for corner in args.corners:
        with open(os.path.join(args.views, "msu_tile_%s.lib" % corner)) as handle:
            text = handle.read()
        # The timer's activity propagation stops at a register arc of a cell without flops, so the
        # top's cells behind tile outputs would keep no activity. The arcs carry no power data.
        text = text.replace("timing_type : rising_edge;", "timing_type : combinational;")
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


def main():
    parser = argparse.ArgumentParser(description="power of the unit, sixteen tiles and the top, at each corner")
    parser.add_argument("--signoff", default="build/signoff", help="folder of both levels' sign-off runs")
    parser.add_argument("--views", default="build/msu_tile", help="folder of the tile's Liberty views")
    parser.add_argument("--out", default="build/integration/power")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--tiles", type=int, default=16)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")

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
    for corner in args.corners:
        unit = {kind: args.tiles * tile[corner][kind] + top[corner][kind] for kind in ("dynamic", "leakage", "total")}
        rows.append([corner] + ["%.3f" % value for value in (
            tile[corner]["dynamic"], tile[corner]["leakage"], top[corner]["dynamic"], top[corner]["leakage"],
            unit["dynamic"], unit["leakage"], unit["total"])])
    header = ["corner", "tile_dynamic_mw", "tile_leakage_mw", "top_dynamic_mw", "top_leakage_mw",
              "unit_dynamic_mw", "unit_leakage_mw", "unit_total_mw"]
    summary = os.path.join(args.out, "summary.tsv")
    with open(summary, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
        handle.write("# tile: %s/msu_tile, final netlist, parasitics and workload activity of its sign-off run\n" % args.signoff)
        handle.write("# top: %s/msu, the same, with the tiles as %s/msu_tile_<corner>.lib, no power of their own\n" % (args.signoff, args.views))
        handle.write("# unit: %d tiles plus the top\n" % args.tiles)
    for row in [header] + rows:
        print("unit_power: " + "  ".join("%-16s" % value for value in row), flush=True)
    print("unit_power: wrote %s" % summary)


if __name__ == "__main__":
    main()
