# Port checks from a block's own timing session

set corner $::env(CORNER)
set out $::env(OUT)
set clock_slew $::env(CLOCK_SLEW)
set data_slew $::env(DATA_SLEW)
set design $::env(DESIGN)
puts "port_checks: $design at $corner, clock slew $clock_slew ps, data slew $data_slew ps"

if {[catch {

  # Read the cells and the routed tile
  suppress_msg 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${flavour}_${corner}_nldm_2*.lib*]] {
      read_liberty $file
    }
  }
  foreach view [split $::env(BLOCK_VIEWS)] {
    read_liberty $view
  }
  read_verilog $::env(NETLIST)
  link_design $design
  read_spef $::env(SPEF)

  # Constrain it as the views are written, without port drivers
  set no_port_drivers 1
  set port_budgets 0
  set ::clock_tree_built 1
  source $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)

  # Time each input alone against the clock edge at the clock port, and leave outputs open so
  # that feed-through paths do not mask the checks at the registers
  set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] { get_full_name $port }] clk]
  set_input_transition $clock_slew [get_ports clk]
  set_input_transition $data_slew [get_ports $inputs]
  unset_input_delay [get_ports $inputs]
  set_input_delay 0 -clock core_clk [get_ports $inputs]
  set_false_path -to [all_outputs]

  # Drop the uncertainty, which the parent adds for itself, and the pessimism removal, which
  # a port's own paths never get and which a pin's slack would borrow from other paths
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set sta_crpr_enabled 0
  set period [get_property [get_clocks core_clk] period]

  # Write the setup and hold constraint of each input, rise and fall, where a register checks it
  set channel [open $out w]
  puts $channel "port\tsetup_rise\tsetup_fall\thold_rise\thold_fall"
  set written 0
  foreach name $inputs {
    set port [get_ports $name]

    # Skip the test controls that case analysis holds
    if {[sta::pin_case_logic_value [sta::find_pin $name]] in {0 1}} {
      puts "port_checks: $name is held by case analysis"
      continue
    }
    set row [list $name]
    foreach {property check} {slack_max_rise setup slack_max_fall setup slack_min_rise hold slack_min_fall hold} {
      set slack [get_property $port $property]
      if {$slack eq "INF" || abs($slack) > 1e20} {
        lappend row none
      } elseif {$check eq "setup"} {
        lappend row [format %.3f [expr {$period - $slack}]]
      } else {
        lappend row [format %.3f [expr {-$slack}]]
      }
    }
    puts $channel [join $row \t]
    incr written
  }
  close $channel
  puts "port_checks: wrote $written inputs to $out"

  # Drive each input from a neighbour's buffer without derates, and write the delay that the
  # input's own wires and pins add at the buffer
  if {[info exists ::env(DRIVER)]} {
    unset_timing_derate
    set driven [lsearch -all -inline -not -regexp $inputs {^(scan_en|test_mode)}]
    set_driving_cell -lib_cell $::env(DRIVER) -pin Y -input_transition_rise $data_slew \
      -input_transition_fall $data_slew [get_ports $driven]
    set channel [open $::env(DRIVE_OUT) w]
    puts $channel "port\tdrive_rise\tdrive_fall"
    foreach name $driven {
      set row [list $name]
      foreach edge {rise fall} {
        with_output_to_variable text [list report_checks -path_delay max -${edge}_from [get_ports $name] -format full -digits 3]
        if {![regexp {\n\s*([-0-9.]+)\s+[-0-9.]+\s+[v^] \S+ \(in\)} $text -> delay]} {
          error "no drive delay found for $name $edge"
        }
        lappend row $delay
      }
      puts $channel [join $row \t]
    }
    close $channel
    puts "port_checks: wrote the drive of [llength $driven] inputs from $::env(DRIVER) to $::env(DRIVE_OUT)"
  }

} error]} {
  puts "port_checks: FAIL $error"
  exit 1
}
