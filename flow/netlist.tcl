# Placed netlist

source flow/setup.tcl
read_db $build/7_place.odb

# Write it beside the placed DEF
write_verilog $build/7_place.v
