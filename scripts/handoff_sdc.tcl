# Hand-off constraints

set mode_sdc $::env(MODE_SDC)
set helper [file normalize $::env(HELPER)]
set out $::env(OUT)
puts "handoff_sdc: $mode_sdc with the pins in $::env(PINS)"

set exceptions {set_case_analysis set_false_path set_multicycle_path set_disable_timing set_max_delay set_min_delay
  set_clock_groups}
set lines {}
set last blank
set sources {}

# Split a text into blank lines, comments and whole commands
proc pieces {text} {
  set found {}
  set command ""
  foreach line [split $text \n] {
    if {$command ne ""} {
      append command \n $line
    } elseif {[string trim $line] eq ""} {
      lappend found blank ""
      continue
    } elseif {[string index [string trim $line] 0] eq "#"} {
      lappend found comment $line
      continue
    } else {
      set command $line
    }
    if {[info complete $command\n] && ![regexp {(^|[^\\])(\\\\)*\\$} $command]} {
      lappend found command $command
      set command ""
    }
  }
  if {$command ne ""} {
    error "unfinished command: [lindex [split $command \n] 0]"
  }
  return $found
}

# Drop the indentation that a body has inside its braces
proc dedent {body} {
  set rows [split [string trim $body \n] \n]
  set cut 1000
  foreach row $rows {
    if {[string trim $row] ne ""} {
      regexp {^ *} $row lead
      set cut [expr {min($cut, [string length $lead])}]
    }
  }
  join [lmap row $rows { string trimright [string range $row $cut end] }] \n
}

proc relative {path} {
  string map [list [pwd]/ ""] [file normalize $path]
}

# Inline one file without its title, which the written file replaces
proc resolve_file {path} {
  lappend ::sources [relative $path]
  set channel [open $path]
  set rows [split [read $channel] \n]
  close $channel
  if {[string index [lindex $rows 0] 0] eq "#"} {
    set rows [lrange $rows 1 end]
  }
  set parent [$::session eval info script]
  $::session eval [list info script $path]
  resolve [join $rows \n]
  $::session eval [list info script $parent]
}

# Keep the comments right above a command only where the command leaves something
proc resolve {text} {
  set mark [llength $::lines]
  foreach {kind part} [pieces $text] {
    switch $kind {
      blank {
        lappend ::lines ""
        set mark [llength $::lines]
        set ::last blank
      }
      comment {
        lappend ::lines $part
        set ::last comment
      }
      command {
        set before [llength $::lines]
        resolve_command $part
        if {[llength $::lines] == $before} {
          set ::lines [lrange $::lines 0 $mark-1]
          set ::last command
        }
        set mark [llength $::lines]
      }
    }
  }
}

