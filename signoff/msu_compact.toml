include = "signoff/msu.limits.toml"
design = "designs/msu_compact.json"

[files]
synth = "build/respin/synth/msu/msu.v"
def = "build/msu_compact/12_finish.def"
gds = "build/msu_compact/msu.gds"

# Release 1.4's routed unit, whose ports and pins the chip team routes to. The north edge moves
# with the smaller outline, so the scan inputs keep their x and layer but not their y.
[frozen]
start = "build/msu_respin/12_finish.def"
keep = ["ports", "pins", "pin_order"]
except = ["scan_in*"]
reason = "release 1.5 places release 1.4's unit netlist in a smaller outline, with release 1.4's width, south pins and pin order; the scan inputs move with the north edge"

[[mode]]
name = "func"
sdc = ["constraints/msu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/msu_capture.sdc"]

[[macro]]
name = "msu_tile"
lef = "build/msu_tile_respin/msu_tile.lef"
gds = "build/msu_tile_respin/msu_tile.gds"
lib = { slow = "build/msu_tile_respin/msu_tile_SS.lib", typical = "build/msu_tile_respin/msu_tile_TT.lib", fast = "build/msu_tile_respin/msu_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# Fabric drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 5

# AXI clock enable, 405 ps inside the unit like the reset
[[timing.port]]
name = "axi_clk_en"
input_ns = [0.0, 0.495]

# Reset and the AXI4-Lite ports keep their budgets in shift
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.495]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.08]
output_ns = [0.0, 1.08]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.45]

# Scan ports, 40% of the cycle outside the unit
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.36]
