# Trial placement

source flow/setup.tcl
open_stage 3_pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# Place for timing, with the tie cells kept beside their pins
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Repair slew, load and fanout, then setup
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_design_area

save_stage 7_place
