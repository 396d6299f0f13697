# Unit floorplan

source flow/setup.tcl
read_kit
read_verilog $::env(NETLIST)
link_design $design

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
  -halo_width_x $side_margin -halo_width_y $row_height

# Give the tie-offs above tile 0 a cell of their own for each bus, in the north channel
set north_y [expr {$die_height - $margin - $north_channel / 2}]
set tile_zero [lindex $tile_list 0]
set tie_groups {}
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set tie_master [$inst getMaster]
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $tile_zero} {
      regexp {^(\w+)_in} [[$iterm getMTerm] getName] -> bus
      dict lappend tie_groups $bus $iterm
    }
  }
}
dict for {bus iterms} $tie_groups {
  set tie [odb::dbInst_create $block $tie_master tie_$bus]
  set net [odb::dbNet_create $block tie_${bus}_net]
  [lindex [$tie getITerms] 0] connect $net
  set x 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
    incr x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
  }
  $tie setLocation [expr {$x / [llength $iterms]}] [dbu $north_y]
  $tie setPlacementStatus PLACED
  puts "tie_$bus holds [llength $iterms] inputs of tile 0"
}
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
fence north [list 0 [expr {$die_height - $margin - $north_channel}] $die_width [expr {$die_height - $margin}]] $tie_cells

save_stage 1_floorplan
