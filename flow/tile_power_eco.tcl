# Power ECO on the routed tile

source flow/setup.tcl
source flow/corners.tcl
source flow/recovery.tcl
source flow/tile_eco_steps.tcl

# Open the round's layout with its extracted wires
file mkdir $build
file copy -force $::env(START) $build/eco_open.odb
open_corners eco_open $::env(SPEF)
match_output_references
report_stage "round $::env(ROUND)"
report_leakage "round $::env(ROUND)"
set block [ord::get_db_block]
set eco_cells {}
set eco_nets {}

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

# Clock each slice's copies through a buffer of their own on the nearest net of the tree's third
# level, so that the enable reaches the gates with the accumulator rows and the copies, which are
# port registers of control_in, stay within 45 ps of the mean clock arrival. Copies on a leaf
# net of the third level, which clocks control_q, gave slice 0's conversion paths to
# convert_out a late enable, 46 ps short at SS; on the first level the convert bit's input
# missed them by 35 ps, and on the second they stood 53 ps ahead of the mean.
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_3_*_clk [$inst getName]]} {
    lappend leaf_nets [[$inst findITerm Y] getNet] [lrange [$inst getLocation] 0 1]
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
