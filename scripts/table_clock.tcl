# Clock arrival at the table registers and the port reference pins

set corner $::env(CORNER)
set out $::env(OUT)
puts "table_clock: $::env(NETLIST) at $corner"

if {[catch {

  # Read the cells and the routed tile
  suppress_msg 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${flavour}_${corner}_nldm_2*.lib*]] {
      read_liberty $file
    }
  }
  read_verilog $::env(NETLIST)
  link_design msu_tile
  read_spef $::env(SPEF)

  # Constrain it as sign-off does, with the built tree
  set ::clock_tree_built 1
  source $::env(SDC)
  set_propagated_clock [all_clocks]

  # Write the rising arrival at every table register, midway between early and late
  set channel [open $out w]
  puts $channel "kind\tpin\tarrival_ps"
  set count 0
  foreach pin [get_pins -quiet {slice*.u_slice.table_entry*.entry_value*/CLK}] {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    puts $channel [format "table\t%s\t%.3f" [get_full_name $pin] [expr {($early + $late) / 2}]]
    incr count
  }
  if {$count == 0} {
    error "no table registers"
  }

  # Write the arrival at each reference pin of the output delays
  set sdc_file [file rootname $out].sdc
  write_sdc -digits 6 $sdc_file
  set references {}
  set sdc [open $sdc_file]
  foreach line [split [read $sdc] \n] {
    if {[regexp {^set_output_delay .*-reference_pin \[get_pins \{(\S+)\}\]} $line -> pin]} {
      dict set references $pin 1
    }
  }
  close $sdc
  if {[dict size $references] == 0} {
    error "no reference pins in the output delays"
  }
  foreach pin [dict keys $references] {
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
    regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    puts $channel [format "reference\t%s\t%.3f" $pin [expr {($early + $late) / 2}]]
  }
  close $channel
  puts "table_clock: $count table registers, [dict size $references] reference pins, wrote $out"

} message]} {
  puts "table_clock: FAIL $message"
  exit 1
}
