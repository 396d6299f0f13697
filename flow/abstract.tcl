# Abstract and timing view

source flow/setup.tcl
set corner $::env(CORNER)
read_db $build/12_finish.odb

# Time a parent on the blocks' finished views, which its layout flow may not have read
if {[info exists ::env(MACRO_LIB)]} {
  dict set macro_libs $corner $::env(MACRO_LIB)
}
read_corner $corner

# Time the view on the built tree and the extracted wires, without the port drivers,
# which would count into every arc
set no_port_drivers 1
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
read_spef $build/final.spef
report_clock_latency -digits 1
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.raw.lib

# Close every routing layer that the block uses
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
