# Unit ECO on new tile views

source flow/setup.tcl
source flow/corners.tcl
source flow/recovery.tcl

# Take the tile views of the ECO in place of those the settings name
if {[info exists ::env(TILE_VIEWS)]} {
  foreach corner {SS TT FF} {
    dict set macro_libs $corner $::env(TILE_VIEWS)/${tile_master}_$corner.lib
  }
} else {
  foreach corner {SS TT FF} {
    dict set macro_libs $corner $::env(TILE_LIB_$corner)
  }
}
set macro_lefs [list $::env(TILE_LEF)]

# Open the round's layout
read_db $::env(START)
apply_design_settings
set block [ord::get_db_block]

# Stop on a tile abstract of another size, since every tile stays where it stands
set channel [open $::env(TILE_LEF)]
set text [read $channel]
close $channel
if {![regexp "MACRO $tile_master\\s.*?SIZE (\\S+) BY (\\S+) ;" $text -> width height]} {
  error "unit_eco: no size of $tile_master in $::env(TILE_LEF)"
}
set master [[ord::get_db] findMaster $tile_master]
if {[dbu $width] != [$master getWidth] || [dbu $height] != [$master getHeight]} {
  error "unit_eco: $::env(TILE_LEF) gives $tile_master $width x $height um,\
    the layout [um [$master getWidth]] x [um [$master getHeight]] um"
}

# Time every mode at SS and FF on the given parasitics. Each mode and corner gets a mode of its
# own, as in the other routed stages, and the functional one keeps the plain corner name. Both
# corners' cells are read before the first scene is defined, because read_liberty stops with
# STA-0103 once there are several scenes.
set clock_tree_built 1
set output_references {}
set libraries {}
foreach corner {SS FF} {
  set known [lmap lib [get_libs -quiet *] {get_name $lib}]
  read_corner $corner
  dict set libraries $corner [lmap lib [get_libs *] {
    if {[get_name $lib] in $known} continue
    get_name $lib
  }]
}

# Let each mode's constraints pick their reference registers from that mode's own scenes, as the
# one session a mode of sign-off and of the flow's endpoint timing does. The constraints search
# every scene defined so far: read after shift, which clocks the AXI4-Lite registers by core_clk,
# the functional mode put its core_clk outputs against an axi_clk register.
rename sta::scenes sta::all_scenes
proc sta::scenes {} {
  lmap scene [sta::all_scenes] {
    if {[$scene name] ni $::own_scenes} continue
    set scene
  }
}
foreach mode {func shift capture} {
  set own_scenes {}
  foreach corner {SS FF} {
    set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    lappend own_scenes $scene
    set_mode $scene
    define_scene $scene -mode $scene -liberty [dict get $libraries $corner]
    read_spef -corner $scene $::env(SPEF)
    read_sdc -mode $scene constraints/${design}_$mode.sdc
    record_output_references $scene
  }
}
rename sta::scenes {}
rename sta::all_scenes sta::scenes
match_output_references
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# Print setup and hold at SS and FF, the worst over the modes
proc summary {title} {
  set figures {}
  foreach corner {SS FF} {
    foreach side {max min} {
      set worst 1e6
      foreach scene [sta::scenes] {
        if {[string match *$corner [$scene name]]} {
          set worst [expr {min($worst, [sta::worst_slack_scene $scene $side] * 1e12)}]
        }
      }
      lappend figures [format "%s %s %.2f" [expr {$side eq "max" ? "setup" : "hold"}] $corner $worst]
    }
  }
  puts "unit_eco: round $::round $title: [join $figures {, }] ps"
}

