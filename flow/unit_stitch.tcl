# Unit scan chains

source flow/setup.tcl
read_db $build/5_global_place.odb
source flow/scan.tcl
set block [ord::get_db_block]

# Continue each chain from tile 15 through the control region to the unit's scan output
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  [$block findBTerm "scan_out\[$chain\]"] disconnect
}
set chains [stitch_chains $scan_chains]

build_enable_tree [[$block findBTerm $scan_enable_port] getNet] $chains \
  $scan_leaf_fanout $scan_leaf_buffer $scan_strip_buffer

connect_supplies
save_stage 6_scan_stitch
