# Physical netlist

set out $::env(OUT)
puts "handoff_physical: $::env(DEF) into $out"

if {[catch {

  # Read the kit, the blocks and the finished layout
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)

  # Write every instance, fill and taps included
  write_verilog $out

  # Count the instances of each master in the layout and in the written file
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr placed [[$inst getMaster] getName]
  }
  set written {}
  set channel [open $out]
  while {[gets $channel row] >= 0} {
    if {[regexp {^ (\S+) } $row -> master] && [dict exists $placed $master]} {
      dict incr written $master
    }
  }
  close $channel
  dict for {master count} $placed {
    if {![dict exists $written $master] || [dict get $written $master] != $count} {
      error "$master: $count placed, [expr {[dict exists $written $master] ? [dict get $written $master] : 0}] written"
    }
  }

  # Report the physical cells
  set kinds {}
  dict for {master count} $placed {
    foreach {kind pattern} {fill FILLER* tap TAPCELL* tie TIE* decap DECAP*} {
      if {[string match $pattern $master]} {
        dict incr kinds $kind $count
      }
    }
  }
  puts "handoff_physical: [dict size $placed] masters, [tcl::mathop::+ {*}[dict values $placed]] instances written, [join [lmap {kind count} $kinds { list $count $kind }] {, }]"

} error]} {
  puts "handoff_physical: FAIL $error"
  exit 1
}
