# Repair round of the tile ECO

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

# Mend setup within the leakage bound, and past it where setup is still short of 1.5 ps, then
# repair hold with buffers. Hold repair keeps to each cell's footprint and sizes nothing down,
# and cells that it moves aside for its buffers go back, so that no start cell moves.
set swapped [mend_setup $recover_setup_margin $leakage_bound]
if {[worst_slack max] < 1.5} {
  incr swapped [mend_setup 1.5 1e9]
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