proc resolve_command {command} {
  regexp {^\s*(\S+)} $command -> name
  switch -- $name {
    if {
      resolve_if $command
    }
    switch {
      resolve_switch $command
    }
    source {
      resolve_source $command
    }
    default {
      if {$name eq "set" && [string is list $command] && [llength $command] == 3
          && ![regexp {[\[$]} [lindex $command 2]]} {
        $::session eval $command
      }
      emit $command
    }
  }
}

proc words {command} {
  if {![string is list $command]} {
    error "can't read the words of: [lindex [split $command \n] 0]"
  }
  return $command
}

proc decide {condition} {
  if {[catch {$::session eval [list expr $condition]} value]} {
    error "can't decide {$condition} for the hand-off: $value"
  }
  return $value
}

# Follow the branch that the mode and a fresh session take
proc resolve_if {command} {
  set rest [lrange [words $command] 1 end]
  while {1} {
    set rest [lassign $rest condition]
    if {[lindex $rest 0] eq "then"} {
      set rest [lrange $rest 1 end]
    }
    set rest [lassign $rest body]
    if {[decide $condition]} {
      resolve [dedent $body]
      return
    }
    switch -- [lindex $rest 0] {
      elseif {
        set rest [lrange $rest 1 end]
      }
      else {
        resolve [dedent [lindex $rest 1]]
        return
      }
      "" {
        return
      }
      default {
        error "can't read: [lindex [split $command \n] 0]"
      }
    }
  }
}

proc resolve_switch {command} {
  set rest [lrange [words $command] 1 end]
  while {[string match -* [lindex $rest 0]]} {
    set rest [lassign $rest option]
    if {$option eq "--"} {
      break
    }
    if {$option ne "-exact"} {
      error "switch $option is not taken in constraints"
    }
  }
  lassign $rest value arms
  set value [$::session eval [list subst $value]]
  set chosen ""
  foreach {pattern body} $arms {
    if {$chosen eq "-" || $pattern eq $value || $pattern eq "default"} {
      set chosen $body
      if {$body ne "-"} {
        break
      }
    }
  }
  if {$chosen eq "" || $chosen eq "-"} {
    return
  }
  if {![string match {*\[*} $chosen]} {
    $::session eval $chosen
  }
  resolve [dedent $chosen]
}

# Inline the project's own files and put plain commands in place of the helper
proc resolve_source {command} {
  if {![regexp {^\s*source\s+([^-].*)$} $command -> argument]} {
    error "can't read: $command"
  }
  set path [file normalize [$::session eval [list subst [string trim $argument]]]]
  if {$path eq $::helper} {
    lappend ::lines "# Propagate the clocks through the routed tree, which the reference pins below assume"
    set ::last comment
    emit {set_propagated_clock [all_clocks]}
  } elseif {[file dirname $path] eq [file dirname [file normalize $::mode_sdc]]} {
    resolve_file $path
  } else {
    error "$command reads [relative $path], which the hand-off does not hold"
  }
}

# Put in the reference pins, and refuse an exception that gives no reason
proc emit {command} {
  while {[regexp -indices {\[at_mean_arrival\s+([^\s\]]+)\s*\]} $command span clock_span]} {
    set clock [string range $command {*}$clock_span]
    if {![dict exists $::pins $clock]} {
      error "no reference pin for $clock"
    }
    set pin [string map {[ \\[ ] \\]} [dict get $::pins $clock]]
    set command [string replace $command {*}$span "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"]
  }
  foreach word {at_mean_arrival mean_clock_arrival clock_arrival clock_tree_built} {
    if {[string first $word $command] >= 0} {
      error "the helper's $word is left in: [lindex [split $command \n] 0]"
    }
  }
  regexp {^\s*(\S+)} $command -> name
  if {$name in $::exceptions && $::last ni {comment exception} && ![regexp {;\s*#} $command]} {
    error "no written reason beside: [lindex [split $command \n] 0]"
  }
  lappend ::lines {*}[split $command \n]
  set ::last [expr {$name in $::exceptions ? "exception" : "command"}]
}

if {[catch {

  # Read the reference pins
  set pins {}
  set channel [open $::env(PINS)]
  foreach row [split [read $channel] \n] {
    if {$row ne ""} {
      lassign [split $row \t] clock pin
      dict set pins $clock $pin
    }
  }
  close $channel

  # Decide every branch as a session that sets nothing but the mode would
  set session [interp create]
  set channel [open $mode_sdc]
  set title [string trimleft [lindex [split [read $channel] \n] 0] "# "]
  close $channel
  resolve_file $mode_sdc

  # Drop the blank lines that removed commands left
  set text [string trim [regsub -all {\n{3,}} [join $lines \n] "\n\n"] \n]
  set channel [open $out w]
  puts $channel "# $title"
  puts $channel "# Generated by scripts/handoff_sdc.tcl from [join $sources { and }], with the routed layout's reference pins"
  puts $channel ""
  puts $channel $text
  close $channel
  dict for {clock pin} $pins {
    puts "handoff_sdc: $clock referred to $pin"
  }
  puts "handoff_sdc: wrote $out"

} error]} {
  puts "handoff_sdc: FAIL $error"
  exit 1
}
