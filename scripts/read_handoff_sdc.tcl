# Hand-off constraints in a fresh session

set design $::env(DESIGN)
set sdc $::env(SDC)
puts "read_handoff_sdc: $sdc on $::env(NETLIST)"

if {[catch {

  # Read the cells, the block views and the routed netlist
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

  # Read the file alone and refuse any message it draws, such as a name that matches nothing
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} stop]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "read_sdc stopped: $stop"
  }
  set messages [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
  if {[llength $messages]} {
    error "[llength $messages] messages, the first: [lindex $messages 0]"
  }

  # Name the clocks that it made
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  puts "read_handoff_sdc: clocks [join $clocks {, }], read without a message"

} error]} {
  puts "read_handoff_sdc: FAIL $error"
  exit 1
}
