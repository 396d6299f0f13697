# Timing repair behind the clock tree

source flow/setup.tcl
source flow/corners.tcl
open_corners 8_cts
estimate_parasitics -placement
report_stage "before repair"

# Repair limits, then setup at SS and hold at both corners
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin
estimate_parasitics -placement
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "after repair"

save_stage 9_repair
