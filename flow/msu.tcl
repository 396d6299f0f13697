# Unit settings

set sdc constraints/msu_func.sdc
set vts {L SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set macro_lefs {build/msu_tile/msu_tile.lef}
set macro_libs {SS build/msu_tile/msu_tile_SS.lib TT build/msu_tile/msu_tile_TT.lib FF build/msu_tile/msu_tile_FF.lib}

# floorplan: one column of tiles over the control region
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tile_master msu_tile
set tiles 16
set channel 4.32
set north_channel 4.32
set north_fence_start 0
set tap_halo_rows 1
set control_height 20.25
set side_margin 1.296
set row_margin 1

# routing
set min_routing_layer M2
set max_routing_layer M7
set clock_layers M4-M7

# pins
set pin_layer M5
set pin_length 0.216

# power: M7 straps above every second M5 strap pair of the tiles, M8 and M9 meshes, pins on M9.
# The M7 offset follows the tile's M5 strap offset, so that the via stacks in the channels
# stay off the columns of the tile pins.
set m7_strap [dict create width 0.16 spacing 0.072 pitch 10.8 offset [expr {$side_margin + 0.26}]]
set m8_strap {width 1.6 spacing 1.0 pitch 15.0 offset 2.0}
set m9_strap {width 1.6 spacing 1.0 pitch 15.0 offset 4.0}

# scan
set scan_chains 8
set scan_enable_port scan_en
set scan_leaf_fanout 24
set scan_leaf_buffer BUFx4_ASAP7_75t_L
set scan_strip_buffer BUFx8_ASAP7_75t_L
proc chain_head {chain} {
  [[lindex [tile_instances] end] findITerm "scan_out\[$chain\]"] getNet
}

# Tiles by the index in their names, tile 0 first
proc tile_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tile_master} {
      regexp {(\d+)} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# placement
set port_buffer BUFx4f_ASAP7_75t_L
set clock_port clk
set place_density 0.70
set respread_port_buffers 1

# clock tree: the top's registers by the tree builder, the tiles by the trunk, the top delayed
# by a chain to meet the tiles' registers
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_max_skew 30
set cts_cluster_size 20
set cts_cluster_diameter 30
set trunk_buffer BUFx24_ASAP7_75t_SL
set branch_buffer BUFx12f_ASAP7_75t_SL
set split_offset 2.0
set delay_buffer BUFx4_ASAP7_75t_L
set chain_step 20

# timing repair, on global routes, since placement estimates price the trunk's long M7 wires
# at about half again their routed delay
set repair_wires global_routing
set repair_setup_margin 0
set repair_hold_margin 5

# global route
set route_adjustments {M2-M3 0.30 M4-M7 0.20}
set route_setup_margin 0

# power recovery and last fixes, in ps. The flow times the routed layout as sign-off does within
# 1 ps at the tile's 100 worst endpoints, most of it from which register the constraints take
# as the mean clock arrival, so recovery keeps 2 ps of setup and hold in hand. Buffer removal
# keeps a guard on setup and a limit on fanout, because the two nets of a removed buffer are
# timed as one on an estimate until they are routed again; a NAND2xp33 left with 28 loads broke
# the slew limit by 241 ps at SS, and removals in the unit left two buffer inputs up to 24 ps
# over it.
set recover_setup_margin 2
set recover_hold_margin 2
set recover_buffer_guard 10
set recover_buffer_hold_guard 0
set recover_buffer_fanout 4
set recover_buffer_span 40
set recover_max_slew 120
set recover_clock_slew 45
set recover_skew_growth 3

# finish
set finish_from 11_eco
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# reports
set report_paths {
  "overflow broadcast into tile 0" {-to [get_pins {*tile?0?.u_tile/overflow_in*}]}
  "digit broadcast into tile 0" {-to [get_pins {*tile?0?.u_tile/digit_in*}]}
  "tile 15 into the control region" {-from [get_pins {*tile?15?.u_tile/*}]}
  "AXI4-Lite slave" {-from [get_ports s_axi_*]}
}
