# Release 1.5 unit settings: release 1.4's tile and netlist in a smaller outline

source flow/msu_respin.tcl

# floorplan: four rows in each channel, the two beside the tile edges left out. The tap step drops
# every band under four rows, so the rows beside the tiles are taken out after it. In the north
# channel the row above the left-out one holds fill and taps alone, and the tie fence starts above
# it. The control region's 63 rows are derived in doc/plan.rst.
set channel [expr {4 * 0.27}]
set north_channel [expr {4 * 0.27}]
set north_fence_start [expr {2 * 0.27}]
set tap_halo_rows 0
set control_height [expr {63 * 0.27}]

# placement: repair buffers of the nets between the control region and tile 15, and of the scan
# inputs, join the control and north fences
set join_by_net 1

# clock tree: the last buffer of the chain that delays the top's tree is sized to the tiles' mean
set chain_trim_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
