# One unit on a chip, functional mode

# Core clock at the unit's clk pin
create_clock -name core_clk -period 900 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls, static in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Fabric drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_load 5 [all_outputs]

# AXI4-Lite slave on the divided clock: two core cycles, launched and captured on the edges that
# axi_clk_en selects
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay -clock core_clk -max 1080 $axi_inputs
set_input_delay -clock core_clk -min 0 $axi_inputs
set_output_delay -clock core_clk -max 1080 $axi_outputs
set_output_delay -clock core_clk -min 0 $axi_outputs
set_multicycle_path 2 -setup -from $axi_inputs
set_multicycle_path 1 -hold -from $axi_inputs
set_multicycle_path 2 -setup -to $axi_outputs
set_multicycle_path 1 -hold -to $axi_outputs

# Reset, the divider's enable and the interrupt
set_input_delay -clock core_clk -max 495 [get_ports {rst_n axi_clk_en}]
set_input_delay -clock core_clk -min 0 [get_ports {rst_n axi_clk_en}]
set_output_delay -clock core_clk -max 450 [get_ports irq]
set_output_delay -clock core_clk -min 0 [get_ports irq]

# Scan chains, 40% of the cycle outside
set_input_delay -clock core_clk -max 360 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 360 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0 [get_ports {scan_out[*]}]