# Report the worst paths and slacks of each mode and corner
set round $::env(ROUND)
puts "\nround $round, extracted wires"
foreach scene [sta::scenes] {
  foreach side {max min} {
    report_checks -scene [$scene name] -path_delay $side -digits 2
  }
}
puts [format "%-10s %10s %10s" mode "setup ps" "hold ps"]
foreach scene [sta::scenes] {
  puts [format "%-10s %10.2f %10.2f" [$scene name] [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
report_leakage "round $round"
summary "on extracted wires"
set setup [worst_slack max]
set hold [worst_slack min]

# Keep the layout once it meets both margins, or after the last repair round
if {($setup >= $recover_setup_margin && $hold >= $recover_hold_margin) || $round > $::env(ROUNDS)} {
  if {$setup < $recover_setup_margin || $hold < $recover_hold_margin} {
    puts [format "unit_eco: setup %.2f ps, hold %.2f ps, short of the margins after %d repair rounds" $setup $hold \
      [expr {$round - 1}]]
  } else {
    puts [format "unit_eco: setup %.2f ps and hold %.2f ps meet the margins of %.1f and %.1f ps" $setup $hold \
      $recover_setup_margin $recover_hold_margin]
  }
  save_stage 11_eco
  exit
}

# Note every cell as it stands
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair by sizing, threshold swaps and new buffers alone. Setup repair removes no buffer,
# swaps no pins, copies no gates and leaves the clock tree.
global_route -start_incremental
if {$setup < $recover_setup_margin} {
  repair_timing -setup -setup_margin $recover_setup_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
    -skip_last_gasp
}
if {[worst_slack min] < $recover_hold_margin} {
  repair_timing -hold -hold_margin $recover_hold_margin
}
summary "after repair, estimated"

# Sort the cells into new, resized and kept
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict set added $name [[$inst getMaster] getName]
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
    dict set resized $name [list [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]
  }
}
set lost [lmap name [dict keys $before] {
  if {[$block findInst $name] ne "NULL"} continue
  set name
}]
if {[llength $lost] > 0} {
  error "unit_eco: repair removed [llength $lost] cells, first [lindex $lost 0]"
}
puts "unit_eco: [dict size $added] cells added, [dict size $resized] resized"

# Legalize the new and resized cells with every other cell locked
join_fences
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && ![dict exists $resized $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved {}
foreach inst $locked {
  if {[$inst getLocation] ne [lrange [dict get $before [$inst getName]] 1 2]} {
    lappend moved [$inst getName]
  }
}
# The unit keeps its ports, pins and outline, not every placement, so a cell that the legalizer
# had to move is listed rather than refused
if {[llength $moved] > 0} {
  puts "unit_eco: legalizing moved [llength $moved] start cells: [join $moved {, }]"
}

# Collect the signal nets of some cells
proc cell_nets {names} {
  set nets {}
  foreach name $names {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Take the wires off the nets of new and resized cells, for the router to wire them again
proc destroy_wires {nets} {
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set touched [cell_nets [concat [dict keys $added] [dict keys $resized]]]
destroy_wires $touched
global_route -end_incremental

# Route in detail. Where the route stops on a pin without access (DRT-1231), that pin lies on a
# kept net beside a new or resized cell, so the nets of every cell within one row height of
# those lose their wires too and the route runs again.
set route_options [list -output_drc $build/unit_eco_${round}_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
if {[catch {detailed_route {*}$route_options} message]} {
  if {![string match *1231* $message]} {
    error $message
  }
  puts "unit_eco: detailed route stopped on a pin without access, routing the neighbours' nets again"
  set reach [[[lindex [$block getRows] 0] getSite] getHeight]
  set neighbours {}
  foreach name [concat [dict keys $added] [dict keys $resized]] {
    set box [[$block findInst $name] getBBox]
    set left [expr {[$box xMin] - $reach}]
    set right [expr {[$box xMax] + $reach}]
    set bottom [expr {[$box yMin] - $reach}]
    set top [expr {[$box yMax] + $reach}]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[[$inst getMaster] getType] eq "CORE" && [$other xMax] > $left && [$other xMin] < $right
          && [$other yMax] > $bottom && [$other yMin] < $top} {
        lappend neighbours [$inst getName]
      }
    }
  }
  set extra [cell_nets [lsort -unique $neighbours]]
  destroy_wires $extra
  set touched [dict merge $touched $extra]
  detailed_route {*}$route_options
}
check_antennas
puts "unit_eco: [dict size $touched] nets routed again"

# Write what the round changed
set channel [open $build/unit_eco_$round.changes w]
dict for {name master} $added {
  puts $channel "added\t$name\t\t$master"
}
dict for {name masters} $resized {
  puts $channel "resized\t$name\t[join $masters \t]"
}
foreach net [dict keys $touched] {
  puts $channel "rerouted\t$net"
}
close $channel

report_leakage "after round $round"
write_db $build/unit_eco_$round.odb
write_def $build/unit_eco_$round.def
puts "unit_eco: wrote $build/unit_eco_$round.def"
