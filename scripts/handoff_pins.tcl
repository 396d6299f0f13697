# Reference pins of the routed layout

set design $::env(DESIGN)
set sdc $::env(SDC)
set out $::env(OUT)
puts "handoff_pins: $design with $sdc at SS"

if {[catch {

  # Read the cells, the block views and the routed netlist with its parasitics
  suppress_msg 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${flavour}_SS_nldm_2*.lib*]] {
      read_liberty $file
    }
  }
  foreach view [split $::env(BLOCK_VIEWS)] {
    read_liberty $view
  }
  read_verilog $::env(NETLIST)
  link_design $design
  read_spef $::env(SPEF)

  # Constrain it on the built tree, as sign-off does
  set ::clock_tree_built 1
  source $sdc

  # Ask the helper again for each clock of the mode
  set channel [open $out.new w]
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "no reference pin for $clock"
    }
    set pin [get_full_name [lindex $words $at+1]]
    puts $channel "$clock\t$pin"
    puts "handoff_pins: $clock at $pin"
  }
  close $channel
  file rename -force $out.new $out

} error]} {
  puts "handoff_pins: FAIL $error"
  exit 1
}
