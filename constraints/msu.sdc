# Unit constraints

# Mode settings
switch -- $mode {
  func    { set period 900;  set scan_enable 0; set test_enable 0 }
  shift   { set period 5000; set scan_enable 1; set test_enable 1 }
  capture { set period 900;  set scan_enable 0; set test_enable 1 }
  default { error "msu: unknown mode $mode" }
}

# Core clock
create_clock -name core_clk -period $period [get_ports clk]

# AXI clock, generated at the divider's clock gate on core edges 1, 2 and 5. In shift the gate is
# held open by scan_en, so the AXI registers run on core_clk and no clock is created there.
if {$mode ne "shift"} {
  create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clock_divider.u_axi_gate.u_icg/GCLK]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable opens every clock gate in shift, and both test controls are static within a mode.
set_case_analysis $scan_enable [get_ports scan_en]
# Test mode holds irq low in both test modes.
set_case_analysis $test_enable [get_ports test_mode]

# Drivers and loads at the unit's edge
if {![info exists no_port_drivers] || !$no_port_drivers} {
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
if {$mode ne "shift"} {
  set axi [at_mean_arrival axi_clk]
} else {
  set axi $core
}

# A session that sets its own port delays, as in writing the unit's views, gets plain ones here,
# since OpenSTA can't take back a delay that has a reference pin
if {[info exists port_budgets] && !$port_budgets} {
  set core [list -clock core_clk]
  set axi $core
}

# Flat analysis with the tiles' netlists takes the reference pins that the unit on the tiles'
# views has, since the mean clock arrival then counts the tiles' registers too and would move
# every port budget
if {[info exists port_reference]} {
  set literal {[ \\[ ] \\]}
  set core [list -clock core_clk -reference_pin [get_pins [string map $literal [dict get $port_reference core]]]]
  if {$mode ne "shift"} {
    set axi [list -clock axi_clk -reference_pin [get_pins [string map $literal [dict get $port_reference axi]]]]
  } else {
    set axi $core
  }
}

# AXI4-Lite slave, 720 ps inside on each side
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_input_delay {*}$axi -max 1080 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_output_delay {*}$axi -max 1080 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Reset and the divider's enable
set_input_delay {*}$core -max 495 [get_ports {rst_n axi_clk_en}]
set_input_delay {*}$core -min 0 [get_ports {rst_n axi_clk_en}]

# Interrupt
set_output_delay {*}$core -max 450 [get_ports irq]
set_output_delay {*}$core -min 0 [get_ports irq]

# Scan chains, 40% of the cycle outside on each side
set_input_delay {*}$core -max [expr {0.4 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {0.4 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
