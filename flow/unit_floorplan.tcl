# Unit floorplan

source flow/setup.tcl
read_kit
read_verilog $::env(NETLIST)
link_design $design
apply_design_settings

set db [ord::get_db]
set block [ord::get_db_block]
set tile_list [tile_instances]
if {[llength $tile_list] != $tiles} {
  error "found [llength $tile_list] $tile_master instances, not $tiles"
}

# Stack the tiles over the control region, with a channel above tile 0
set master [$db findMaster $tile_master]
set tile_width [um [$master getWidth]]
set tile_height [um [$master getHeight]]
set row_height [um [[[lindex [$db getLibs] 0] findSite $site] getHeight]]
set margin [expr {$row_margin * $row_height}]
set die_width [expr {$tile_width + 2 * $side_margin}]
set die_height [expr {2 * $margin + $control_height + $tiles * $tile_height + ($tiles - 1) * $channel + $north_channel}]
puts [format "outline: %.3f x %.3f um, %.2f tall per wide" $die_width $die_height [expr {$die_height / $die_width}]]
if {$die_height / $die_width > 6.0} {
  error "unit outline is more than six times as tall as wide"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $margin $die_width [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set tile_bottom [expr {$margin + $control_height}]
foreach inst [lreverse $tile_list] {
  $inst setOrient R0
  $inst setLocation [dbu $side_margin] [dbu $tile_bottom]
  $inst setPlacementStatus FIRM
  puts [format "%s at (%.3f %.3f)" [$inst getName] $side_margin $tile_bottom]
  set tile_bottom [expr {$tile_bottom + $tile_height + $channel}]
}

# Tap the control region and the channels, with no rows beside the tiles. A row is left out
# above and below each tile too, since the stacked vias of a rail on the tile edge would cross
# its obstructions.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $side_margin -halo_width_y [expr {$tap_halo_rows * $row_height}]

# Where the tap step keeps the rows beside the tiles, take them out with their taps here. The tap
# step drops every row of a gap under four rows, so channels of four rows need it.
if {$tap_halo_rows == 0} {
  set edges {}
  foreach inst $tile_list {
    set box [$inst getBBox]
    lappend edges [$box yMin] [$box yMax]
  }
  set dropped {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] in $edges || [$box yMin] in $edges} {
      lappend dropped [list [$box yMin] [$box yMax]]
      odb::dbRow_destroy $row
    }
  }
  set taps 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} {
      continue
    }
    set y [lindex [$inst getLocation] 1]
    foreach span $dropped {
      if {$y >= [lindex $span 0] && $y < [lindex $span 1]} {
        odb::dbInst_destroy $inst
        incr taps
        break
      }
    }
  }
  puts "rows beside the tiles: [llength $dropped] taken out with $taps taps"
}

# Give each tied input of tile 0 a tie cell of its own, in the north channel beside its pin. With
# one cell for each bus, placement split the nets into a cell a pin and legalized the new cells,
# which joined no fence, in the channel under tile 0, 25 um from their pins; repair then found
# those nets too long (RSZ-9918) and moved other kept buffers, the clock trunk among them, by
# up to 420 um towards them (RSZ-9984).
set north_y [expr {$die_height - $margin - ($north_channel - $north_fence_start) / 2}]
set tile_zero [lindex $tile_list 0]
set tied {}
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set tie_master [$inst getMaster]
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $tile_zero} {
      lappend tied $iterm
    }
  }
}
foreach iterm $tied {
  set pin [[$iterm getMTerm] getName]
  set name [string map {[ _ ] _} $pin]
  set tie [odb::dbInst_create $block $tie_master tie_$name]
  set net [odb::dbNet_create $block tie_${name}_net]
  [lindex [$tie getITerms] 0] connect $net
  $iterm disconnect
  $iterm connect $net
  set box [$iterm getBBox]
  $tie setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [dbu $north_y]
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
}
puts "tie cells: [llength $tied] inputs of tile 0, one cell each"
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]] && ![string match tie_* [$inst getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
    }
  }
}

# Fence the top's cells into the control region and the tie-offs into the north channel
proc fence {name box insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "$name: [llength $insts] cells in ($box)"
}
set control_cells {}
set tie_cells {}
foreach inst [$block getInsts] {
  set kind [[$inst getMaster] getType]
  if {[string match tie_* [$inst getName]]} {
    lappend tie_cells $inst
  } elseif {$kind eq "CORE" || $kind eq "CORE_TIEHIGH" || $kind eq "CORE_TIELOW"} {
    lappend control_cells $inst
  }
}
fence control [list 0 $margin $die_width [expr {$margin + $control_height}]] $control_cells
fence north [list 0 [expr {$die_height - $margin - $north_channel + $north_fence_start}] $die_width [expr {$die_height - $margin}]] \
  $tie_cells

save_stage 1_floorplan
