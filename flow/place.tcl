# Timing-driven placement and repair

source flow/setup.tcl
open_stage 6_scan_stitch
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# Place again for timing from the first placement
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement

# Repair slew, load and fanout, then setup
repair_design
join_fences
detailed_placement
estimate_parasitics -placement
repair_timing -setup
join_fences
detailed_placement

# Stitch the chains again by the final places, since repair isolated scan inputs behind buffers
# and cells have moved, then mend setup by sizing alone to keep the chains as they are
source flow/scan.tcl
unstitch_chains
stitch_chains $scan_chains

# Buffer the ports that meet logic, now that the chains end where they will stay
source flow/port_buffers.tcl
buffer_logic_ports $port_buffer [list $clock_port]
connect_supplies

# Spread the unit's cells again before legalizing, and put the port buffers back on their ports.
# The control region fills the first channel, and the legalizer otherwise moved that channel's
# overflow up to 430 um north, repair buffers of the paths from tile 15 among them.
if {$respread_port_buffers} {
  global_placement -incremental -density $place_density
  return_port_buffers
}
join_fences
detailed_placement
estimate_parasitics -placement
repair_timing -setup -sequence {size vt_swap}
join_fences
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage 7_place
write_def $build/7_place.def
