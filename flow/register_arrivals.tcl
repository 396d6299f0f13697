# Clock arrival at the registers of a placed stage, one corner a session

source flow/setup.tcl
source flow/respin_steps.tcl
read_db $build/$::env(STAGE).odb
apply_design_settings
read_corner $::env(CORNER)
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
estimate_parasitics -placement
report_register_arrivals $::env(OUT)
