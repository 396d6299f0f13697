# Steps of the tile ECO

proc leakage_mw {} {
  with_output_to_variable text {report_power -scene SS -digits 6}
  regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total
  return [expr {$total * 1e3}]
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "eco: no cell $name"
  }
  return $found
}

# Names as the database keeps them, with their brackets escaped
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc plain {name} {
  string map {\\ ""} $name
}

proc inst {name} {
  set found [[ord::get_db_block] findInst [escaped $name]]
  if {$found eq "NULL"} {
    error "eco: no instance $name"
  }
  return $found
}

proc net {name} {
  set found [[ord::get_db_block] findNet [escaped $name]]
  if {$found eq "NULL"} {
    error "eco: no net $name"
  }
  return $found
}

proc pin_net {inst_name pin} {
  set net [[[inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Add a cell at a point, to be legalized with the other new cells
proc add_cell {master_name name point} {
  set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] [escaped $name]]
  lassign $point x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [escaped $name]]
  lappend ::eco_nets $net
  return $net
}

proc touch {net} {
  if {$net ni $::eco_nets} {
    lappend ::eco_nets $net
  }
}

# Move load pins to another net
proc move_loads {iterms net} {
  foreach iterm $iterms {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  touch $net
}

proc attach {inst pin net} {
  [$inst findITerm $pin] connect $net
  touch $net
}

# Clock arrival at every table register, midway between early and late, by corner
proc table_arrivals {} {
  set arrivals {}
  foreach corner {SS FF} {
    foreach pin [get_pins -quiet {slice*.u_slice.table_entry*.entry_value*/CLK}] {
      with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
      if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "eco: no clock arrival at [get_full_name $pin] in $corner"
      }
      dict set arrivals $corner [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $arrivals
}

proc compare_arrivals {title before after} {
  foreach corner {SS FF} {
    set shifts {}
    dict for {pin time} [dict get $before $corner] {
      lappend shifts [expr {[dict get $after $corner $pin] - $time}]
    }
    set mean [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}]
    puts [format "table clock %s %s: %d registers, shift %.1f ps mean, %.1f to %.1f ps" $title $corner \
      [llength $shifts] $mean [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
  }
}

proc write_arrivals {arrivals file} {
  set channel [open $file w]
  dict for {corner times} $arrivals {
    dict for {pin time} $times {
      puts $channel "$corner\t$pin\t$time"
    }
  }
  close $channel
}

proc read_arrivals {file} {
  set arrivals {}
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] corner pin time
    dict set arrivals $corner $pin $time
  }
  close $channel
  return $arrivals
}

# Legalize the cells that are not held: start cells and the cells of earlier rounds stay
proc legalize {held} {
  connect_supplies
  set statuses {}
  foreach inst $held {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match CORE* [[$inst getMaster] getType]] && [$inst isPlaced]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Write the round's layout for the extractor
proc save_round {round} {
  save_stage tile_eco_$round
  write_def $::build/tile_eco_$round.def
}

# Route the changed nets again
proc reroute {stage} {
  global build min_routing_layer max_routing_layer
  foreach net $::eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $::eco_nets] nets routed again"
  set ::eco_nets {}
  global_route -end_incremental
  detailed_route -output_drc $build/${stage}_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  check_antennas
}
