# Placed timing and area report

source flow/setup.tcl
open_stage 7_place
estimate_parasitics -placement

report_units
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Report the worst paths of each kind
foreach {title endpoints} $report_paths {
  puts "\n$title"
  eval [list report_checks -path_delay max -fields {slew cap fanout} -digits 1] $endpoints
}
