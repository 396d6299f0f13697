# Feed-through hops of a block between abutted copies, flat or on the block's timing view

set corner $::env(CORNER)
set view $::env(TILE_VIEW)
set out $::env(OUT)
puts "feedthrough_hops: $::env(CELL) at $corner, copies as $view"

if {[catch {
  suppress_msg 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${flavour}_${corner}_nldm_2*.lib*]] {
      read_liberty $file
    }
  }
  if {$view eq "netlist"} {
    read_verilog $::env(TILE_NETLIST)
  } else {
    read_liberty $::env(TILE_LIB)
  }
  read_verilog $::env(CHAIN_VERILOG)
  link_design $::env(CELL)_chain
  set copies [lsort -dictionary [lmap cell [get_cells *] { get_full_name $cell }]]

  # The links' wires first, then each copy's own under its path
  read_spef $::env(CHAIN_SPEF)
  if {$view eq "netlist"} {
    foreach copy $copies {
      read_spef -path $copy $::env(TILE_SPEF)
    }
  }

  # Nominal delays from a neighbour's feed-through buffer into the first copy
  create_clock -name reference -period 1000
  set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] { get_full_name $port }] clk]
  set_input_delay 0 -clock reference [get_ports $inputs]
  set_driving_cell -lib_cell $::env(DRIVER) -pin Y -input_transition_rise $::env(DATA_SLEW) \
    -input_transition_fall $::env(DATA_SLEW) [get_ports $inputs]
  set_load $::env(LOAD) [all_outputs]

  # Time the chain before its pins are read
  report_checks -path_delay max -digits 2

  # The point of each copy where a hop ends: the output pin of a view, the leaf driver of the
  # output's net where the copy is flat
  proc hop_point {copy port} {
    if {$::view eq "netlist"} {
      set drivers [get_pins -quiet -of_objects [sta::find_net $copy/$port] -filter "direction == output"]
      if {[llength $drivers] != 1} {
        error "$copy/$port has [llength $drivers] drivers"
      }
      return [lindex $drivers 0]
    }
    return [get_pins $copy/$port]
  }

  # Each hop between the second and the third copy, where the slews have settled
  set channel [open $::env(ARCS)]
  gets $channel
  set rows {}
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] port related
    set first [hop_point [lindex $copies 1] $port]
    set second [hop_point [lindex $copies 2] $port]
    set row [list $port $related]
    foreach edge {rise fall} {
      set start [get_property $first arrival_max_$edge]
      set end [get_property $second arrival_max_$edge]
      if {![string is double -strict $start] || ![string is double -strict $end] || abs($end) > 1e6} {
        error "no $edge arrival at $port"
      }
      lappend row [format %.3f [expr {$end - $start}]] [format %.3f [get_property $second slew_max_$edge]]
    }
    lappend rows [join $row \t]
  }
  close $channel
  set channel [open $out w]
  puts $channel "out\tin\thop_rise\tslew_rise\thop_fall\tslew_fall"
  puts $channel [join $rows \n]
  close $channel
} error]} {
  puts "feedthrough_hops: FAIL $error"
  exit 1
}
puts "feedthrough_hops: wrote [llength $rows] hops to $out"
