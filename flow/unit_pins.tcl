# Unit pins

source flow/setup.tcl
read_db $build/1_floorplan.odb
source flow/edge_pins.tcl

set block [ord::get_db_block]
set die_width [um [[$block getDieArea] xMax]]
set tile_list [tile_instances]

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Scan inputs straight above those of tile 0, scan outputs and the clock under tile 15
set columns {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend columns [list [pin_x [[lindex $tile_list 0] findITerm "scan_in\[$chain\]"]] "scan_in\[$chain\]" ""]
  lappend columns [list [pin_x [[lindex $tile_list end] findITerm "scan_out\[$chain\]"]] "" "scan_out\[$chain\]"]
}
lappend columns [list [pin_x [[lindex $tile_list end] findITerm clk]] "" clk]

# Spread the other ports along the south edge: AXI write channels to the west,
# reset and test controls in the middle, AXI read channels to the east
set order {s_axi_aw* s_axi_w* s_axi_b* rst_n axi_clk_en irq scan_en test_mode s_axi_ar* s_axi_r*}
set others {}
foreach pattern $order {
  foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {[string match $pattern $bterm] && $bterm ni $others} {
      lappend others $bterm
    }
  }
}
set index 0
foreach name $others {
  lappend columns [list [expr {($index + 0.5) * $die_width / [llength $others]}] "" $name]
  incr index
}
puts "[llength $columns] pins: [llength $others] spread along the south edge"

# Keep them off the columns of the M7 straps, whose via stacks reach M5 in the rows
pin_grid $pin_layer
set spans [strap_keepouts $m7_strap 0 $die_width [expr {[dict get $m7_strap spacing] + $pin_width}]]
set last [place_columns $columns $spans [expr {2 * $track_pitch}] $pin_length]
puts [format "pins placed, the easternmost at %.3f um" $last]

save_stage 2_pins
