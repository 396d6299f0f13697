# Patched RTL in generic gates

set sources [lassign $argv top out]
puts "eco_gates: $top into $out"

# Read the clock gate and the cells that mapping needs, though the run stops before it
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {SEQ_LVT_SS_nldm_220123 INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120} {
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}.lib*] 0]
}

read_rtl -top $top {*}$sources

# Keep every register as written, as the frozen synthesis does
set_register_policy keep
set_keep_registers

# Stop after bit blasting, before any gate is optimised
synthesize -dump blast=$out -stop_after blast
