# Tile constraints with an exception that gives no reason
set mode func
create_clock -name core_clk -period 900 [get_ports clk]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 200 [get_ports {operand_in[*]}]
set_false_path -from [get_ports {setup_in[*]}]
