# Wire capacitance of one tile net in every tile against the tile's own file

# Stop where a tile's copy of the net lost or doubled its wire capacitance
proc check_tile_wire {spef tiles net} {
  set channel [open $spef]
  set id ""
  set expected ""
  while {[gets $channel line] >= 0} {
    if {$id eq "" && [lindex $line 1] eq $net} {
      set id [lindex $line 0]
    } elseif {$id ne "" && [lindex $line 0] eq "*D_NET" && [lindex $line 1] eq $id} {
      set expected [expr {[lindex $line 2] * 1000.0}]
      break
    }
  }
  close $channel
  if {$expected eq ""} {
    error "$spef gives no capacitance for $net"
  }
  foreach tile $tiles {
    set name [string trimleft $tile/$net /]
    with_output_to_variable text [list report_net -digits 3 $name]
    if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
      error "no wire capacitance reported for $name"
    }
    foreach found [list $low {*}[expr {$high eq "" ? {} : [list $high]}]] {
      if {abs($found - $expected) > 0.01} {
        error "$name has $found fF of wire, its file $expected fF"
      }
    }
  }
  puts "wire_guard: $net has [format %.3f $expected] fF of wire in all [llength $tiles] tiles"
}
