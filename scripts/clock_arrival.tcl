# Clock arrival at every register of a routed tile

set corner $::env(CORNER)
set out $::env(OUT)
puts "clock_arrival: $::env(NETLIST) at $corner"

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

  # Write the rising arrival at every register, midway between early and late
  set table [dict create]
  foreach pin [get_pins -quiet {slice*.u_slice.table_entry*.entry_value*/CLK}] {
    dict set table [get_full_name $pin] 1
  }
  if {[dict size $table] == 0} {
    error "no table registers"
  }
  set channel [open $out w]
  puts $channel "kind\tpin\tarrival_ps"
  set count 0
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no clock arrival at $name"
    }
    set kind [expr {[dict exists $table $name] ? "table" : "other"}]
    puts $channel [format "%s\t%s\t%.3f" $kind $name [expr {($early + $late) / 2}]]
    incr count
  }
  close $channel
  puts "clock_arrival: $count registers, [dict size $table] of them in the table, wrote $out"

} message]} {
  puts "clock_arrival: FAIL $message"
  exit 1
}
