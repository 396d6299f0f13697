# Final timing at one corner, in the open timer

source flow/setup.tcl
set corner $::env(CORNER)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_corner $corner
read_def $build/12_finish.def

# Time the built tree with the extracted wires
set ::clock_tree_built 1
read_sdc $sdc
read_spef $build/12_finish.spef

puts "\n$design at $corner"
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format end -group_path_count 10 -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
