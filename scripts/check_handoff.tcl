# Hand-off check of the unit's views

set views $::env(VIEWS)
set netlist $::env(NETLIST)
set corners {SS TT FF}
puts "check_handoff: msu views in $views, linked in $netlist"

set problems {}
proc problem {text} {
  lappend ::problems $text
  if {[llength $::problems] <= 20} {
    puts "check_handoff: $text"
  }
}

# OpenSTA says bidirect where LEF says inout
proc direction {text} {
  string map {bidirect inout} [string tolower $text]
}

if {[catch {

  # Read the technology and the unit's abstract, and nothing else
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef $views/msu.lef
  set master [[ord::get_db] findMaster msu]
  if {$master eq "NULL"} {
    error "$views/msu.lef has no macro msu"
  }

  # Load each corner's Liberty into a corner of its own
  define_corners {*}$corners
  set libraries {}
  foreach corner $corners {
    set before [lmap library [get_libs -quiet *] { get_name $library }]
    if {[catch {read_liberty -corner $corner $views/msu_$corner.lib} message]} {
      problem "corner $corner did not load: $message"
      continue
    }
    set added {}
    foreach library [get_libs -quiet *] {
      if {[get_name $library] ni $before} {
        lappend added [get_name $library]
      }
    }
    if {[llength $added] != 1 || ![llength [get_lib_cells -quiet [lindex $added 0]/msu]]} {
      problem "corner $corner did not load one library with the cell msu"
      continue
    }
    dict set libraries $corner [lindex $added 0]
  }
  if {[dict size $libraries] != [llength $corners]} {
    error "only [dict size $libraries] of [llength $corners] corners loaded"
  }
  puts "check_handoff: corners [join $corners {, }] loaded as [join [dict values $libraries] {, }]"

  # Power, ground and signal pins of the LEF
  set lef {}
  set supplies {}
  foreach term [$master getMTerms] {
    set use [$term getSigType]
    if {$use in {POWER GROUND}} {
      dict set supplies [$term getName] $use
    } else {
      dict set lef [$term getName] [direction [$term getIoType]]
    }
  }
  foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name] || [dict get $supplies $name] ne $use} {
      problem "the LEF has no pin $name with USE $use"
    }
  }
  puts "check_handoff: LEF has [dict size $lef] signal pins and [join [lmap {name use} $supplies { list $name $use }] {, }]"

  # Signal pins of each corner's Liberty against the LEF, and the clock pin
  set liberty {}
  dict for {corner library} $libraries {
    set pins {}
    foreach port [get_lib_pins -quiet $library/msu/*] {
      if {![$port is_bus] && ![$port is_bundle]} {
        dict set pins [get_full_name $port] [direction [get_property $port direction]]
      }
    }
    foreach name [dict keys $pins] {
      if {![dict exists $lef $name]} {
        problem "$name is in the $corner Liberty but not in the LEF"
      }
    }
    foreach name [dict keys $lef] {
      if {![dict exists $pins $name]} {
        problem "$name is in the LEF but not in the $corner Liberty"
      }
    }
    set clock [get_lib_pins -quiet $library/msu/clk]
    if {[llength $clock] && [get_property $clock is_clock]} {
      puts "check_handoff: $corner Liberty has [dict size $pins] signal pins, clk a clock"
    } else {
      problem "clk is not a clock pin (clock : true) in the $corner Liberty"
    }
    dict set liberty $corner $pins
  }

  # Link the chip that holds one unit
  read_verilog $netlist
  link_design msu_chip
  set unit [get_cells -quiet u_unit]
  if {![llength $unit] || [get_property $unit ref_name] ne "msu"} {
    error "$netlist has no instance u_unit of msu"
  }

  # Each chip port drives or takes the unit pin of its name: find it in every view with the same direction
  set wired {}
  foreach pin [get_pins -quiet -of_objects $unit] {
    foreach net [get_nets -quiet -of_objects $pin] {
      if {$net ne "NULL"} {
        dict lappend wired [get_full_name $net] [get_full_name $pin]
      }
    }
  }
  set connected {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set want [direction [get_property $port direction]]
    if {![dict exists $wired $name] || "u_unit/$name" ni [dict get $wired $name]} {
      problem "$name of msu in the netlist has no pin on u_unit"
    }
    if {![dict exists $lef $name]} {
      problem "$name of msu in the netlist is not in the LEF"
    } elseif {[dict get $lef $name] ne $want} {
      problem "$name of msu in the netlist is an $want, the LEF has [dict get $lef $name]"
    }
    dict for {corner pins} $liberty {
      if {![dict exists $pins $name]} {
        problem "$name of msu in the netlist is not in the $corner Liberty"
      } elseif {[dict get $pins $name] ne $want} {
        problem "$name of msu in the netlist is an $want, the $corner Liberty has [dict get $pins $name]"
      }
    }
    lappend connected $name
  }
  foreach name [dict keys $lef] {
    if {$name ni $connected} {
      problem "$name is in the views but the netlist leaves it open"
    }
  }
  puts "check_handoff: [llength $connected] ports of msu in $netlist, each looked up in the LEF and [dict size $liberty] Liberty views"

} error]} {
  problem $error
}

if {[llength $problems]} {
  puts "check_handoff: FAIL, [llength $problems] problems"
  exit 1
}
puts "check_handoff: pass"
