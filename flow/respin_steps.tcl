# Release 1.4 tile steps

# Print the mean clock arrival of the table registers, of the rest and of all registers at each
# loaded corner, midway between early and late, and write each register's to OUT if given
proc report_register_arrivals {{out ""}} {
  set table [dict create]
  foreach pin [get_pins {slice*.u_slice.table_entry*.entry_value*/CLK}] {
    dict set table [get_full_name $pin] 1
  }
  set scenes [sta::scenes]
  foreach scene $scenes {
    set corner [$scene name]
    set scene_option [expr {[llength $scenes] > 1 ? [list -scene $corner] : {}}]
    set sums {table 0.0 other 0.0}
    set counts {table 0 other 0}
    set lines {}
    foreach pin [all_registers -clock_pins] {
      set name [get_full_name $pin]
      with_output_to_variable text {report_arrival {*}$scene_option -digits 3 $pin}
      if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "arrivals: no clock arrival at $name"
      }
      set kind [expr {[dict exists $table $name] ? "table" : "other"}]
      set arrival [expr {($early + $late) / 2}]
      dict set sums $kind [expr {[dict get $sums $kind] + $arrival}]
      dict incr counts $kind
      lappend lines [format "%s\t%s\t%.3f" $kind $name $arrival]
    }
    set all [expr {([dict get $sums table] + [dict get $sums other]) / ([dict get $counts table] + [dict get $counts other])}]
    puts [format "arrivals: %s table %d at %.1f ps, other %d at %.1f ps, all at %.1f ps" $corner \
      [dict get $counts table] [expr {[dict get $sums table] / max(1, [dict get $counts table])}] \
      [dict get $counts other] [expr {[dict get $sums other] / max(1, [dict get $counts other])}] $all]
    if {$out ne ""} {
      set channel [open $out w]
      puts $channel "kind\tpin\tarrival_ps"
      puts $channel [join $lines \n]
      close $channel
    }
  }
}
