# First global placement

source flow/setup.tcl
read_db $build/4_scan_swap.odb
read_corner SS
set_dont_use $dont_use

# Place for wire length alone, as a map for the scan chains
global_placement -density $place_density
save_stage 5_global_place
