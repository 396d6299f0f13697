# Flow setup

set design $::env(DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7

# Take the settings and build folder of a test design where it names its own
if {[info exists ::env(SETTINGS)]} {
  set build $::env(BUILD)
  source $::env(SETTINGS)
} else {
  set build build/$design
  source flow/$design.tcl
}

set_thread_count 8

# Take the router's own settings
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}

# Apply the router's settings that live in the design, once one is linked or read
proc apply_design_settings {} {
  if {[info commands ::design_settings] ne ""} {
    ::design_settings
  }
}
suppress_message STA 1212

# Read the technology, cells and the slow corner
proc read_kit {} {
  global platform vts
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_corner SS
}

proc read_corner {corner} {
  global platform vts
  set vt_names {L LVT R RVT SL SLVT}
  foreach vt $vts {
    set tag [dict get $vt_names $vt]
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  foreach lib [dict get $::macro_libs $corner] {
    read_liberty $lib
  }
}

# Open a saved stage, with cells and timing
proc open_stage {stage} {
  global build platform
  read_db $build/$stage.odb
  apply_design_settings
  read_corner SS
  read_sdc $::sdc
  source $platform/setRC.tcl
  set_dont_use $::dont_use
}

# Join every supply pin, new cells too
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  puts "saved $build/$stage.odb"
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Put each new cell that stands in or beside a fence into the fence's group. The legalizer keeps
# cells of no group out of every fence, so port and repair buffers of the unit's control region
# otherwise ended up in the channels between tiles, up to 80 um from their ports.
proc join_fences {} {
  set block [ord::get_db_block]
  set reach [dbu 0.27]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list $group [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  if {[llength $fences] == 0} {
    return
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"
        || [$inst getPlacementStatus] ni {PLACED UNPLACED}} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence group left bottom right top
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "fences: $joined new cells joined the fence they stand in"
  if {[info exists ::join_by_net] && $::join_by_net} {
    join_fences_by_net
  }
}

# Put each repair buffer of no group into the group of the cells that its chain of buffers serves,
# where those all lie in one group, and move it to the fence's nearest row. Tile pins and ports
# count for no group. The resizer places a new buffer on the nearest free row outside every fence,
# which for nets from the control region into tile 15 is the channel over the tile.
proc join_fences_by_net {} {
  set block [ord::get_db_block]
  set row [dbu 0.27]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isDoNotTouch] || [$inst getPlacementStatus] ni {PLACED UNPLACED}
        || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set groups [served_groups $inst]
    if {[llength $groups] != 1} {
      continue
    }
    set group [lindex $groups 0]
    $group addInst $inst
    set box [lindex [[$group getRegion] getBoundaries] 0]
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - $row)}]
    $inst setLocation $x $y
    incr joined
  }
  puts "fences: $joined repair buffers joined the fence whose cells they serve"
}

# Groups of the cells that a buffer serves through other buffers of no group, or none where it
# also serves a cell of no group
proc served_groups {start} {
  set seen [dict create $start 1]
  set queue [list $start]
  set groups {}
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[dict exists $seen $cell]} {
          continue
        }
        dict set seen $cell 1
        set master [$cell getMaster]
        set group [$cell getGroup]
        if {[$master isBlock]} {
          continue
        } elseif {$group ne "NULL"} {
          if {$group ni $groups} {
            lappend groups $group
          }
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && ![$cell isDoNotTouch]} {
          lappend queue $cell
        } else {
          return {}
        }
      }
    }
  }
  return $groups
}

# Give each output port buffer at least the drive of the level's floor cell, where it names one
proc hold_output_drive {} {
  if {![info exists ::output_drive_floor]} {
    return
  }
  regexp {x([0-9]+)} $::output_drive_floor -> floor
  set raised 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match port_buffer_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      continue
    }
    regexp {x([0-9]+)} [[$inst getMaster] getName] -> drive
    if {$drive < $floor} {
      replace_cell [get_cells [$inst getName]] $::output_drive_floor
      incr raised
    }
  }
  puts "output drive: $raised output port buffers raised to $::output_drive_floor"
}
