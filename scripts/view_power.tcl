# Power of one unit on a chip, on the unit's view

set corner $::env(CORNER)
set out $::env(OUT)
file delete -force $out
puts "view_power: one unit at $corner on $::env(UNIT_LIB)"

if {[catch {

  # Link the chip with the unit's view alone
  read_liberty $::env(UNIT_LIB)
  read_verilog tests/cases/views/one_unit.v
  link_design msu_chip
  set units [get_cells -quiet -filter "ref_name == msu" *]
  if {[llength $units] != 1} {
    error "found [llength $units] units, not one"
  }
  puts "view_power: linked [get_full_name $units]"

  # Clock the unit at 1.11 GHz, as the chip does
  create_clock -name core_clk -period 900 [get_ports clk]

  # Report the power, which is the unit's alone
  report_power -digits 4
  lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
  set dynamic_mw [expr {($internal + $switching) * 1e3}]
  set leakage_mw [expr {$leakage * 1e3}]
  puts [format "view_power: %s dynamic %.4f mW, leakage %.4f mW" $corner $dynamic_mw $leakage_mw]

  # Write the figures
  set channel [open $out w]
  puts $channel "corner\tdynamic_mw\tleakage_mw"
  puts $channel [format "%s\t%.4f\t%.6f" $corner $dynamic_mw $leakage_mw]
  close $channel
  puts "view_power: wrote $out"

} message]} {
  puts "view_power: FAIL $message"
  exit 1
}
