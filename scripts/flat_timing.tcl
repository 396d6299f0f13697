# Unit timing at one corner, flat or on the tile's views

set corner $::env(CORNER)
set out $::env(OUT)
set tile_view $::env(TILE_VIEW)
file mkdir $out
file delete -force $out/summary.tsv
puts "flat_timing: unit at $corner, tiles as $tile_view, into $out"

# Reference pins of the port budgets from the summary of a session on the views
proc read_reference {summary} {
  set channel [open $summary]
  set reference {}
  foreach line [split [read $channel] \n] {
    lassign [split $line \t] key value
    if {$key in {reference_core reference_axi}} {
      dict set reference [string range $key 10 end] $value
    }
  }
  close $channel
  if {[dict size $reference] != 2} {
    error "$summary gives no reference pins"
  }
  return $reference
}

if {[catch {

  # Read the cells of both flavours
  suppress_msg 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${flavour}_${corner}_nldm_2*.lib*]] {
      read_liberty $file
    }
  }

  # Link the unit, with the tiles as netlists or as their views
  if {$tile_view eq "netlist"} {
    read_verilog $::env(TILE_NETLIST)
  } else {
    read_liberty $::env(TILE_LIB)
  }
  read_verilog $::env(UNIT_NETLIST)
  link_design msu
  set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == msu_tile" *] { get_full_name $cell }]]
  if {[llength $tiles] != 16} {
    error "found [llength $tiles] tile instances, not 16"
  }
  puts "flat_timing: linked [sta::network_leaf_instance_count] cells and [llength $tiles] tiles"

  # Annotate the unit, then each tile under its own path
  proc read_parasitics {tiles} {
    read_spef $::env(UNIT_SPEF)
    if {$::env(TILE_VIEW) eq "netlist"} {
      foreach tile $tiles {
        read_spef -path $tile $::env(TILE_SPEF)
      }
    }
  }

  # On the views, read the unit's wires ahead of the constraints, which take the mean clock arrival
  # from them. Flat, the reference pins come from the session on the views, and each file is read
  # once: a second reading doubled the wire of tile nets that no timing had touched in between.
  if {$tile_view eq "netlist" && ![info exists ::env(PORT_REFERENCE)]} {
    error "a flat session needs the reference pins of a session on the views"
  }
  if {$tile_view ne "netlist"} {
    read_parasitics $tiles
  }

  # Read the functional constraints after the tree is built
  set ::clock_tree_built 1
  if {[info exists ::env(PORT_REFERENCE)]} {
    set port_reference [read_reference $::env(PORT_REFERENCE)]
  }
  source constraints/msu_func.sdc
  set_propagated_clock [all_clocks]
  set figures [list reference_core [get_full_name [lindex $core 3]] reference_axi [get_full_name [lindex $axi 3]]]
  puts "flat_timing: port budgets count from [dict get $figures reference_core] and [dict get $figures reference_axi]"

  # Read the parasitics after set_load in the SDC, which is timed wrongly until they are read again.
  # The tiles' files must follow the unit's, or every net that enters a tile loses its annotation.
  read_parasitics $tiles
  puts "flat_timing: parasitics read"

  # Stop on any net with loads and no parasitics. Drivers of dangling nets have none in the SPEF.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare {}
  foreach line [split $annotation \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin in {"" NULL}} {
      lappend bare $name
    } elseif {[$pin net] ne "NULL" && [llength [get_pins -quiet -of_objects [$pin net] -filter "direction == input"]]} {
      lappend bare $name
    }
  }
  if {[llength $bare] || ![regexp {Found (\d+) unannotated drivers} $annotation -> dangling]} {
    error "[llength $bare] driven nets without parasitics, such as [lindex $bare 0]"
  }
  puts "flat_timing: every loaded net annotated, $dangling dangling drivers aside"
  if {$tile_view eq "netlist"} {
    source scripts/wire_guard.tcl
    check_tile_wire $::env(TILE_SPEF) $tiles clknet_0_clk
  }
  lappend figures dangling_drivers $dangling

  # Write the worst paths
  report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 1 > $out/setup.rpt
  report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 > $out/hold.rpt
  foreach {side name} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
    if {$path eq ""} {
      error "no $name path"
    }
    lappend figures ${name}_slack_ps [format %.2f [get_property $path slack]]
    lappend figures ${name}_endpoint [get_full_name [get_property $path endpoint]]
  }
  puts "flat_timing: worst setup [dict get $figures setup_slack_ps] ps, hold [dict get $figures hold_slack_ps] ps"

  # Record the slack of every tile port, on the leaf pins just inside it where the tile is flat.
  # Read it without clock reconvergence pessimism removal: a pin's slack takes the removal credit
  # of the worst path at each endpoint that it reaches, and flat, the paths inside a tile share
  # more of its clock tree than the paths through its ports do, which showed up to 33 ps too much
  # slack at the ports. The views and flat timing share the same unit tree up to each tile's clock
  # pin, so the credit is equal on both sides for a path through a port.
  set sta_crpr_enabled 0
  set channel [open $out/boundary.tsv w]
  puts $channel "pin\tdirection\tsetup_ps\thold_ps"
  foreach tile $tiles {
    foreach pin [get_pins -of_objects [sta::find_instance $tile]] {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      if {[string match */clk $name]} {
        continue
      }
      if {$tile_view eq "netlist"} {
        set want [expr {$direction eq "input" ? "input" : "output"}]
        set inside [get_pins -quiet -of_objects [sta::find_net $name] -filter "direction == $want"]
      } else {
        set inside [list $pin]
      }
      set setup {}
      set hold {}
      foreach leaf $inside {
        lappend setup [get_property $leaf slack_max]
        lappend hold [get_property $leaf slack_min]
      }
      set setup [expr {[llength $setup] ? [tcl::mathfunc::min {*}$setup] : "none"}]
      set hold [expr {[llength $hold] ? [tcl::mathfunc::min {*}$hold] : "none"}]
      puts $channel "$name\t$direction\t$setup\t$hold"
    }
  }
  close $channel
  puts "flat_timing: wrote $out/boundary.tsv"

  # Record the clock arrival at every flop and at each tile's first clock cell
  if {$tile_view eq "netlist"} {
    set channel [open $out/clock.tsv w]
    puts $channel "kind\tpin\tlate_ps\tearly_ps"
    set flops 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
      puts $channel "flop\t[get_full_name $pin]\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]"
      incr flops
    }
    foreach tile $tiles {
      foreach leaf [get_pins -of_objects [sta::find_net $tile/clk] -filter "direction == input"] {
        puts $channel "entry\t[get_full_name $leaf]\t[get_property $leaf arrival_max_rise]\t[get_property $leaf arrival_min_rise]"
      }
    }
    close $channel
    lappend figures flops $flops
    puts "flat_timing: wrote $out/clock.tsv, $flops flops"
  }

  # Write the figures last, so that a session that stops early leaves none
  set channel [open $out/summary.tsv w]
  puts $channel "corner\t$corner"
  puts $channel "tiles\t$tile_view"
  dict for {key value} $figures {
    puts $channel "$key\t$value"
  }
  close $channel

} error]} {
  puts "flat_timing: FAIL $error"
  exit 1
}
puts "flat_timing: done"
