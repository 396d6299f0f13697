# Tile scan chains

source flow/setup.tcl
read_db $build/5_global_place.odb
source flow/scan.tcl
set block [ord::get_db_block]

# Chain the flops by location, each chain from scan_in at the north to scan_out at the south
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  free_port "scan_out\[$chain\]"
}
set chains [stitch_chains $scan_chains]

build_enable_tree [[$block findBTerm $scan_enable_port] getNet] $chains \
  $scan_leaf_fanout $scan_leaf_buffer $scan_strip_buffer

connect_supplies
save_stage 6_scan_stitch
