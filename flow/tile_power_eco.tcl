# Power ECO on the routed tile

source flow/setup.tcl
source flow/corners.tcl
source flow/recovery.tcl

proc leakage_mw {} {
  with_output_to_variable text {report_power -scene SS -digits 6}
  regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total
  return [expr {$total * 1e3}]
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "eco: no cell $name"
  }
  return $found
}

# Names as the database keeps them, with their brackets escaped
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc plain {name} {
  string map {\\ ""} $name
}

proc inst {name} {
  set found [[ord::get_db_block] findInst [escaped $name]]
  if {$found eq "NULL"} {
    error "eco: no instance $name"
  }
  return $found
}

proc net {name} {
  set found [[ord::get_db_block] findNet [escaped $name]]
  if {$found eq "NULL"} {
    error "eco: no net $name"
  }
  return $found
}

proc pin_net {inst_name pin} {
  set net [[[inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Add a cell at a point, to be legalized with the other new cells
proc add_cell {master_name name point} {
  set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] [escaped $name]]
  lassign $point x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [escaped $name]]
  lappend ::eco_nets $net
  return $net
}

proc touch {net} {
  if {$net ni $::eco_nets} {
    lappend ::eco_nets $net
  }
}

# Move load pins to another net
proc move_loads {iterms net} {
  foreach iterm $iterms {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  touch $net
}

proc attach {inst pin net} {
  [$inst findITerm $pin] connect $net
  touch $net
}

# Clock arrival at every table register, midway between early and late, by corner
proc table_arrivals {} {
  set arrivals {}
  foreach corner {SS FF} {
    foreach pin [get_pins -quiet {slice*.u_slice.table_entry*.entry_value*/CLK}] {
      with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
      if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "eco: no clock arrival at [get_full_name $pin] in $corner"
      }
      dict set arrivals $corner [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $arrivals
}

proc compare_arrivals {title before after} {
  foreach corner {SS FF} {
    set shifts {}
    dict for {pin time} [dict get $before $corner] {
      lappend shifts [expr {[dict get $after $corner $pin] - $time}]
    }
    set mean [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}]
    puts [format "table clock %s %s: %d registers, shift %.1f ps mean, %.1f to %.1f ps" $title $corner \
      [llength $shifts] $mean [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
  }
}

proc write_arrivals {arrivals file} {
  set channel [open $file w]
  dict for {corner times} $arrivals {
    dict for {pin time} $times {
      puts $channel "$corner\t$pin\t$time"
    }
  }
  close $channel
}

proc read_arrivals {file} {
  set arrivals {}
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] corner pin time
    dict set arrivals $corner $pin $time
  }
  close $channel
  return $arrivals
}

# Legalize the cells that are not held: start cells and the cells of earlier rounds stay
proc legalize {held} {
  connect_supplies
  set statuses {}
  foreach inst $held {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match CORE* [[$inst getMaster] getType]] && [$inst isPlaced]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Write the round's layout for the extractor
proc save_round {round} {
  save_stage tile_eco_$round
  write_def $::build/tile_eco_$round.def
}

# Route the changed nets again
proc reroute {stage} {
  global build min_routing_layer max_routing_layer
  foreach net $::eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $::eco_nets] nets routed again"
  set ::eco_nets {}
  global_route -end_incremental
  detailed_route -output_drc $build/${stage}_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  check_antennas
}
# Open the round's layout with its extracted wires
set step $::env(STEP)
file mkdir $build
file copy -force $::env(START) $build/eco_open.odb
open_corners eco_open $::env(SPEF)
match_output_references
report_stage "$step, round $::env(ROUND)"
report_leakage "$step, round $::env(ROUND)"
set block [ord::get_db_block]
set eco_cells {}
set eco_nets {}

if {$step eq "change"} {

# Keep the start's table clock, leakage and placement for the later rounds
write_arrivals [table_arrivals] $build/table_start.tsv
set channel [open $build/start_cells.tsv w]
foreach inst [$block getInsts] {
  puts $channel "[$inst getName]\t[$inst getLocation]"
}
close $channel
set channel [open $build/leakage_start.txt w]
puts $channel [leakage_mw]
close $channel
set held [placed_cells]
global_route -start_incremental


# Decode each slice's setup write from the registered setup bus. A register's QN carries the
# complement of its bit. Distance 2 writes slice 0, distance 0 slice 2.
set strobe_bit 34
set distance_low 23
set setup_pins {}
foreach bit [list $strobe_bit {*}[lmap offset {0 1 2 3 4 5} {expr {$distance_low + $offset}}]] {
  dict set setup_pins $bit [[inst "setup_q\[$bit\]\$_DFF_P_"] findITerm QN]
}
set decode_point [center [dict values $setup_pins]]
proc setup_net {bit} {
  return [[dict get $::setup_pins $bit] getNet]
}

set upper_clear [add_cell AND4x1_ASAP7_75t_L table_write_upper_gate $decode_point]
foreach pin {A B C D} bit [lmap offset {2 3 4 5} {expr {$distance_low + $offset}}] {
  attach $upper_clear $pin [setup_net $bit]
}
attach $upper_clear Y [add_net table_write_upper_clear]

set strobe [add_cell INVx1_ASAP7_75t_L table_write_strobe_inverter $decode_point]
attach $strobe A [setup_net $strobe_bit]
attach $strobe Y [add_net table_write_strobe]

set local [add_cell AND2x2_ASAP7_75t_L table_write_local_gate $decode_point]
attach $local A [net table_write_upper_clear]
attach $local B [net table_write_strobe]
attach $local Y [add_net table_write_local]

foreach bit {0 1} {
  set true [add_cell INVx1_ASAP7_75t_L table_write_distance_inverter_$bit $decode_point]
  attach $true A [setup_net [expr {$distance_low + $bit}]]
  attach $true Y [add_net table_write_distance_$bit]
}

# Low distance bits of each slice as nets: the register's QN for a 0, its inverse for a 1
set slice_distance {0 {1 0} 1 {0 1} 2 {0 0}}
foreach slice {0 1 2} {
  lassign [dict get $slice_distance $slice] high low
  set write [add_cell AND3x1_ASAP7_75t_L "select\[$slice\].table_write" $decode_point]
  attach $write A [net table_write_local]
  foreach pin {B C} bit {1 0} value [list $high $low] {
    if {$value} {
      attach $write $pin [net table_write_distance_$bit]
    } else {
      attach $write $pin [setup_net [expr {$distance_low + $bit}]]
    }
  }
  attach $write Y [add_net "table_write\[$slice\]"]
}

# Gate each slice's table branch. The branch gates take the clock at the tile's clock input,
# beside the root buffer, so that each gate stands in for the root and first tree levels and the
# table registers keep their clock arrival. Behind the root buffer, or behind a buffer of their
# own at the input, they put the table registers 10 to 30 ps later at SS. Leaf buffers that
# drive only one slice's entry gates move behind the gate; where a leaf buffer also drives other
# clock pins, a copy of it next to it takes over the entry gates.
set root [inst clkbuf_0_clk]
set root_point [lrange [$root getLocation] 0 1]
set input_clock [[$root findITerm A] getNet]
set scan_enable_net [[[inst "slice\[0\].u_slice.table_entry\[0\].u_entry_gate.u_icg"] findITerm SE] getNet]
set branch_gate ICGx4_ASAP7_75t_SL
foreach slice {0 1 2} {
  set entry_clocks {}
  foreach entry_gate [$block getInsts] {
    if {![regexp "^slice\\\[$slice\\\]\\.u_slice\\.table_entry.*\\.u_entry_gate\\.u_icg\$" [plain [$entry_gate getName]]]} {
      continue
    }
    set iterm [$entry_gate findITerm CLK]
    dict lappend entry_clocks [[$iterm getNet] getName] $iterm
  }
  set leaves {}
  dict for {net_name iterms} $entry_clocks {
    set net [$block findNet $net_name]
    set leaf [[driver $net] getInst]
    set loads [expr {[llength [$net getITerms]] - 1}]
    lappend leaves [list $leaf $net $iterms [expr {$loads == [llength $iterms]}]]
  }
  set gate [add_cell $branch_gate "slice\[$slice\].u_slice.u_table_gate.u_icg" $root_point]
  attach $gate CLK $input_clock
  attach $gate ENA [net "table_write\[$slice\]"]
  attach $gate SE $scan_enable_net
  set branch [add_net "slice\[$slice\].u_slice.table_clk"]
  attach $gate GCLK $branch
  set copies 0
  foreach leaf $leaves {
    lassign $leaf leaf_buffer net iterms whole
    if {$whole} {
      move_loads [list [$leaf_buffer findITerm A]] $branch
      puts "eco: slice $slice, [$leaf_buffer getName] moved behind the branch gate with [llength $iterms] entry gates"
    } else {
      lassign [$leaf_buffer getLocation] x y
      set copy [add_cell [[$leaf_buffer getMaster] getName] "clkbuf_table_${slice}_$copies" [list $x $y]]
      attach $copy A $branch
      set leaf_net [add_net "clknet_table_${slice}_$copies"]
      attach $copy Y $leaf_net
      move_loads $iterms $leaf_net
      puts "eco: slice $slice, [$copy getName] takes [llength $iterms] entry gates from [$leaf_buffer getName]"
      incr copies
    }
  }
}

# Hold the conversion inputs of slices 1 and 2 at 0 outside the conversion cycle. Slice 0's low
# sum is convert_out, whose path to the next tile had no room for the hold (34 ps short at SS,
# and 3 ps short after 580 swaps to SLVT), and the fold index stays as it is, since its AND with
# each table entry is shared with the accumulate tree.
proc sequential {inst} {
  regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]
}

proc cone {nets} {
  set cells {}
  set seen {}
  set stack $nets
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lreplace $stack end end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[sequential $inst] || [dict exists $cells $inst]} {
      continue
    }
    dict set cells $inst 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend stack [$input getNet]
      }
    }
  }
  return $cells
}

