# Tile pins read from release 1.2's routed tile

source flow/setup.tcl
read_db $build/1_floorplan.odb

# Read each signal pin's layer, shape and place
set reference [open $reference_def]
set in_pins 0
set pins {}
while {[gets $reference line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^PINS} $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} {
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {[regexp {^\s+- (\S+) \+ NET \S+ .*\+ USE (\w+)} $line -> name use]} {
    set current [expr {$use eq "SIGNAL" || $use eq "CLOCK" ? $name : ""}]
    continue
  }
  if {$current eq ""} {
    continue
  }
  if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer xl yl xh yh]} {
    dict set pins $current shape [list $layer $xl $yl $xh $yh]
  } elseif {[regexp {\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) N} $line -> - x y]} {
    dict set pins $current place [list $x $y]
  }
}
close $reference

# Place them exactly there
set block [ord::get_db_block]
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins $name shape] || ![dict exists $pins $name place]} {
    error "$name has no pin in $reference_def"
  }
  lassign [dict get $pins $name shape] layer xl yl xh yh
  lassign [dict get $pins $name place] x y
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {double($x + ($xl + $xh) / 2.0) / $units}] [expr {double($y + ($yl + $yh) / 2.0) / $units}]] \
    -pin_size [list [expr {double($xh - $xl) / $units}] [expr {double($yh - $yl) / $units}]]
  incr placed
}
if {$placed != [dict size $pins]} {
  error "$placed pins placed, [dict size $pins] in $reference_def"
}
puts "$placed pins placed as in $reference_def"

save_stage 2_pins
