# Trial floorplan

source flow/setup.tcl
source flow/edge_pins.tcl
read_kit
read_verilog $::env(NETLIST)
link_design $design

# Find the units in name order
set db [ord::get_db]
set block [ord::get_db_block]
set unit_list {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $unit_master} {
    lappend unit_list $inst
  }
}
set unit_list [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unit_list]
if {[llength $unit_list] != $units} {
  error "found [llength $unit_list] $unit_master instances, not $units"
}

# Size the die around one row of units, with the fabric's rows below and the tie-offs of the
# scan inputs above
set master [$db findMaster $unit_master]
set unit_width [um [$master getWidth]]
set unit_height [um [$master getHeight]]
set row_height [um [[[lindex [$db getLibs] 0] findSite $site] getHeight]]
if {$unit_pitch < $unit_width} {
  error "pitch $unit_pitch um is less than the unit's width of $unit_width um"
}
foreach {name value} [list pitch $unit_pitch "west halo" $side_halo] {
  if {abs($value / $unit_grid - round($value / $unit_grid)) > 1e-6} {
    error "$name of $value um is not a multiple of $unit_grid um"
  }
}
set margin [expr {$row_margin * $row_height}]
set unit_y [expr {$margin + ($fabric_rows + 1) * $row_height}]
set die_width [expr {2 * $side_halo + ($units - 1) * $unit_pitch + $unit_width}]
set die_height [expr {$unit_y + $unit_height + ($north_rows + 1) * $row_height + $margin}]
puts [format "die: %.3f x %.3f um, units at y %.3f um" $die_width $die_height $unit_y]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $margin $die_width [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Place the units in one row, all R0, west to east by index
set x $side_halo
foreach inst $unit_list {
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $unit_y]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $unit_pitch}]
}
puts [format "units: %d at a pitch of %.3f um, from x %.3f to %.3f um" $units $unit_pitch $side_halo \
  [expr {$x - $unit_pitch + $unit_width}]]

# Tap the fabric's rows, leaving the halo free around the units
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $side_halo -halo_width_y $row_height

# Put each tie cell of a unit pin beside that pin: the test controls' in the fabric's top row, the
# scan inputs' in the first row above the north halo. One cell a pin keeps every tied net short.
set site_width [dbu 0.054]
set south_row [dbu [expr {$unit_y - 2 * $row_height}]]
set north_row [dbu [expr {$unit_y + $unit_height + $row_height}]]
set ties 0
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  set pins [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm L]]
  set iterm [lindex $pins 0]
  if {[llength $pins] != 1 || [[$iterm getInst] getMaster] ne $master} {
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax] - [[$inst getMaster] getWidth]) / 2 / $site_width * $site_width}]
  set y [expr {[$box yMin] > [dbu $unit_y] + [dbu $unit_height] / 2 ? $north_row : $south_row}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  incr ties
}
puts "tie cells: $ties unit pins, one cell each"

# Fence each stub, its tie cells included, into the upper fabric rows under its own unit, and
# the tie-offs of the scan inputs into the north band. Without the fences the placer drew a
# stub's reset and enable registers up to 850 um towards the middle of the row. The lower rows
# stay open for the reset synchronizer and for the clock and repair buffers, which join no fence.
proc fence {name box cells} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst $cell
  }
  if {[llength $cells] == 0} {
    error "no cells for the fence $name"
  }
}
set fabric_top [expr {$unit_y - $row_height}]
set fence_bottom [expr {$margin + $open_rows * $row_height}]
set north_bottom [expr {$unit_y + $unit_height + $row_height}]
set scan_ties {}
foreach inst $unit_list {
  regexp {(\d+)$} [$inst getName] -> digits
  scan $digits %d index
  set x [um [lindex [$inst getLocation] 0]]
  set west [expr {$index == 0 ? 0 : $x}]
  set east [expr {$index == $units - 1 ? $die_width : $x + $unit_pitch}]
  set cells {}
  foreach cell [$block getInsts] {
    if {[string match stub_${digits}_scan_in_*_tie_cell [$cell getName]]} {
      lappend scan_ties $cell
    } elseif {[string match stub_${digits}_* [$cell getName]]} {
      lappend cells $cell
    }
  }
  fence stub_$digits [list $west $fence_bottom $east $fabric_top] $cells
}
fence north [list 0 $north_bottom $die_width [expr {$die_height - $margin}]] $scan_ties
puts "fences: $units stubs under their units, [llength $scan_ties] scan tie-offs in the north band"

# Put the clock and reset inputs on the south edge at the middle of the row
pin_grid $pin_layer
set middle [expr {$die_width / 2}]
foreach {name offset} {clk 0 rst_n 1.0} {
  place_pin -pin_name $name -layer $pin_layer -location [list [track_at [expr {$middle + $offset}]] [expr {$pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length]
}

save_stage 1_floorplan
