# Unit power in scan shift at one corner, flat

set corner $::env(CORNER)
set out $::env(OUT)
set activity $::env(ACTIVITY)
set scope $::env(SCOPE)
set least_cycles $::env(LEAST_CYCLES)
file mkdir $out
file delete -force $out/summary.tsv
puts "shift_power: unit at $corner, activity of $activity under $scope, into $out"

# Unescape a SAIF name. Instance names keep their escaped brackets, as the timer writes them.
proc saif_name {token instance} {
  if {$instance} {
    return [string map {\\. . \\$ $} $token]
  }
  return [string map {\\ {}} $token]
}

# Give the leaf pins and ports of each net in a net-level SAIF the net's activity
proc annotate_saif {path scope} {
  set to_user [sta::time_ui_sta 1.0]
  set depth [llength [split $scope /]]
  set channel [open $path]
  set stack {}
  set duration ""
  set timescale ""
  set nets 0
  set pins 0
  set missing {}
  set unknown 0
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }

    # Open and close scopes
    if {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
      lappend stack $name
      continue
    }
    if {$line in {(NET (SAIFILE}} {
      lappend stack {}
      continue
    }
    if {$line eq ")"} {
      if {![llength $stack]} {
        error "$path:$line_number closes a scope that was never opened"
      }
      set stack [lrange $stack 0 end-1]
      continue
    }

    # Read the header
    if {[regexp {^\(TIMESCALE\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\)$} $line -> multiplier unit]} {
      set timescale [expr {$multiplier * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
      continue
    }
    if {[regexp {^\(DURATION\s+(\d+)\)$} $line -> duration]} {
      continue
    }
    if {[regexp {^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)(\s.*)?\)$} $line]} {
      continue
    }

    # Take one net's toggle count and time at 1
    if {![regexp {^\((\S+)\s+(\(.*\))\)$} $line -> net states]} {
      error "$path:$line_number is not understood: $line"
    }
    set names [lsearch -all -inline -not -exact $stack {}]
    if {[join [lrange $names 0 $depth-1] /] ne $scope} {
      continue
    }
    if {$duration eq "" || $timescale eq "" || $duration == 0} {
      error "$path gives no duration or timescale ahead of its nets"
    }
    set counts {}
    foreach {-> key value} [regexp -all -inline {\((T0|T1|TX|TZ|TC|IG|TB)\s+(\d+)\)} $states] {
      dict set counts $key $value
    }
    if {![dict exists $counts TC] || ![dict exists $counts T1]} {
      error "$path:$line_number has no toggle count or time at 1: $line"
    }
    incr nets
    if {[dict exists $counts TX] && [dict get $counts TX] > 0} {
      incr unknown
    }

    # Find the net and its pins
    set instance [join [lmap name [lrange $names $depth end] { saif_name $name 1 }] /]
    set net_name [saif_name $net 0]
    set full [expr {$instance eq "" ? $net_name : "$instance/$net_name"}]
    set found [sta::find_net $full]
    if {$found in {"" NULL}} {
      lappend missing $full
      continue
    }
    set leaves [get_pins -quiet -of_objects $found -filter "is_hierarchical == 0"]
    if {$instance eq ""} {
      set port [sta::find_pin $net_name]
      if {$port ni {"" NULL} && [$port is_top_level_port]} {
        lappend leaves $port
      }
    }
    if {![llength $leaves]} {
      continue
    }
    set density [expr {[dict get $counts TC] / ($duration * $timescale) * $to_user}]
    set duty [expr {double([dict get $counts T1]) / $duration}]
    set_power_activity -pins $leaves -density $density -duty $duty
    incr pins [llength $leaves]
  }
  close $channel
  if {[llength $stack]} {
    error "$path ends inside a scope"
  }
  if {$duration eq ""} {
    error "$path gives no duration"
  }
  return [list nets $nets pins $pins missing $missing unknown $unknown window_ps [expr {$duration * $timescale * 1e12}]]
}

