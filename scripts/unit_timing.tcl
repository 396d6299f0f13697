# One unit on a chip at one corner, flat or on the unit's views

set corner $::env(CORNER)
set out $::env(OUT)
set unit_view $::env(UNIT_VIEW)
file mkdir $out
file delete -force $out/summary.tsv
puts "unit_timing: one unit at $corner, as $unit_view, into $out"

if {[catch {

  # Read the cells of both flavours
  suppress_msg 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${flavour}_${corner}_nldm_2*.lib*]] {
      read_liberty $file
    }
  }

  # Link the unit flat as the top, or its view inside a chip that holds it alone. The flat unit's
  # ports then carry their own wires, which the view's pins stand for.
  if {$unit_view eq "netlist"} {
    read_verilog $::env(TILE_NETLIST)
    read_verilog $::env(UNIT_NETLIST)
    link_design msu
    set prefix ""
  } else {
    read_liberty $::env(UNIT_LIB)
    read_verilog tests/cases/views/one_unit.v
    link_design msu_chip
    set prefix u_unit/
  }
  set tiles [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == msu_tile" *] { get_full_name $cell }]]
  puts "unit_timing: linked [sta::network_leaf_instance_count] cells, [llength $tiles] tiles inside"
  if {$unit_view eq "netlist" && [llength $tiles] != 16} {
    error "found [llength $tiles] tile instances, not 16"
  }

  # Read the chip's constraints, then annotate the unit and each tile under its own path. Read the
  # files once and after the loads: a second reading doubled the wire capacitance of tile nets that
  # no timing had touched in between.
  source tests/cases/views/one_unit.sdc
  set_propagated_clock [all_clocks]
  if {$unit_view eq "netlist"} {
    read_spef $::env(UNIT_SPEF)
    foreach tile $tiles {
      read_spef -path $tile $::env(TILE_SPEF)
    }
  }

  # Stop on any loaded net without parasitics, and on a tile net whose wire counts twice
  if {$unit_view eq "netlist"} {
    source scripts/wire_guard.tcl
    check_tile_wire $::env(TILE_SPEF) $tiles clknet_0_clk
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
    if {[llength $bare]} {
      error "[llength $bare] driven nets without parasitics, such as [lindex $bare 0]"
    }
    puts "unit_timing: every loaded net annotated"
  }

  # Read port slack without pessimism removal, as for the tile ports
  set sta_crpr_enabled 0
  set channel [open $out/boundary.tsv w]
  puts $channel "pin\tdirection\tsetup_ps\thold_ps"
  set ports 0
  if {$unit_view eq "netlist"} {
    set pins [lsearch -all -inline -not -exact [lmap port [get_ports *] { get_full_name $port }] clk]
  } else {
    set pins [lsearch -all -inline -not -exact [lmap pin [get_pins u_unit/*] { get_full_name $pin }] u_unit/clk]
  }
  foreach name $pins {
    if {$unit_view eq "netlist"} {
      set direction [get_property [get_ports $name] direction]
      set want [expr {$direction eq "input" ? "input" : "output"}]
      set inside [get_pins -quiet -of_objects [get_nets $name] -filter "direction == $want"]
    } else {
      set pin [get_pins $name]
      set direction [get_property $pin direction]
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
    puts $channel "[string range $name [string length $prefix] end]\t$direction\t$setup\t$hold"
    incr ports
  }
  close $channel
  puts "unit_timing: wrote $out/boundary.tsv, $ports unit ports"

  # Write the figures last, so that a session that stops early leaves none
  set channel [open $out/summary.tsv w]
  puts $channel "corner\t$corner"
  puts $channel "blocks\t[expr {$unit_view eq "netlist" ? "netlist" : "liberty"}]"
  puts $channel "ports\t$ports"
  close $channel

} error]} {
  puts "unit_timing: FAIL $error"
  exit 1
}
puts "unit_timing: done"
