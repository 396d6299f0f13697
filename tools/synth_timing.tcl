# Timing of a synthesized level, and the tile's view

set level $::env(LEVEL)
set synth_dir $::env(SYNTH_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_names {L LVT R RVT SL SLVT}
puts "synth_timing: $level, slow corner of $::env(FLAVOURS)"
foreach flavour $::env(FLAVOURS) {
  set name [dict get $lib_names $flavour]
  foreach file [glob $lib_dir/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${name}_SS_nldm_2*.lib*] {
    read_liberty $file
  }
}
if {$level eq "msu"} {
  read_liberty $synth_dir/msu_tile/msu_tile.lib
}

read_verilog $synth_dir/$level/$level.v
link_design $level

# Leave the port drivers out, since the tile's view would count them in its arcs
set no_port_drivers 1
set mode func
source constraints/$level.sdc

# Report the worst paths, with ideal clocks and no wires
report_checks -path_delay max -group_path_count 3 -digits 1 > $synth_dir/$level/sta_setup.txt
report_checks -path_delay min -digits 1 > $synth_dir/$level/sta_hold.txt
report_worst_slack -max -digits 1
report_tns -digits 1

# Write the tile's view. Its arcs count from the registers' clock, as the budgets do, so zero the
# clock insertion that the writer adds, which the reader would take off the arcs once more.
if {$level eq "msu_tile"} {
  set view $synth_dir/msu_tile/msu_tile.lib
  write_timing_model -library_name msu_tile_synth $view
  set channel [open $view]
  set lines [split [read $channel] \n]
  close $channel
  set left 0
  set channel [open $view w]
  foreach line $lines {
    if {[string match "*timing_type : max_clock_tree_path;*" $line]} { set left 2 }
    if {$left && [regsub {values\("[0-9.eE+-]+"\)} $line {values("0.00000")} line]} { incr left -1 }
    puts $channel $line
  }
  close $channel
  puts "synth_timing: wrote $view"
}
