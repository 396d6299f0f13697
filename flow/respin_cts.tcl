# Tile clock tree with sized branch gates

source flow/setup.tcl
source flow/corners.tcl
source flow/respin_steps.tcl
open_corners 7_place

# Size the branch gates, which synthesis and repair leave at x1
set sized 0
foreach inst [get_cells $branch_gates] {
  [sta::sta_to_db_inst $inst] swapMaster [[ord::get_db] findMaster $branch_gate_master]
  incr sized
}
if {$sized != 3} {
  error "$sized branch gates found, not 3"
}
puts "branch gates: $sized set to $branch_gate_master"

# Take the entry gates behind them to the faster threshold
set swapped 0
if {$entry_gate_master ne ""} {
  foreach inst [get_cells $entry_gates] {
    [sta::sta_to_db_inst $inst] swapMaster [[ord::get_db] findMaster $entry_gate_master]
    incr swapped
  }
  puts "entry gates: $swapped set to $entry_gate_master"
}
detailed_placement

# Find the root buffer of the reference tile, the one cell on its clock net, and its place
set reference [open $reference_def]
set units 0
set root_name ""
set root_place ""
while {[gets $reference line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp {^\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\w+)} $line -> name master x y orient]} {
    dict set places $name [list $master $x $y $orient]
  }
  if {[regexp "^\\s+- $clock_port \\( PIN $clock_port \\) \\( (\\S+) \\w+ \\) \\+ USE CLOCK" $line -> root_name]} {
    break
  }
}
close $reference
if {$root_name eq "" || ![dict exists $places $root_name]} {
  error "no single root buffer on $clock_port in $reference_def"
}
lassign [dict get $places $root_name] root_master root_x root_y root_orient
set root_x [expr {double($root_x) / $units}]
set root_y [expr {double($root_y) / $units}]
puts "root buffer: $root_name ($root_master) at $root_x $root_y $root_orient in $reference_def"
if {$root_buffer_place ne "reference"} {
  lassign $root_buffer_place root_x root_y root_orient
}

# Build the tree with the clock pin moved under that place for the while, so that the tree's root
# lands there. Left at the pin, the root buffer shortened the pin's wire by 11 um (2 fF), and
# moved after the tree, it made every register 4 ps later at SS.
set block [ord::get_db_block]
set clock_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
set pin_layer_name [[$clock_box getTechLayer] getName]
set pin_size [list [um [$clock_box getDX]] [um [$clock_box getDY]]]
set pin_at [list [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]] [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]]
if {$tree_pin_at_root} {
  place_pin -pin_name $clock_port -layer $pin_layer_name -location [list $root_x [lindex $pin_at 1]] -pin_size $pin_size
}
estimate_parasitics -placement
match_output_references

# Build the tree from the clk pin, skew bounded
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter

# Put the pin back, and the root buffer exactly where the reference has it
place_pin -pin_name $clock_port -layer $pin_layer_name -location $pin_at -pin_size $pin_size
set root_iterms [lmap iterm [[$block findNet $clock_port] getITerms] {
  if {[$iterm isInputSignal]} { set iterm } else continue
}]
if {[llength $root_iterms] != 1} {
  error "the clock pin drives [llength $root_iterms] cells, not one"
}
set root [[lindex $root_iterms 0] getInst]
if {[[$root getMaster] getName] ne $root_master} {
  error "the root buffer is [[$root getMaster] getName], not $root_master"
}
puts [format "root buffer: %s moved from %.3f %.3f" [$root getName] {*}[lmap value [$root getLocation] {um $value}]]
$root setOrient [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90} $root_orient]
$root setLocation [dbu $root_x] [dbu $root_y]
$root setPlacementStatus FIRM
estimate_parasitics -placement
match_output_references

# Legalize the new buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
match_output_references

# Repair slew with a margin. The branch gates stand by the tree's root, far from the decoders that
# drive their enables, and a NOR3xp33 left slice 1's enable at 338 ps at SS on the routed wires,
# over the 320 ps limit, where the placement's estimate had met it.
repair_design -slew_margin $slew_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
match_output_references
report_stage "clock tree"
report_register_arrivals

save_stage 8_cts
