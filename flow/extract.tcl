# Final parasitics

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Give the cut layers the platform's via resistances, which the technology LEF leaves at zero
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
  }
}
close $rc

# Extract with the platform's rules, one model for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
