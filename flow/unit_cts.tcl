# Unit clock tree

source flow/setup.tcl
open_stage 7_place
source flow/scan.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set tile_list [tile_instances]

# Take the tiles off the clock, so that the tree builder clocks the top's own registers alone
set tile_pins [lmap tile $tile_list {$tile findITerm clk}]
foreach iterm $tile_pins {
  $iterm disconnect
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
set top_root_loads [$clock_net getITerms]

# Trunk to the tiles. Node y is the top free row of a channel, counted from the south: channel 0
# is the top of the control region, channel c lies under tile 15 - c. Tiles of even channels hang
# off nodes west of the column, those of odd channels off nodes east of it, so that every branch
# of a level has the same length, half a tile pitch across and whole pitches along the column.
set pin_box [[lindex $tile_pins end] getBBox]
set column_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set tile_bottoms [lmap tile [lreverse $tile_list] {um [lindex [$tile getLocation] 1]}]
set pitch [expr {[lindex $tile_bottoms 1] - [lindex $tile_bottoms 0]}]
set row_height 0.27
set west [expr {$column_x - $pitch / 2}]
set east [expr {$column_x + $pitch / 2}]

proc channel_y {channel} {
  return [expr {[lindex $::tile_bottoms $channel] - 2 * $::row_height}]
}

# Place a trunk buffer with its lower left corner near X in the row of CHANNEL
proc place_node {buffer x channel} {
  set site [dbu 0.054]
  $buffer setLocation [expr {[dbu $x] / $site * $site}] [dbu [channel_y $channel]]
  $buffer setPlacementStatus PLACED
  lappend ::trunk $buffer
}

set trunk {}
set pins {}
for {set channel 0} {$channel < [llength $tile_list]} {incr channel} {
  dict set pins $channel [lindex $tile_pins end-$channel]
}

# Build a level: each node in channel PARENT drives the inputs of the nodes in CHILDREN
proc build_level {name master x groups inputs} {
  set made {}
  dict for {parent children} $groups {
    set sinks [lmap child $children {dict get $inputs $child}]
    set node [add_buffer ${name}_$parent $master $::clock_net $sinks]
    place_node $node $x $parent
    dict set made $parent [$node findITerm A]
  }
  return $made
}
set nodes [dict merge \
  [build_level clk_pair $branch_buffer $west {1 {0 2} 5 {4 6} 9 {8 10} 13 {12 14}} $pins] \
  [build_level clk_pair $branch_buffer $east {2 {1 3} 6 {5 7} 10 {9 11} 14 {13 15}} $pins]]
set nodes [dict merge \
  [build_level clk_quad $branch_buffer $west {3 {1 5} 11 {9 13}} $nodes] \
  [build_level clk_quad $branch_buffer $east {4 {2 6} 12 {10 14}} $nodes]]
set nodes [dict merge \
  [build_level clk_half $trunk_buffer $west {7 {3 11}} $nodes] \
  [build_level clk_half $trunk_buffer $east {8 {4 12}} $nodes]]

# Split in channel 8, west of the west column by SPLIT_OFFSET, so that both halves hang off it
# at one tile pitch and that offset; the root and a repeater in channel 4 feed it from the south
set split_x [expr {$west - $split_offset}]
set split [add_buffer clk_split $trunk_buffer $clock_net [list [dict get $nodes 7] [dict get $nodes 8]]]
place_node $split $split_x 8
set repeater [add_buffer clk_repeat $trunk_buffer $clock_net [list [$split findITerm A]]]
place_node $repeater $split_x 4
set root [add_buffer clk_trunk_root $trunk_buffer $clock_net [list [$repeater findITerm A]]]
$root setLocation [expr {[dbu $split_x] / [dbu 0.054] * [dbu 0.054]}] [dbu $row_height]
$root setPlacementStatus PLACED
lappend trunk $root
set control [$block findGroup control]
$control addInst $root
puts "trunk: [llength $trunk] buffers, channel pitch [format %.2f $pitch] um"

# Keep the trunk as built
foreach buffer $trunk {
  $buffer setDoNotTouch 1
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
}
set_propagated_clock [all_clocks]

# Measure on global routes, since placement estimates price the trunk's long M7 wires at about
# half again their routed delay. New nets of the chain below are estimated from the placement.
global_route
estimate_parasitics -global_routing

# Mean clock arrival at the tiles' registers: their clk pins plus the tiles' own tree,
# midway between its shortest and longest path in the slow view
proc tree_path {lib kind} {
  set file [open $lib]
  set text [read $file]
  close $file
  regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(\\w+\\) .\\s*values\\(.(\[0-9.\]+)" $text -> value
  return $value
}
set tile_lib [lindex [dict get $macro_libs SS] 0]
set tile_tree [expr {([tree_path $tile_lib min] + [tree_path $tile_lib max]) / 2}]
proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2}]
}
set pin_times [lmap iterm $tile_pins {pin_arrival $iterm}]
set pin_mean [expr {[tcl::mathop::+ {*}$pin_times] / [llength $pin_times]}]
set pin_spread [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]
set tile_mean [expr {$pin_mean + $tile_tree}]
puts [format "tile clk pins at %.1f ps on average, %.1f ps apart; tile registers at %.1f ps" \
  $pin_mean $pin_spread $tile_mean]

