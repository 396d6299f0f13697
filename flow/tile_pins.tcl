# Tile pins

source flow/setup.tcl
read_db $build/1_floorplan.odb
source flow/edge_pins.tcl

set block [ord::get_db_block]
set die_width [um [[$block getDieArea] xMax]]
set columns 28

# Tree column that bit BIT of a bus feeds; bit columns run west to east
proc column_of {bus bit} {
  switch $bus {
    acc { return [expr {$bit % 22}] }
    spill { return [expr {$bit % 24}] }
    overlap { return [expr {$bit % 6}] }
    setup {
      if {$bit < 23} { return $bit }
      return [expr {23 + ($bit - 23) * 4.0 / 11}]
    }
    overflow { return [expr {$bit * 27.0 / 25}] }
    control { return [expr {10 + $bit}] }
    scan { return [expr {($bit + 0.5) * $::columns / $::scan_chains - 0.5}] }
    scan_en { return [expr {$::columns / 2.0 - 1.5}] }
    test_mode { return [expr {$::columns / 2.0 + 0.5}] }
    default { return $bit }
  }
}

# Pair each north pin with its south partner at the x of the column it feeds
set pairs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(\w+)_(in|out)(\[(\d+)\])?$} $name -> bus side - bit]} {
    continue
  }
  if {$bit eq ""} {
    set bit 0
  }
  if {$bus in $southbound} {
    set north ${bus}_in
    set south ${bus}_out
  } elseif {$bus in $northbound} {
    set north ${bus}_out
    set south ${bus}_in
  } else {
    error "$name belongs to no edge bus"
  }
  if {$side eq "in" && $bus in $southbound || $side eq "out" && $bus in $northbound} {
    set suffix [string range $name [string length ${bus}_$side] end]
    set x [expr {([column_of $bus $bit] + 0.5) * $die_width / $columns}]
    lappend pairs [list $x $north$suffix $south$suffix]
  }
}
puts "[llength $pairs] pin pairs"

# Put the clock at the centre of the south edge
lappend pairs [list [expr {$die_width / 2}] "" clk]

# Place them off the M5 straps, in data-flow order from west to east
pin_grid $pin_layer
set spans [strap_keepouts $m5_strap 0 $die_width [expr {[dict get $m5_strap spacing] + $pin_width}]]
set last [place_columns $pairs $spans [expr {$pin_pitch_tracks * $track_pitch}] $pin_length]
puts [format "pins placed, the easternmost at %.3f um" $last]

save_stage 2_pins
