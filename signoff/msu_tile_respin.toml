include = "signoff/msu_tile.limits.toml"
design = "designs/msu_tile_respin.json"

[files]
synth = "build/respin/synth/msu_tile/msu_tile.v"
def = "build/msu_tile_respin/12_finish.def"
gds = "build/msu_tile_respin/msu_tile.gds"

# Release 1.2's routed tile, which the unit abuts sixteen times
[frozen]
start = "build/msu_tile/12_finish.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the tile is placed and routed again from the patched netlist behind release 1.2's ports, pins, pin order and outline, so that its abstract and the unit's floorplan and routing stand; its cells, clock tree and wires are new, since the branch gates, the conversion holds and their copies of the convert bit are placed beside their loads and the tree is built again around them"

[[mode]]
name = "func"
sdc = ["constraints/msu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msu_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/msu_tile_capture.sdc"]

[[inserted]]
hold = { scan_en_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# Tile edge budgets, derived in the budget notes: flop to flop buses take 200 ps
# inside, broadcasts arrive by 720 ps, the conversion loop splits its cycle
[[timing.port]]
name = "*"
input_ns = [0.02, 0.2]
output_ns = [0.0, 0.117]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "setup_in*"
input_ns = [0.02, 0.32]

[[timing.port]]
name = "convert_in*"
input_ns = [0.02, 0.52]

[[timing.port]]
name = "overflow_in*"
input_ns = [0.02, 0.72]

[[timing.port]]
name = "digit_in*"
input_ns = [0.02, 0.72]

[[timing.port]]
name = "control_in*"
input_ns = [0.02, 0.72]

[[timing.port]]
name = "setup_out*"
output_ns = [0.0, 0.573]

[[timing.port]]
name = "convert_out*"
output_ns = [0.0, 0.373]

[[timing.port]]
name = "operand_out*"
output_ns = [0.0, 0.693]

[[timing.port]]
name = "acc_out*"
output_ns = [0.0, 0.693]

[[timing.port]]
name = "overlap_out*"
output_ns = [0.0, 0.693]

[[timing.port]]
name = "spill_out*"
output_ns = [0.0, 0.693]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.693]