# Split the logic into the conversion's cone, which ends at the value and operand registers and
# at convert_out, and the cone of every other register input and output
set conversion_ends {}
set other_ends {}
foreach inst [$block getInsts] {
  if {![sequential $inst]} {
    continue
  }
  set converts [regexp {^slice\\?\[\d\\?\]\.u_slice\.(value|operand)\\?\[} [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {$converts && [[$iterm getMTerm] getName] eq "D"} {
      lappend conversion_ends [$iterm getNet]
    } else {
      lappend other_ends [$iterm getNet]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  if {[string match convert_out* [$bterm getName]]} {
    lappend conversion_ends [$bterm getNet]
  } else {
    lappend other_ends [$bterm getNet]
  }
}
set conversion_cone [cone $conversion_ends]
set other_cone [cone $other_ends]
puts "eco: conversion cone [dict size $conversion_cone] cells, other cone [dict size $other_cone] cells"

# Find where the conversion reads the held registers. With every held bit at 0, values are
# carried forward through the logic shared with other cones, as far as a shared cell's output is
# set by them alone. Each net so set gets a hold in front of its loads that only the conversion
# reads: an AND with the copy where the net reads 0 under the hold, an OR with its inverse where
# it reads 1.
proc cell_function {master pin} {
  if {![dict exists $::functions $master $pin]} {
    set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
    if {$function eq ""} {
      error "eco: no function for $master/$pin"
    }
    dict set ::functions $master $pin $function
  }
  return [dict get $::functions $master $pin]
}
set functions {}

proc evaluate {function values} {
  set text [string map {* " && " + " || " & " && " | " || "} $function]
  set text [regsub -all {\m([A-Za-z][A-Za-z0-9_]*)\M} $text {$v(\1)}]
  array set v $values
  return [expr [subst -nocommands $text] ? 1 : 0]
}

# Output value of a cell when the known inputs hold, or "" where the others still matter
proc settled_value {inst known pin} {
  set master [[$inst getMaster] getName]
  set function [cell_function $master $pin]
  set fixed {}
  set free {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $known $net]} {
      lappend fixed $name [dict get $known $net]
    } else {
      lappend free $name
    }
  }
  set seen {}
  for {set pattern 0} {$pattern < (1 << [llength $free])} {incr pattern} {
    set values $fixed
    foreach name $free bit [lrange [split [format %08b $pattern] ""] end-[expr {[llength $free] - 1}] end] {
      if {$name ne ""} {
        lappend values $name $bit
      }
    }
    dict set seen [evaluate $function $values] 1
  }
  if {[dict size $seen] == 1} {
    return [lindex [dict keys $seen] 0]
  }
  return ""
}

# Start from the rows and overlaps of slices 1 and 2
set known {}
foreach inst [$block getInsts] {
  if {[regexp {^slice\\?\[([12])\\?\]\.u_slice\.(acc|overlap)\\?\[\d+\\?\]\$_DFF_P_$} [$inst getName]]} {
    dict set known [[$inst findITerm QN] getNet] 1
  }
}
set held_registers [dict size $known]
set stack [dict keys $known]
set unsettled {}
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lreplace $stack end end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [sequential $inst]
        || ![dict exists $conversion_cone $inst] || ![dict exists $other_cone $inst]} {
      continue
    }
    dict unset unsettled $inst
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [dict exists $known [$output getNet]]} {
        continue
      }
      set value [settled_value $inst $known [[$output getMTerm] getName]]
      if {$value eq ""} {
        dict set unsettled $inst 1
      } else {
        dict set known [$output getNet] $value
        lappend stack [$output getNet]
      }
    }
  }
}
foreach inst [dict keys $unsettled] {
  puts "eco: shared [$inst getName] ([[$inst getMaster] getName]) is not set by the held bits"
}
if {[dict size $unsettled] > 0} {
  error "eco: [dict size $unsettled] shared cells read held bits that do not set them"
}

