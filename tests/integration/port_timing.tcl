# Trial timing at the unit ports, one corner

set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
file delete -force $out/summary.tsv
puts "port_timing: the routed trial at $corner into $out"

if {[catch {

  # Read the cells of both flavours and the unit's view at the corner
  suppress_msg 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${flavour}_${corner}_nldm_2*.lib*]] {
      read_liberty $file
    }
  }
  read_liberty $::env(HANDOFF)/msu_$corner.lib

  # Take the design from the routed database, or link the netlist written from it
  if {[info exists ::env(DB)]} {
    read_db $::env(DB)
    set source database
  } else {
    read_verilog $::env(NETLIST)
    link_design msu_trial
    set source netlist
  }
  set units [lsort [lmap cell [get_cells -filter "ref_name == msu" *] {get_full_name $cell}]]
  puts "port_timing: [llength $units] units from the $source"
  if {[llength $units] != $::env(UNITS)} {
    error "found [llength $units] units, not $::env(UNITS)"
  }

  # Read the constraints on the built tree, then the parasitics written from the routed database
  set ::clock_tree_built 1
  read_sdc tests/integration/msu_trial.sdc
  read_spef $::env(SPEF)

  # Stop on any loaded net without parasitics
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare {}
  foreach line [split $annotation \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend bare $name
      continue
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] driven nets without parasitics, such as [lindex $bare 0]"
  }
  puts "port_timing: every loaded net annotated"

  # Write the setup and hold slack of every unit pin but the clock
  set channel [open $out/ports.tsv w]
  puts $channel "pin\tdirection\tsetup_ps\thold_ps"
  set pins 0
  foreach unit $units {
    foreach pin [get_pins $unit/*] {
      set name [get_full_name $pin]
      if {$name eq "$unit/clk"} {
        continue
      }
      puts $channel "$name\t[get_property $pin direction]\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
      incr pins
    }
  }
  close $channel
  puts "port_timing: wrote $out/ports.tsv, $pins unit pins"

  # Measure the tree at the units and the fabric, and the worst slack of the whole trial
  source tests/integration/clock_report.tcl
  lassign [report_tree_balance] unit_mean unit_min unit_max fabric_mean fabric_min fabric_max
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "port_timing: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]

  # Write the figures last, so that a session that stops early leaves none
  set channel [open $out/summary.tsv w]
  foreach {key value} [list corner $corner source $source units [llength $units] pins $pins \
      unit_clock_mean_ps $unit_mean unit_clock_min_ps $unit_min unit_clock_max_ps $unit_max \
      fabric_clock_mean_ps $fabric_mean fabric_clock_min_ps $fabric_min fabric_clock_max_ps $fabric_max \
      worst_setup_ps $setup worst_hold_ps $hold] {
    puts $channel "$key\t$value"
  }
  close $channel

} error]} {
  puts "port_timing: FAIL $error"
  exit 1
}
puts "port_timing: done"
