# Edge pin helpers

# Load the track grid of the pin layer
proc pin_grid {layer_name} {
  global track_pitch track_offset pin_width
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lassign [[[ord::get_db_block] findTrackGrid $layer] getGridPatternX 0] origin count step
  set track_pitch [um $step]
  set track_offset [um $origin]
  set pin_width [um [$layer getWidth]]
}

proc track_at {x} {
  global track_pitch track_offset
  return [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
}

# Keep-out spans around strap pairs of STRAP, repeated from FIRST to LAST, in um
proc strap_keepouts {strap first last clearance} {
  set width [dict get $strap width]
  set span [expr {2 * $width + [dict get $strap spacing]}]
  set spans {}
  for {set centre [dict get $strap offset]} {$centre < $last} {set centre [expr {$centre + [dict get $strap pitch]}]} {
    if {$centre >= $first} {
      lappend spans [list [expr {$centre - $width / 2 - $clearance}] [expr {$centre - $width / 2 + $span + $clearance}]]
    }
  }
  return $spans
}

proc kept_out {x spans} {
  foreach span $spans {
    if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Place columns of pins {x north south} from west to east, each on the free track nearest
# its x but at least STEP east of the one before; north or south may be empty
proc place_columns {columns spans step length} {
  global pin_layer pin_width track_pitch
  set die [[ord::get_db_block] getDieArea]
  set north_y [expr {[um [$die yMax]] - $length / 2}]
  set south_y [expr {[um [$die yMin]] + $length / 2}]
  set east [expr {[um [$die xMax]] - $step}]
  set last -1.0
  foreach column [lsort -real -index 0 $columns] {
    lassign $column wanted north south
    set x [track_at [expr {max($wanted, $last + $step)}]]
    while {[kept_out $x $spans] || $x < $last + $step - 1e-6} {
      set x [expr {$x + $track_pitch}]
    }
    if {$x > $east} {
      error "no track left for $north $south at the east edge"
    }
    foreach name [list $north $south] y [list $north_y $south_y] {
      if {$name ne ""} {
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size [list $pin_width $length]
      }
    }
    set last $x
  }
  return $last
}
