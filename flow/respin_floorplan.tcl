# Tile floorplan on release 1.2's outline

source flow/setup.tcl
read_kit
read_verilog $::env(NETLIST)
link_design $design
apply_design_settings

# Read the outline and the rows of the reference tile
set reference [open $reference_def]
set units 0
set rows_low {}
set rows_high {}
while {[gets $reference line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
    continue
  }
  if {[regexp {^ROW \S+ \S+ (\d+) (\d+) } $line -> row_x row_y]} {
    lappend rows_low $row_y
    continue
  }
  if {[regexp {^COMPONENTS} $line]} {
    break
  }
}
close $reference
if {$units == 0 || ![info exists x1] || [llength $rows_low] == 0} {
  error "no outline or rows in $reference_def"
}
set site_object [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set row_height [um [$site_object getHeight]]
set core_low [expr {double([tcl::mathfunc::min {*}$rows_low]) / $units}]
set core_high [expr {double([tcl::mathfunc::max {*}$rows_low]) / $units + $row_height}]
set die [list [expr {double($x0) / $units}] [expr {double($y0) / $units}] \
  [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
puts [format "outline of %s: %.3f x %.3f um, %d rows from %.3f to %.3f um" $reference_def \
  [lindex $die 2] [lindex $die 3] [llength $rows_low] $core_low $core_high]

initialize_floorplan -site $site -die_area $die \
  -core_area [list [lindex $die 0] $core_low [lindex $die 2] $core_high]
source $platform/openRoad/make_tracks.tcl

# Tap every row within the 30 um well rule
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage 1_floorplan
