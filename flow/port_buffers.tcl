# Port buffers

# Give every signal port that meets logic a buffer of its own, so that each
# port sees buffers and nothing else; clock and supply ports are left alone.
proc buffer_logic_ports {master clock_ports} {
  set block [ord::get_db_block]
  set library_master [[ord::get_db] findMaster $master]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set others [lsearch -all -inline -not -glob [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}] BUF*]
    if {[llength $others] == 0 && [llength [$net getITerms]] == 1} {
      continue
    }

    # add the buffer and a net between it and the logic or the port
    set name "port_buffer_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"
    set buffer [odb::dbInst_create $block $library_master $name]
    if {[$bterm getIoType] eq "INPUT"} {
      set inner [odb::dbNet_create $block "${name}_net"]
      foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          $iterm disconnect
          $iterm connect $inner
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      # the port keeps a net of its own name, so that no net is named after a port it does not reach
      $net rename "${name}_net"
      set namesake [$block findNet [$bterm getName]]
      if {$namesake ne "NULL"} {
        $namesake rename "${name}_namesake"
      }
      set inner [odb::dbNet_create $block [$bterm getName]]
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }

    # place it at the port
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "port buffers: $count added"
}

# Move each port buffer back onto its port
proc return_port_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match port_buffer_* [$inst getName]]} {
      continue
    }
    foreach pin {A Y} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        continue
      }
      set box [[lindex [$net getBTerms] 0] getBBox]
      $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  puts "port buffers: $count returned to their ports"
}
