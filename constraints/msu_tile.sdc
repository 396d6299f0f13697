# Tile constraints

# Mode settings
switch -- $mode {
  func    { set period 900;  set scan_enable 0; set test_enable 0 }
  shift   { set period 5000; set scan_enable 1; set test_enable 1 }
  capture { set period 900;  set scan_enable 0; set test_enable 1 }
  default { error "msu_tile: unknown mode $mode" }
}
set setup_uncertainty 27

# Core clock
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable opens every clock gate in shift, and both test controls are static within a mode.
set_case_analysis $scan_enable [get_ports scan_en_in]
# Test mode reaches only its feed-through in the tile.
set_case_analysis $test_enable [get_ports test_mode_in]

# Drivers and loads of the neighbouring tiles
if {![info exists no_port_drivers] || !$no_port_drivers} {
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Southbound buses, register to register across the tile edge
set southbound_in [get_ports {operand_in[*] acc_in[*] overlap_in[*] spill_in[*] scan_in[*]}]
set_input_delay {*}$outside -max 200 $southbound_in
set_input_delay {*}$outside -min 20 $southbound_in
set southbound_out [get_ports {operand_out[*] acc_out[*] overlap_out[*] spill_out[*] scan_out[*]}]
set_output_delay {*}$outside -max [expr {$period - $setup_uncertainty - 180}] $southbound_out
set_output_delay {*}$outside -min -20 $southbound_out

# Setup bus, decoded after its register
set_input_delay {*}$outside -max 320 [get_ports {setup_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {setup_in[*]}]
set_output_delay {*}$outside -max [expr {$period - $setup_uncertainty - 300}] [get_ports {setup_out[*]}]
set_output_delay {*}$outside -min -20 [get_ports {setup_out[*]}]

# Broadcasts, arriving as at tile 0 and fed through
set broadcast_in [get_ports {overflow_in[*] digit_in[*] control_in[*]}]
set_input_delay {*}$outside -max 720 $broadcast_in
set_input_delay {*}$outside -min 20 $broadcast_in
set broadcast_out [get_ports {overflow_out[*] digit_out[*] control_out[*]}]
set_output_delay {*}$outside -max [expr {$period - $setup_uncertainty - 756}] $broadcast_out
set_output_delay {*}$outside -min 0 $broadcast_out

# Conversion, the low sum of slice 0 to slice 2 of the tile above
set_output_delay {*}$outside -max [expr {$period - $setup_uncertainty - 500}] [get_ports {convert_out[*]}]
set_output_delay {*}$outside -min -20 [get_ports {convert_out[*]}]
set_input_delay {*}$outside -max 520 [get_ports {convert_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {convert_in[*]}]

# Test controls fed through
set_output_delay {*}$outside -max [expr {$period - $setup_uncertainty - 756}] [get_ports {scan_en_out test_mode_out}]
set_output_delay {*}$outside -min 0 [get_ports {scan_en_out test_mode_out}]
