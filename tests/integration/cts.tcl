# Trial clock tree

source flow/setup.tcl
open_stage 7_place
source flow/scan.tcl
source tests/integration/clock_report.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# Place INST under PIN, ROWS rows down
proc place_below {inst pin rows} {
  set box [$pin getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - [dbu [expr {$rows * $::row_height}]]}]
  $inst setPlacementStatus PLACED
}

# Hang each unit's clk pin and its stub's clock on a tap of its own under the pin, so that the
# unit and its stub share the tree down to the tap. Behind the tap, the stub's root buffer feeds
# the AXI gate and a direct buffer for the registers that run on every edge. The reset
# synchronizer joins the middle stub's direct registers.
set middle [format %02d [expr {$units / 2}]]
set stubs {}
set gated_nets {}
foreach unit [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $unit_master ? [$inst getName] : [continue]}
  }]] {
  regexp {(\d+)$} $unit -> digits
  set pattern [expr {$digits eq $middle ? "^(stub_${digits}|reset)_" : "^stub_${digits}_"}]
  set gate [$block findInst stub_${digits}_axi_gate]
  set direct_pins {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $gate && [regexp $pattern [$inst getName]]} {
      lappend direct_pins $iterm
    }
  }
  set pin [[$block findInst $unit] findITerm clk]
  set direct [add_buffer stub_${digits}_clock_direct $stub_buffer $clock_net $direct_pins]
  set root [add_buffer stub_${digits}_clock_root $stub_buffer $clock_net [list [$gate findITerm CLK] [$direct findITerm A]]]
  set tap [add_buffer clk_tap_$digits $tap_buffer $clock_net [list $pin [$root findITerm A]]]
  place_below $tap $pin 2
  place_below $root $pin 3
  place_below $direct $pin 4
  foreach buffer [list $tap $root $direct] {
    $buffer setDoNotTouch 1
  }
  dict set stubs $digits [dict create unit_pin $pin root $root direct $direct gate $gate]
  lappend gated_nets [[$gate findITerm GCLK] getNet]
}
puts "clock taps: [dict size $stubs], each for a unit and its stub"

# Build the trunk from the clock input to the taps, and a tree behind each AXI gate
clock_tree_synthesis -clk_nets [lmap net [concat [list $clock_net] $gated_nets] {$net getName}] \
  -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
detailed_placement
estimate_parasitics -placement
report_tree_balance

# Output net of a buffer or clock gate
proc output_net {inst} {
  return [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
}

# Mean clock arrival at the registers whose clock pins are on the nets below DRIVER's output
proc register_arrival {driver} {
  set pins {}
  set nets [list [output_net $driver]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match DFFHQN* $master]} {
        lappend pins [get_pins [$inst getName]/CLK]
      } elseif {[regexp {^(BUF|ICG)} $master]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return [lindex [spread [lmap pin $pins {clock_arrival $pin}]] 0]
}

# Insertion delay of the unit's view LIB, KIND min or max, at the clock transition SLEW, in ps
proc clock_tree_path {lib kind slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"}]
  if {![regexp $pattern $text -> template values]} {
    error "no ${kind}_clock_tree_path in $lib"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"}]
  if {![regexp $pattern $text -> slews]} {
    error "no template $template in $lib"
  }
  set column [lsearch -real [split $slews ,] $slew]
  if {$column < 0} {
    error "$lib has no ${kind}_clock_tree_path at $slew ps"
  }
  return [lindex [split $values ,] $column]
}
set unit_clock_offset [clock_tree_path [dict get $macro_libs SS] $unit_clock_path $unit_clock_slew]
puts "unit insertion delay: $unit_clock_offset ps at SS ($unit_clock_path, $unit_clock_slew ps clock transition)"

# Delay each stub until its registers follow the unit's clk pin by the unit's own insertion delay,
# first the gated registers through the line in front of the root, then the direct registers
# against them. Each round adds at most one buffer to each line.
proc lengthen {stubs} {
  global delay_buffer unit_clock_offset
  set chains 0
  for {set round 0} {$round < 40} {incr round} {
    set added 0
    dict for {digits stub} $stubs {
      set unit [clock_arrival [get_pins [[[dict get $stub unit_pin] getInst] getName]/clk]]
      set gated [register_arrival [dict get $stub gate]]
      set direct [register_arrival [dict get $stub direct]]
      dict set stubs $digits offsets [list [expr {$gated - $unit}] [expr {$direct - $unit}]]
      if {$gated - $unit < $unit_clock_offset - $::delay_step / 2} {
        set pin [[dict get $stub root] findITerm A]
        add_buffer stub_${digits}_clock_delay_[incr chains] $delay_buffer [$pin getNet] [list $pin]
        incr added
      } elseif {$direct < $gated - $::delay_step / 2} {
        set pin [[dict get $stub direct] findITerm A]
        add_buffer stub_${digits}_clock_delay_[incr chains] $delay_buffer [$pin getNet] [list $pin]
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }
  if {$added} {
    error "stubs still short of the unit's insertion delay after $round rounds"
  }
  puts "clock delay: $chains buffers in $round rounds"
  return $stubs
}
# Free the taps for the delay lines, and lengthen them
foreach inst [$block getInsts] {
  if {[regexp {^(stub_\d+_clock_|clk_tap_)} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
set stubs [lengthen $stubs]
dict for {digits stub} $stubs {
  puts [format "stub %s: gated registers %.1f ps and direct registers %.1f ps behind the unit's clk pin" \
    $digits {*}[dict get $stub offsets]]
}

# Legalize the new buffers, keep the tree as built and measure again
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[regexp {^(stub_\d+_clock_|clk_tap_)} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
report_tree_balance
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage 8_cts
