# Tile pins

source flow/setup.tcl
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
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

# Pair each north pin with its south partner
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

# Keep pins off the M5 straps
set layer [[ord::get_db_tech] findLayer $pin_layer]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] track_origin track_count track_step
set track_pitch [um $track_step]
set track_offset [um $track_origin]
set pin_width [um [$layer getWidth]]
set pin_step [expr {$pin_pitch_tracks * $track_pitch}]
set strap_span [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
set keepout [expr {[dict get $m5_strap spacing] + $pin_width}]

proc on_strap {x} {
  global m5_strap strap_span keepout
  set west_edge [expr {[dict get $m5_strap offset] - [dict get $m5_strap width] / 2}]
  set phase [expr {fmod($x - $west_edge + $keepout, [dict get $m5_strap pitch])}]
  return [expr {$phase < $strap_span + 2 * $keepout}]
}

proc track_at {x} {
  global track_pitch track_offset
  return [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
}

# Give each pair a free track, in data-flow order from west to east
set north_y [expr {$die_height - $pin_length / 2}]
set south_y [expr {$pin_length / 2}]
set last -1.0
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair wanted north south
  set x [track_at [expr {max($wanted, $last + $pin_step)}]]
  while {[on_strap $x] || $x < $last + $pin_step - 1e-6} {
    set x [expr {$x + $track_pitch}]
  }
  if {$x > $die_width - $pin_step} {
    error "no track left for $north at the east edge"
  }
  place_pin -pin_name $north -layer $pin_layer -location [list $x $north_y] -pin_size [list $pin_width $pin_length]
  place_pin -pin_name $south -layer $pin_layer -location [list $x $south_y] -pin_size [list $pin_width $pin_length]
  set last $x
}

# Put the clock at the centre of the south edge
set x [track_at [expr {$die_width / 2}]]
while {[on_strap $x]} {
  set x [expr {$x + $track_pitch}]
}
place_pin -pin_name clk -layer $pin_layer -location [list $x $south_y] -pin_size [list $pin_width $pin_length]

puts [format "pins placed, the easternmost pair at %.3f um" $last]

save_stage 2_pins
