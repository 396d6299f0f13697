# Synthesis of one level

set sources [lassign $argv level out_dir flavours macro_libs]
file mkdir $out_dir
puts "synth: $level into $out_dir with flavours $flavours"

set_thread_count 4

# Read the slow corner of each flavour
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_names {L LVT R RVT SL SLVT}
set stamps {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
foreach flavour $flavours {
  set name [dict get $lib_names $flavour]
  dict for {group stamp} $stamps {
    set file [lindex [glob $lib_dir/asap7sc7p5t_${group}_${name}_SS_nldm_${stamp}.lib*] 0]
    read_liberty $file
  }
}

# Timing views of the hardened blocks
foreach file $macro_libs {
  read_liberty $file
}

# Cell shapes and wires for the estimate
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Bar flops without a scan twin, scan flops and latches
set barred {DFFHQx* DFFLQx* DFFLQNx* DFFASRHQN* SDF* DHL* DLL*}
set_dont_use [lmap pattern $barred { string cat $pattern _ASAP7* }]

# Sequential cells of the first flavour only
foreach flavour [lrange $flavours 1 end] {
  set_dont_use -quiet [list DFF*_ASAP7_75t_$flavour]
}

# Keep every register, as written and in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Feed-throughs get a strong buffer, since they carry the broadcasts
set_port_buffer BUFx4f_ASAP7_75t_SL

# Read the design, the tile as a black box at the unit
if {$level eq "msu"} {
  read_rtl -top msu -blackbox msu_tile {*}$sources
} else {
  read_rtl -top $level {*}$sources
}

# Functional mode constraints
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# Count port delays from the registers' clock, as the constraints' reference pin does after the tree.
# Price SLVT leakage so that fast cells go only where a path needs them.
set_layout_estimate -figures {latency 0 leak_price 0.4}

# Keep the instantiated clock gates
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L" *]

synthesize -effort high

# Write the netlist and the reports
write_netlist $out_dir/$level.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 5 -digits 1 > $out_dir/timing.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_worst_slack -max -digits 1 > $out_dir/worst_slack.txt

# Worst path of each kind
report_checks -from [all_inputs] -to [all_outputs] -digits 1 > $out_dir/timing_through.txt
report_checks -from [all_inputs] -to [all_registers -data_pins] -digits 1 > $out_dir/timing_inputs.txt
report_checks -from [all_registers -clock_pins] -to [all_outputs] -digits 1 > $out_dir/timing_outputs.txt

# Count the threshold flavours
set counts [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavour]} {
    dict incr counts $flavour
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set summary [open $out_dir/flavours.txt w]
puts $summary [format "cells %d LVT %d RVT %d SLVT %d SLVT share %.1f%%" $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
close $summary
puts [format "synth: %s %d cells, SLVT %.1f%%, worst slack %s" $level $total $share [worst_slack -max]]
