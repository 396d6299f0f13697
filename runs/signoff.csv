name,figure,value
msu,bench_bits_per_pass,22
msu,bench_cycles_per_squaring,100
msu,cell_area_um2,1095.73
msu,core_area_um2,60356.7
msu,die_area_um2,60423.6
msu,excepted_endpoints,0
msu,exceptions,2
msu,hold_slack_ns,0.002082
msu,period_ns,0.9
msu,power_mw,55.5174
msu,setup_slack_ns,0.003412
msu,squaring_cycles_over_bound,0
msu,synth_cells,5441
msu,timed_endpoints,22621
msu,wire_length_um,66479.9
msu_compact,bench_bits_per_pass,22
msu_compact,bench_cycles_per_squaring,100
msu_compact,cell_area_um2,1102.67
msu_compact,core_area_um2,53527.6
msu_compact,die_area_um2,53594.6
msu_compact,excepted_endpoints,0
msu_compact,exceptions,2
msu_compact,hold_slack_ns,0.002089
msu_compact,period_ns,0.9
msu_compact,power_mw,50.5694
msu_compact,setup_slack_ns,0.003216
msu_compact,squaring_cycles_over_bound,0
msu_compact,synth_cells,5420
msu_compact,timed_endpoints,22621
msu_compact,wire_length_um,59185.6
msu_eco,bench_bits_per_pass,22
msu_eco,bench_cycles_per_squaring,100
msu_eco,cell_area_um2,1103.08
msu_eco,core_area_um2,60356.7
msu_eco,die_area_um2,60423.6
msu_eco,excepted_endpoints,0
msu_eco,exceptions,2
msu_eco,hold_slack_ns,0.002054
msu_eco,period_ns,0.9
msu_eco,power_mw,52.9775
msu_eco,setup_slack_ns,0.003267
msu_eco,squaring_cycles_over_bound,0
msu_eco,synth_cells,5419
msu_eco,timed_endpoints,22621
msu_eco,wire_length_um,65537.3
msu_respin,bench_bits_per_pass,22
msu_respin,bench_cycles_per_squaring,100
msu_respin,cell_area_um2,1099.36
msu_respin,core_area_um2,60356.7
msu_respin,die_area_um2,60423.6
msu_respin,excepted_endpoints,0
msu_respin,exceptions,2
msu_respin,hold_slack_ns,0.00205
msu_respin,period_ns,0.9
msu_respin,power_mw,50.5635
msu_respin,setup_slack_ns,0.002409
msu_respin,squaring_cycles_over_bound,0
msu_respin,synth_cells,5420
msu_respin,timed_endpoints,22621
msu_respin,wire_length_um,65358.1
msu_tile,bench_bits_per_pass,22
msu_tile,bench_cycles_per_squaring,100
msu_tile,cell_area_um2,2359.79
msu_tile,core_area_um2,2949.83
msu_tile,die_area_um2,3015.38
msu_tile,excepted_endpoints,0
msu_tile,exceptions,2
msu_tile,hold_slack_ns,0.002058
msu_tile,period_ns,0.9
msu_tile,power_mw,3.38156
msu_tile,setup_slack_ns,0.001403
msu_tile,synth_cells,13456
msu_tile,timed_endpoints,15282
msu_tile,wire_length_um,83631.7
msu_tile_eco,bench_bits_per_pass,22
msu_tile_eco,bench_cycles_per_squaring,100
msu_tile_eco,cell_area_um2,2400.29
msu_tile_eco,core_area_um2,2949.83
msu_tile_eco,die_area_um2,3015.38
msu_tile_eco,excepted_endpoints,0
msu_tile_eco,exceptions,2
msu_tile_eco,hold_slack_ns,0.001997
msu_tile_eco,period_ns,0.9
msu_tile_eco,power_mw,3.2166
msu_tile_eco,setup_slack_ns,0.001611
msu_tile_eco,synth_cells,13376
msu_tile_eco,timed_endpoints,15321
msu_tile_eco,wire_length_um,85467.4
msu_tile_respin,bench_bits_per_pass,22
msu_tile_respin,bench_cycles_per_squaring,100
msu_tile_respin,cell_area_um2,2361.01
msu_tile_respin,core_area_um2,2949.83
msu_tile_respin,die_area_um2,3015.38
msu_tile_respin,excepted_endpoints,0
msu_tile_respin,exceptions,2
msu_tile_respin,hold_slack_ns,0.002035
msu_tile_respin,period_ns,0.9
msu_tile_respin,power_mw,3.07049
msu_tile_respin,setup_slack_ns,0.001612
msu_tile_respin,synth_cells,13641
msu_tile_respin,timed_endpoints,15309
msu_tile_respin,wire_length_um,87570.9
