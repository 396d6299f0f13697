include = "signoff/msu.limits.toml"
design = "designs/msu.json"

[files]
synth = "build/synth/msu/msu.v"
def = "build/msu/7_place.def"
gds = "build/msu/msu.gds"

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
lef = "build/msu_tile/msu_tile.lef"
gds = "build/msu_tile/msu_tile.gds"
lib = { slow = "build/msu_tile/msu_tile_SS.lib", typical = "build/msu_tile/msu_tile_TT.lib", fast = "build/msu_tile/msu_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"
