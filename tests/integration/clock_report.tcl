# Clock arrival at the units and the fabric

# Clock arrival at PIN midway between early and late, rising edge, in ps. The command is built
# before the capture, since OpenSTA runs the captured body in a scope of its own.
proc clock_arrival {pin args} {
  with_output_to_variable text [list report_arrival {*}$args -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc unit_clock_pins {} {
  return [get_pins u_unit_*/clk]
}

proc fabric_clock_pins {} {
  return [lmap cell [get_cells -filter "ref_name =~ DFFHQN*"] {get_pins [get_full_name $cell]/CLK}]
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Print the arrival at the units' clk pins and the fabric's registers, and the offset between
# them that the units' views ask for. Returns {unit_mean unit_min unit_max fabric_mean fabric_min fabric_max}.
proc report_tree_balance {args} {
  set units [spread [lmap pin [unit_clock_pins] {clock_arrival $pin {*}$args}]]
  set fabric [spread [lmap pin [fabric_clock_pins] {clock_arrival $pin {*}$args}]]
  puts [format "clock at %d unit clk pins: %.1f ps on average, %.1f to %.1f" \
    [llength [unit_clock_pins]] {*}$units]
  puts [format "clock at %d fabric registers: %.1f ps on average, %.1f to %.1f" \
    [llength [fabric_clock_pins]] {*}$fabric]
  puts [format "fabric registers behind the unit clk pins: %.1f ps on average" \
    [expr {[lindex $fabric 0] - [lindex $units 0]}]]
  return [concat $units $fabric]
}