# Delay the top's own tree to the tiles' registers with a chain at its root
set ::clock_tree_built 1
set top_mean [mean_clock_arrival core_clk]
set loads $top_root_loads
set chain 0
set delays {}
while {$top_mean < $tile_mean - $chain_step / 2} {
  set delay [add_buffer clk_delay_$chain $delay_buffer $clock_net $loads]
  set loads [list [$delay findITerm A]]
  $delay setLocation [dbu [expr {$column_x + 2 + $chain * 1.0}]] [dbu $row_height]
  $delay setPlacementStatus PLACED
  $control addInst $delay
  lappend delays $delay
  estimate_parasitics -global_routing
  set top_mean [mean_clock_arrival core_clk]
  incr chain
}

# Size the chain's last buffer to bring the top nearest the tiles' registers, where the level
# names the sizes to try, since one buffer of the chain moves the top by up to 20 ps
if {[info exists chain_trim_masters] && $chain > 0} {
  set last [lindex $delays end]
  set best {}
  foreach master $chain_trim_masters {
    replace_cell [$last getName] $master
    estimate_parasitics -global_routing
    set gap [expr {[mean_clock_arrival core_clk] - $tile_mean}]
    puts [format "chain end %s: top registers %+.1f ps from the tiles'" $master $gap]
    if {$best eq "" || abs($gap) < abs([lindex $best 1])} {
      set best [list $master $gap]
    }
  }
  replace_cell [$last getName] [lindex $best 0]
  estimate_parasitics -global_routing
  set top_mean [mean_clock_arrival core_clk]
}
puts [format "top registers at %.1f ps behind a chain of %d buffers" $top_mean $chain]
foreach delay $delays {
  $delay setDoNotTouch 1
}

# Legalize the new buffers and measure again
join_fences
detailed_placement
check_placement -verbose

# Fix the trunk and the chain where they stand. Under dont_touch alone, later repairs still move
# buffers: a repair_design step that moves kept buffers towards the pins of blocks (RSZ-9984)
# once took the trunk's nodes of 14 tiles up to 300 um north of their channels.
foreach buffer [concat $trunk $delays] {
  $buffer setPlacementStatus FIRM
}
global_route
estimate_parasitics -global_routing
set pin_times [lmap iterm $tile_pins {pin_arrival $iterm}]
puts [format "placed: tile clk pins at %.1f to %.1f ps, top registers at %.1f ps" \
  [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times] [mean_clock_arrival core_clk]]
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage 8_cts
