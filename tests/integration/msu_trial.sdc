# Integration trial, functional mode

# Core clock at the chip's clock input, propagated once the tree is built
create_clock -name core_clk -period 900 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls of every unit, tied to their functional values
set_case_analysis 0 [get_pins {u_unit_*/scan_en u_unit_*/test_mode}]

# The reset input goes through a two-register synchronizer
set_false_path -from [get_ports rst_n] -to [get_pins reset_sync_1/D]

# The fabric's AXI registers run on core_clk through a gate that passes every second edge. No
# generated clock is created there, because the layout times SS and FF in one session and a
# generated clock's latency would mix them. The AXI4-Lite paths into and out of each unit are timed
# as two-cycle paths of core_clk instead, as the unit's views time them.
set axi_inputs [get_pins {u_unit_*/s_axi_awvalid u_unit_*/s_axi_awaddr[*] u_unit_*/s_axi_wvalid
  u_unit_*/s_axi_wdata[*] u_unit_*/s_axi_wstrb[*] u_unit_*/s_axi_bready u_unit_*/s_axi_arvalid
  u_unit_*/s_axi_araddr[*] u_unit_*/s_axi_rready}]
set axi_outputs [get_pins {u_unit_*/s_axi_awready u_unit_*/s_axi_wready u_unit_*/s_axi_bvalid
  u_unit_*/s_axi_bresp[*] u_unit_*/s_axi_arready u_unit_*/s_axi_rvalid u_unit_*/s_axi_rdata[*]
  u_unit_*/s_axi_rresp[*]}]
set_multicycle_path 2 -setup -through $axi_inputs
set_multicycle_path 1 -hold -through $axi_inputs
set_multicycle_path 2 -setup -through $axi_outputs
set_multicycle_path 1 -hold -through $axi_outputs