set holds {}
dict for {net value} $known {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [dict exists $conversion_cone $inst] && ![dict exists $other_cone $inst]
        && ![sequential $inst]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > 0} {
    lappend holds [list $net $value $loads]
  }
}
puts "eco: $held_registers held registers set [dict size $known] nets"
set load_count [tcl::mathop::+ {*}[lmap hold $holds {llength [lindex $hold 2]}]]
puts "eco: [llength $holds] conversion inputs to hold, $load_count loads"

set convert_bit 7
set convert_input [[$block findBTerm "control_in\[$convert_bit\]"] getNet]
set feed_point [lrange [[[driver [pin_net "control_q\[$convert_bit\]\$_DFF_P_" D]] getInst] getLocation] 0 1]
set feed [add_cell BUFx2_ASAP7_75t_SL convert_enable_feed_buffer $feed_point]
attach $feed A $convert_input
set convert_feed [add_net convert_enable_feed]
attach $feed Y $convert_feed

# Sort the holds by slice, the nearer held band where a gate stands between them
set held_slices {1 2}
set slice_centers {}
foreach slice $held_slices {
  dict set slice_centers $slice [center [lmap iterm [[net "slice\[$slice\].u_slice.table_clk"] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]]
}
proc nearest_slice {point} {
  lassign $point x y
  set best ""
  foreach {slice center} $::slice_centers {
    set distance [expr {abs([lindex $center 0] - $x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $slice
      set best_distance $distance
    }
  }
  return $best
}
set slice_holds {1 {} 2 {}}
foreach hold $holds {
  dict lappend slice_holds [nearest_slice [center [lindex $hold 2]]] $hold
}

# Clock each slice's copies through a buffer of their own on the nearest net of the tree's second
# level, so that the enable reaches the gates ahead of the accumulator rows, which come from
# gated registers about 50 ps later in the tree. Copies on the third level, which clocks
# control_q, gave slice 0's conversion paths to convert_out a late enable, 46 ps short at SS, and
# on the first level the convert bit's input missed them by 35 ps.
set leaf_nets {}
foreach iterm [[[$root findITerm Y] getNet] getITerms] {
  set first_level [$iterm getInst]
  if {[$iterm isOutputSignal] || ![string match clkbuf_* [$first_level getName]]} {
    continue
  }
  foreach load [[[$first_level findITerm Y] getNet] getITerms] {
    set second_level [$load getInst]
    if {![$load isOutputSignal] && [string match clkbuf_* [$second_level getName]]} {
      lappend leaf_nets [[$second_level findITerm Y] getNet] [lrange [$second_level getLocation] 0 1]
    }
  }
}
proc nearest_leaf {point} {
  lassign $point x y
  set best ""
  foreach {net location} $::leaf_nets {
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Hold each slice's conversion inputs with copies of the registered convert bit placed among
# the gates, one copy for each group of at most hold_group_size gates along the band, so that
# the enable arrives with the rows. A net that reads 1 under the hold takes an OR with the
# copy's QN, a net that reads 0 an AND with its inverse. The input arrives late in the cycle, so
# the copies load through a small buffer on the input itself, beside its port buffer, which took
# another 37 ps at SS, and a buffer for each slice. Three slice buffers on the input made the
# feed-through to control_out 3 ps short.
set hold_or_cell OR2x2_ASAP7_75t_L
set hold_and_cell AND2x2_ASAP7_75t_L
set hold_enable_inverter INVx3_ASAP7_75t_L
set hold_group_size 16
set gate_count 0
set copy_count 0
foreach slice $held_slices {
  set slice_list [dict get $slice_holds $slice]
  if {[llength $slice_list] == 0} {
    continue
  }
  set gates {}
  foreach hold $slice_list {
    lassign $hold net value loads
    set point [center $loads]
    set cell [expr {$value ? $hold_or_cell : $hold_and_cell}]
    set gate [add_cell $cell "convert_hold_$gate_count" $point]
    attach $gate A $net
    set held_net [add_net "convert_held_$gate_count"]
    attach $gate Y $held_net
    move_loads $loads $held_net
    incr gate_count
    lappend gates [list [lindex $point 0] $gate $value]
  }
  set gates [lsort -real -index 0 $gates]
  set slice_feed [add_cell BUFx6f_ASAP7_75t_SL "convert_enable_feed_buffer_$slice" $feed_point]
  attach $slice_feed A $convert_feed
  attach $slice_feed Y [add_net "convert_enable_feed_$slice"]
  set copy_clock_point [center [lmap gate $gates {[lindex $gate 1] findITerm B}]]
  set copy_clock [add_cell BUFx2_ASAP7_75t_SL "clkbuf_convert_$slice" $copy_clock_point]
  attach $copy_clock A [nearest_leaf $copy_clock_point]
  set copy_clock_net [add_net "clknet_convert_$slice"]
  attach $copy_clock Y $copy_clock_net
  set group 0
  for {set first 0} {$first < [llength $gates]} {incr first $hold_group_size} {
    set members [lrange $gates $first [expr {$first + $hold_group_size - 1}]]
    set point [center [lmap member $members {[lindex $member 1] findITerm B}]]
    set name [expr {$group == 0 ? "convert_enable\[$slice\]\$_DFF_P_" : "convert_enable\[$slice\]\$_DFF_P__$group"}]
    set copy [add_cell DFFHQNx1_ASAP7_75t_L $name $point]
    attach $copy D [net "convert_enable_feed_$slice"]
    attach $copy CLK $copy_clock_net
    set enable_low [add_net "convert_enable_n_${slice}_$group"]
    attach $copy QN $enable_low
    set high_users [lmap member $members {
      if {[lindex $member 2]} continue
      lindex $member 1
    }]
    if {[llength $high_users] > 0} {
      set inverter [add_cell $hold_enable_inverter "convert_enable_inverter_${slice}_$group" \
        [center [lmap gate $high_users {$gate findITerm B}]]]
      attach $inverter A $enable_low
      set enable_high [add_net "convert_enable_${slice}_$group"]
      attach $inverter Y $enable_high
    }
    foreach member $members {
      lassign $member x gate value
      attach $gate B [expr {$value ? $enable_low : $enable_high}]
    }
    incr group
    incr copy_count
  }
  puts "eco: slice $slice, [llength $gates] hold gates under $group copies of the convert bit"
}

legalize $held
puts "eco: [llength $eco_cells] cells added, [llength $eco_nets] nets changed"
reroute tile_eco_1
save_round 1

} else {

set table_start [read_arrivals $build/table_start.tsv]
compare_arrivals "round $::env(ROUND)" $table_start [table_arrivals]
# Keep setup repair within the tile's share of the unit's leakage bound at SS, 5% over release
# 1.2's 4.435 mW, shared by the sixteen tiles
set channel [open $build/leakage_start.txt]
set leakage_bound [expr {[string trim [read $channel]] + 0.05 * 4.435 / 16}]
close $channel
puts [format "eco: leakage bound %.4f mW at SS" $leakage_bound]

# Table registers' clock shift from the start at both corners, on a sample of a slice's registers
proc slice_shifts {slice before} {
  set shifts {}
  foreach corner {SS FF} {
    set sum 0.0
    set count 0
    set index 0
    dict for {name time} [dict get $before $corner] {
      if {![string match "slice?$slice?.*" [plain $name]] || [incr index] % 6 != 0} {
        continue
      }
      set pin [get_pins $name]
      with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
      regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
      set sum [expr {$sum + ($early + $late) / 2 - $time}]
      incr count
    }
    lappend shifts [expr {$sum / $count}]
  }
  return $shifts
}


# Size the branch gates in the first repair round
set held [placed_cells]
set changed 0
global_route -start_incremental
if {$::env(ROUND) == 2} {
  foreach slice {0 1 2} {
    set gate [get_cells "slice?$slice?.u_slice.u_table_gate.u_icg"]
    set start_cell [get_property $gate ref_name]
    set best ""
    foreach gate_cell {ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL} {
      replace_cell $gate $gate_cell
      lassign [slice_shifts $slice $table_start] slow fast
      set score [expr {max(abs($slow), abs($fast))}]
      puts [format "eco: slice %d, %s, table clock %+.1f ps at SS, %+.1f ps at FF" $slice $gate_cell $slow $fast]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $gate_cell]
      }
    }
    set gate_cell [lindex $best 1]
    replace_cell $gate $gate_cell
    puts "eco: slice $slice takes $gate_cell"
    if {$gate_cell ne $start_cell} {
      foreach iterm [[inst "slice\[$slice\].u_slice.u_table_gate.u_icg"] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
          touch [$iterm getNet]
        }
      }
    }
  }
  foreach slice {0 1 2} {
    set gate [inst "slice\[$slice\].u_slice.u_table_gate.u_icg"]
    set index [lsearch -exact $held $gate]
    set held [lreplace $held $index $index]
  }
  set changed [llength $eco_nets]
}

# Mend setup by swapping cells of failing paths to SLVT, which needs no new wiring, and hold by
# buffers, which are placed and routed. A swap that breaks the hold floor is taken back.
proc mend_setup {floor bound} {
  set hold_floor [expr {min([worst_slack min], $::recover_hold_margin)}]
  set mended 0
  for {set round 1} {$round <= 20 && [worst_slack max] < $floor} {incr round} {
    set found {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $floor] {
      foreach point [get_property $path points] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {$inst ne "" && [fast_twin [get_property $inst ref_name]] ne "" && ![drives_clock $inst] && ![fixed $inst]} {
          set name [get_full_name $inst]
          dict set found $name [instance_slack $name]
        }
      }
    }
    set before $mended
    foreach name [dict keys [lsort -real -index 1 -stride 2 $found]] {
      if {[worst_slack max] >= $floor || [leakage_mw] > $bound} {
        break
      }
      set master [get_property [get_cells $name] ref_name]
      replace_cell [get_cells $name] [fast_twin $master]
      if {[worst_slack min] >= $hold_floor} {
        incr mended
      } else {
        replace_cell [get_cells $name] $master
      }
    }
    puts [format "eco: round %d, %d cells to SLVT, setup %.1f ps, hold %.1f ps" $round [expr {$mended - $before}] \
      [worst_slack max] [worst_slack min]]
    if {$mended == $before} {
      break
    }
  }
  return $mended
}


# Mend setup within the leakage bound, and past it where setup is still short of half a ps, then
# repair hold with buffers. Hold repair keeps to each cell's footprint and sizes nothing down,
# and cells that it moves aside for its buffers go back, so that no start cell moves.
set swapped [mend_setup $recover_setup_margin $leakage_bound]
if {[worst_slack max] < 0.5} {
  incr swapped [mend_setup 0.5 1e9]
  puts [format "eco: setup mended past the leakage bound, %.4f mW at SS" [leakage_mw]]
}
puts "eco: $swapped cells to SLVT"
if {[worst_slack min] < $recover_hold_margin} {
  set places {}
  foreach inst $held {
    dict set places $inst [list [$inst getLocation] [$inst getOrient]]
  }
  repair_timing -hold -hold_margin $recover_hold_margin -match_cell_footprint -skip_size_down

  # Put back the cells that the repair moved aside for its buffers
  set returned 0
  dict for {inst place} $places {
    lassign $place location orient
    if {[$inst getLocation] ne $location} {
      $inst setLocation {*}$location
      $inst setOrient $orient
      incr returned
    }
  }
  puts "eco: $returned cells put back where they stood"
  set kept {}
  foreach inst $held {
    dict set kept $inst 1
  }
  foreach inst [placed_cells] {
    if {![dict exists $kept $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
          touch [$iterm getNet]
        }
      }
    }
  }
  set changed [llength $eco_nets]
}
report_stage "after repair, round $::env(ROUND)"
report_leakage "after repair, round $::env(ROUND)"

# Route what changed for the next round, or keep the layout
if {$changed > 0} {
  legalize $held
  reroute tile_eco_$::env(ROUND)
}
if {$changed > 0 && $::env(ROUND) < $::env(ROUNDS)} {
  save_round $::env(ROUND)
} else {
  if {[worst_slack max] < $recover_setup_margin || [worst_slack min] < $recover_hold_margin} {
    puts [format "eco: setup %.1f ps, hold %.1f ps, short of the margins" [worst_slack max] [worst_slack min]]
  }

  # Stop on a start cell that moved or went
  set channel [open $build/start_cells.tsv]
  set moved {}
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] name location
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne $location} {
      lappend moved $name
    }
  }
  close $channel
  if {[llength $moved] > 0} {
    error "eco: [llength $moved] start cells moved or removed, first [lindex $moved 0]"
  }
  save_stage 11_eco
}

}
