# Tile scan chains

source flow/setup.tcl
read_db $build/5_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
set band [dbu [expr {2 * 0.27}]]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order cells north to south in bands two rows tall, snaking east and west
proc north_to_south {insts} {
  global die_top band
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
  global block
  set net [odb::dbNet_create $block $name]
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
  global block
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# Free a scan output from its tie-off, removing cells left without loads
proc free_port {name} {
  global block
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
  global block
  set iterm [$flop findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$flop getName]_scan"]
  }
  return [$iterm getNet]
}

# Split the flops into chains of equal length by x
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [centre $inst] 0] $inst]
  }
}
set flops [lmap item [lsort -real -index 0 $flops] {lindex $item 1}]
set per_chain [expr {double([llength $flops]) / $scan_chains}]
set strip_edges {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {round($chain * $per_chain)}]
  set last [expr {round(($chain + 1) * $per_chain) - 1}]
  set chain_flops($chain) [north_to_south [lrange $flops $first $last]]
  lappend strip_edges [lindex [centre [lindex $flops $last]] 0]
}

# Stitch each chain from scan_in at the north to scan_out at the south
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $chain_flops($chain) {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }
  free_port "scan_out\[$chain\]"
  set buffer [add_buffer scan_out_buffer_$chain $scan_out_buffer $previous {}]
  [$block findBTerm "scan_out\[$chain\]"] connect [[$buffer findITerm Y] getNet]
  lassign [centre [lindex $chain_flops($chain) end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set head [centre [lindex $chain_flops($chain) 0]]
  set tail [centre [lindex $chain_flops($chain) end]]
  puts [format "chain %d: %d flops, head at (%.1f %.1f), tail at (%.1f %.1f)" $chain \
    [llength $chain_flops($chain)] [um [lindex $head 0]] [um [lindex $head 1]] [um [lindex $tail 0]] [um [lindex $tail 1]]]
}

# Build the scan enable tree: leaves of a few flops, one buffer for each chain's strip
set enable [[$block findBTerm $scan_enable_port] getNet]
foreach iterm [$enable getITerms] {
  if {[[$iterm getMTerm] getName] ne "SE"} {
    continue
  }
  set x [lindex [centre [$iterm getInst]] 0]
  set strip 0
  while {$strip < $scan_chains - 1 && $x > [lindex $strip_edges $strip]} {
    incr strip
  }
  lappend strip_sinks($strip) $iterm
}
set leaves 0
set tree {}
for {set strip 0} {$strip < $scan_chains} {incr strip} {
  set ordered {}
  foreach inst [north_to_south [lmap iterm $strip_sinks($strip) {$iterm getInst}]] {
    lappend ordered [$inst findITerm SE]
  }
  set leaf_inputs {}
  for {set first 0} {$first < [llength $ordered]} {incr first $scan_leaf_fanout} {
    set sinks [lrange $ordered $first [expr {$first + $scan_leaf_fanout - 1}]]
    set leaf [add_buffer scan_en_leaf_${strip}_$leaves $scan_leaf_buffer $enable $sinks]
    lappend leaf_inputs [$leaf findITerm A]
    lappend tree $leaf
    incr leaves
  }
  lappend tree [add_buffer scan_en_strip_$strip $scan_strip_buffer $enable $leaf_inputs]
}

# Keep the tree as built through repair
foreach buffer $tree {
  $buffer setDoNotTouch 1
}
puts "scan enable tree: $scan_chains strip buffers, $leaves leaf buffers"

connect_supplies
save_stage 6_scan_stitch