if {[catch {

  # Read the cells of both flavours
  suppress_msg 1212
  define_corners $corner
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${flavour}_${corner}_nldm_2*.lib*]] {
      read_liberty -corner $corner $file
    }
  }

  # Link the unit with its tiles as netlists
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(UNIT_NETLIST)
  link_design msu
  set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == msu_tile" *] { get_full_name $cell }]]
  if {[llength $tiles] != 16} {
    error "found [llength $tiles] tile instances, not 16"
  }
  puts "shift_power: linked [sta::network_leaf_instance_count] cells and [llength $tiles] tiles"

  # Read the shift constraints. Port delays take no reference pin, since power does not use them.
  set ::clock_tree_built 1
  set port_budgets 0
  source constraints/msu_shift.sdc
  set_propagated_clock [all_clocks]
  set period [get_property [get_clocks core_clk] period]
  if {[llength [all_clocks]] != 1 || $period != 5000} {
    error "the constraints give [llength [all_clocks]] clocks and a period of $period ps, not one clock of 5000 ps"
  }
  puts "shift_power: shift constraints read, core_clk [format %.0f $period] ps"

  # Annotate every pin from the simulated activity
  set figures [annotate_saif $activity $scope]
  set window [dict get $figures window_ps]
  set missing [dict get $figures missing]
  puts "shift_power: [dict get $figures nets] nets over [format %.1f [expr {$window / 1e3}]] ns,\
    [dict get $figures pins] pins annotated, [llength $missing] nets not in the design,\
    [dict get $figures unknown] nets unknown for part of the window"
  if {[llength $missing]} {
    error "nets of the activity file are not in the design, such as [lindex $missing 0]"
  }
  if {[dict get $figures pins] == 0} {
    error "the activity file annotated no pin"
  }
  if {![string is integer -strict $least_cycles] || $least_cycles < 1} {
    error "no longest chain to hold the window against ($least_cycles)"
  }
  if {$window < $least_cycles * $period} {
    error "the window of [format %.0f $window] ps is shorter than $least_cycles shift cycles"
  }

  # Sort the pins left without activity
  with_output_to_variable report {report_activity_annotation -report_unannotated}
  set bare {clock 0 scan 0 port 0 other 0 unconnected 0}
  set examples {}
  set listed 0
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "Unannotated pins:"} {
      set listed 1
      continue
    }
    if {!$listed || $name eq ""} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin in {"" NULL}} {
      error "the annotation report names $name, which is no pin"
    }
    if {[$pin is_top_level_port]} {
      set kind port
    } elseif {[$pin net] eq "NULL"} {
      set kind unconnected
    } elseif {[sta::is_clock $pin]} {
      set kind clock
    } elseif {[string match SDFH* [get_property [$pin instance] ref_name]]} {
      set kind scan
    } else {
      set kind other
    }
    dict incr bare $kind
    if {![dict exists $examples $kind]} {
      dict set examples $kind $name
    }
  }
  if {!$listed} {
    error "the annotation report lists no pins"
  }
  puts "shift_power: pins without activity: [dict get $bare clock] on the clock network,\
    [dict get $bare scan] on scan flops, [dict get $bare port] ports, [dict get $bare other] others,\
    [dict get $bare unconnected] unconnected"
  set gaps {}
  foreach {kind what} {clock "clock network pins" scan "scan flop pins" port "ports" other "other pins"} {
    if {[dict get $bare $kind]} {
      lappend gaps "[dict get $bare $kind] $what such as [dict get $examples $kind]"
    }
  }
  if {[llength $gaps]} {
    error "no activity on [join $gaps {, }]"
  }

  # Read the parasitics after the constraints, the unit's ahead of the tiles'
  read_spef $::env(UNIT_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }
  puts "shift_power: parasitics read"

  # Report power, in all and by group
  report_power -digits 6 > $out/power.rpt
  report_power -format json -digits 6 > $out/power.json
  set scene [sta::find_scene $corner]
  lassign [sta::design_power $scene] internal switching leakage total
  set tile_power {0 0 0 0}
  foreach tile $tiles {
    set tile_power [lmap sum $tile_power part [sta::instance_power [sta::find_instance $tile] $scene] { expr {$sum + $part} }]
  }
  lassign $tile_power tile_internal tile_switching tile_leakage
  puts "shift_power: internal [format %.3f [expr {$internal * 1e3}]] mW, switching [format %.3f [expr {$switching * 1e3}]] mW,\
    leakage [format %.3f [expr {$leakage * 1e3}]] mW, total [format %.3f [expr {$total * 1e3}]] mW"

  # Count the flops' clock pins by the activity that the timer used
  set origins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    lassign [get_property $pin activity] density duty origin
    dict incr origins $origin
    if {![info exists low] || $density < $low} {
      set low $density
    }
    if {![info exists high] || $density > $high} {
      set high $density
    }
  }
  puts "shift_power: flop clock pins by activity source: $origins, [format %.4g $low] to [format %.4g $high] per s"

  # Write the figures last, so that a session that stops early leaves none
  set channel [open $out/summary.tsv w]
  foreach {key value} [list \
    corner $corner \
    period_ps [format %.0f $period] \
    activity $activity \
    window_ns [format %.1f [expr {$window / 1e3}]] \
    nets [dict get $figures nets] \
    nets_unknown [dict get $figures unknown] \
    pins_annotated [dict get $figures pins] \
    pins_unconnected [dict get $bare unconnected] \
    clock_pins_file [expr {[dict exists $origins user] ? [dict get $origins user] : 0}] \
    clock_pins_timer [expr {[dict exists $origins clock] ? [dict get $origins clock] : 0}] \
    clock_density_low [format %.6g $low] \
    clock_density_high [format %.6g $high] \
    internal_mw [format %.4f [expr {$internal * 1e3}]] \
    switching_mw [format %.4f [expr {$switching * 1e3}]] \
    leakage_mw [format %.4f [expr {$leakage * 1e3}]] \
    total_mw [format %.4f [expr {$total * 1e3}]] \
    tiles_dynamic_mw [format %.4f [expr {($tile_internal + $tile_switching) * 1e3}]] \
    tiles_leakage_mw [format %.4f [expr {$tile_leakage * 1e3}]]] {
    puts $channel "$key\t$value"
  }
  close $channel

} error]} {
  puts "shift_power: FAIL $error"
  exit 1
}
puts "shift_power: wrote $out/summary.tsv"
