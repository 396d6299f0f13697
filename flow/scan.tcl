# Scan chain helpers

set band [dbu [expr {2 * 0.27}]]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order cells north to south in bands two rows tall, snaking east and west
proc north_to_south {insts} {
  global band
  set die_top [[[ord::get_db_block] getDieArea] yMax]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row_band [expr {($die_top - $y) / $band}]
    set key [expr {$row_band % 2 ? -$x : $x}]
    lappend keyed [list $row_band $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# Drive SINKS from a new buffer on PARENT, placed at their centre
proc add_buffer {name master parent sinks} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${name}_out]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set x 0
  set y 0
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
    lassign [centre [$iterm getInst]] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  if {[llength $sinks] > 0} {
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
  }
  return $buffer
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# Free a scan output from its tie-off, removing cells left without loads
proc free_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    set driver [lindex [$net getITerms] 0]
    odb::dbNet_destroy $net
    set net "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      set input [lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
      }] 0]
      odb::dbInst_destroy $inst
      if {$input ne ""} {
        set net $input
      }
    }
  }
}

proc output_net {flop} {
  set block [ord::get_db_block]
  set iterm [$flop findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$flop getName]_scan"]
  }
  return [$iterm getNet]
}

# Split FLOPS into COUNT chains of equal length by x, each ordered north to south
proc split_chains {flops count} {
  set flops [lmap item [lsort -real -index 0 [lmap flop $flops {list [lindex [centre $flop] 0] $flop}]] {lindex $item 1}]
  set per_chain [expr {double([llength $flops]) / $count}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {round($chain * $per_chain)}]
    set last [expr {round(($chain + 1) * $per_chain) - 1}]
    lappend chains [north_to_south [lrange $flops $first $last]]
  }
  return $chains
}

# Whether a flop's output reaches a port, directly or through one buffer or inverter
proc drives_port {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getBTerms]] > 0} {
        return 1
      }
    }
  }
  return 0
}

# Run a chain from the net HEAD through FLOPS to the output port PORT. The last flop is one
# that drives no other port: a shared net would tie the two ports in the tile's timing view,
# which then times the other port against the worst load on the scan output.
proc stitch_chain {head flops port} {
  for {set index [expr {[llength $flops] - 1}]} {$index > 0} {incr index -1} {
    if {![drives_port [lindex $flops $index]]} {
      set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
      break
    }
  }
  set previous $head
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }
  [[ord::get_db_block] findBTerm $port] connect $previous
  set head_place [centre [lindex $flops 0]]
  set tail_place [centre [lindex $flops end]]
  puts [format "%s: %d flops, head at (%.1f %.1f), tail at (%.1f %.1f)" $port [llength $flops] \
    [um [lindex $head_place 0]] [um [lindex $head_place 1]] [um [lindex $tail_place 0]] [um [lindex $tail_place 1]]]
}

# Stitch every scan flop by location, chain I from [chain_head I] to scan_out[I]
proc stitch_chains {count} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set chains [split_chains $flops $count]
  for {set chain 0} {$chain < $count} {incr chain} {
    stitch_chain [chain_head $chain] [lindex $chains $chain] "scan_out\[$chain\]"
  }
  return $chains
}

# Take the chains apart, with the buffers and inverters that repair put on them
proc unstitch_chains {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm SI] disconnect
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      $bterm disconnect
    }
  }
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] == 1} {
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
      }
    }
  }
  puts "scan chains taken apart, $removed buffers and inverters removed"
}

# Give the scan enable pins of each chain's strip a tree: leaves of a few pins, one buffer a strip.
# Pins other than SE stay on the root.
proc build_enable_tree {enable chains leaf_fanout leaf_master strip_master} {
  set strip_edges [lmap flops $chains {
    lindex [lsort -integer [lmap flop $flops {lindex [centre $flop] 0}]] end
  }]
  foreach iterm [$enable getITerms] {
    if {[[$iterm getMTerm] getName] ne "SE"} {
      continue
    }
    set x [lindex [centre [$iterm getInst]] 0]
    set strip 0
    while {$strip < [llength $chains] - 1 && $x > [lindex $strip_edges $strip]} {
      incr strip
    }
    lappend strip_sinks($strip) $iterm
  }

  set leaves 0
  set tree {}
  foreach strip [lsort -integer [array names strip_sinks]] {
    set ordered [lmap inst [north_to_south [lmap iterm $strip_sinks($strip) {$iterm getInst}]] {$inst findITerm SE}]
    set leaf_inputs {}
    for {set first 0} {$first < [llength $ordered]} {incr first $leaf_fanout} {
      set sinks [lrange $ordered $first [expr {$first + $leaf_fanout - 1}]]
      set leaf [add_buffer scan_en_leaf_${strip}_$leaves $leaf_master $enable $sinks]
      lappend leaf_inputs [$leaf findITerm A]
      lappend tree $leaf
      incr leaves
    }
    lappend tree [add_buffer scan_en_strip_$strip $strip_master $enable $leaf_inputs]
  }

  # Keep the tree as built through repair
  foreach buffer $tree {
    $buffer setDoNotTouch 1
  }
  puts "scan enable tree: [array size strip_sinks] strip buffers, $leaves leaf buffers"
}
