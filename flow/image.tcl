# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# Draw the layout at the given width, with the given layers hidden
set options {}
foreach layer $::env(HIDDEN_LAYERS) {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(WIDTH) {*}$options [file normalize $::env(IMAGE)]
