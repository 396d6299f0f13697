# Slow and fast corners

# Open a saved stage at SS and FF, with port budgets counted from the built tree
proc open_corners {stage} {
  global build platform vts
  read_db $build/$stage.odb
  define_corners SS FF
  set vt_names {L LVT R RVT SL SLVT}
  foreach corner {SS FF} {
    foreach vt $vts {
      set tag [dict get $vt_names $vt]
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_$date.lib.gz
      }
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    }
    foreach lib [dict get $::macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  set ::clock_tree_built 1
  read_sdc $::sdc
  source $platform/setRC.tcl
  set_dont_use $::dont_use
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::clock_layers
}

# Print the tree and the worst slacks at both corners
proc report_stage {title} {
  puts "\n$title"
  report_clock_latency -corner SS -include_internal_latency -digits 1
  report_clock_skew -corner SS -include_internal_latency -digits 1
  report_block_clocks
  foreach scene [sta::scenes] {
    foreach side {max min} {
      set slack [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      puts [format "%s %s worst slack %.1f" [$scene name] $side $slack]
    }
  }
  report_tns -digits 1
  report_design_area
}

# Print the clock arrival at the blocks' clk pins at SS, midway between early and late
proc report_block_clocks {} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  if {[llength $times] > 0} {
    puts [format "block clk pins: %d, at %.1f to %.1f ps" [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
