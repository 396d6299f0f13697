# Clock arrival at each tile's clock pin, on the tile's views

set corner $::env(CORNER)
set out $::env(OUT)
file delete -force $out
puts "tile_clock_pins: unit at $corner into $out"

if {[catch {

  # Read the cells, the tile's view and the unit
  suppress_msg 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${flavour}_${corner}_nldm_2*.lib*]] {
      read_liberty $file
    }
  }
  read_liberty $::env(TILE_LIB)
  read_verilog $::env(UNIT_NETLIST)
  link_design msu
  set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == msu_tile" *] { get_full_name $cell }]]
  if {[llength $tiles] != 16} {
    error "found [llength $tiles] tile instances, not 16"
  }

  # Time the routed wires under the functional constraints
  read_spef $::env(UNIT_SPEF)
  set ::clock_tree_built 1
  source constraints/msu_func.sdc
  set_propagated_clock [all_clocks]
  report_parasitic_annotation

  # Write the arrivals last, so that a session that stops early leaves no file
  set lines {}
  foreach tile $tiles {
    set pin [get_pins $tile/clk]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "$tile/clk has no clock arrival"
    }
    regexp {(\d+)} $tile -> index
    lappend lines [format "%d\t%s\t%.2f\t%.2f" $index $tile/clk $late $early]
  }
  set channel [open $out w]
  puts $channel "tile\tpin\tlate_ps\tearly_ps"
  puts $channel [join $lines \n]
  close $channel

} error]} {
  puts "tile_clock_pins: FAIL $error"
  exit 1
}
puts "tile_clock_pins: wrote $out, [llength $tiles] tiles"
