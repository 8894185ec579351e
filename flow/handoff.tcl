# the top's abstract from its routed database, then a check of every abstract named in ABSTRACTS
read_db $::env(DB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# pins with their use and shape count, and the obstruction shapes
proc read_abstract {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set macro ""
  set pins [dict create]
  set pin ""
  set in_obstruction 0
  set obstructions 0
  foreach line $lines {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1] }
      PIN {
        set pin [lindex $words 1]
        dict set pins $pin [dict create use SIGNAL shapes 0]
      }
      USE {
        if {$pin ne ""} {
          dict set pins $pin use [lindex $words 1]
        }
      }
      OBS { set in_obstruction 1 }
      RECT - POLYGON {
        if {$pin ne ""} {
          dict set pins $pin shapes [expr {[dict get $pins $pin shapes] + 1}]
        } elseif {$in_obstruction} {
          incr obstructions
        }
      }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} {
          set pin ""
        } elseif {$pin eq "" && [llength $words] == 1} {
          set in_obstruction 0
        }
      }
    }
  }
  return [list $macro $pins $obstructions]
}

set failed {}
foreach {path level} $::env(ABSTRACTS) {
  lassign [read_abstract $path] macro pins obstructions
  set signals 0
  set bare {}
  foreach {name pin} $pins {
    if {[dict get $pin use] eq "SIGNAL"} {
      incr signals
    }
    if {[dict get $pin shapes] == 0} {
      lappend bare $name
    }
  }
  set supplies {}
  foreach {net use} {VDD POWER VSS GROUND} {
    set shapes 0
    if {[dict exists $pins $net] && [dict get $pins $net use] eq $use} {
      set shapes [dict get $pins $net shapes]
    }
    lappend supplies $net $shapes
    if {$shapes == 0} {
      lappend failed "$path: no $net pin of use $use with shapes"
    }
  }
  puts [format "abstract %s: %d signal pins, %s %d and %s %d supply shapes, %d obstruction shapes" \
    $level $signals {*}$supplies $obstructions]
  if {$macro ne $level} {
    lappend failed "$path: macro '$macro', not $level"
  }
  if {$signals == 0} {
    lappend failed "$path: no signal pins"
  }
  if {[llength $bare] > 0} {
    lappend failed "$path: pins without shapes: [lrange $bare 0 9]"
  }
  if {$obstructions == 0} {
    lappend failed "$path: no obstructions"
  }

  # the top's own abstract carries every signal port of its database
  if {$path eq $::env(LEF)} {
    set ports 0
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        incr ports
      }
    }
    if {$ports != $signals} {
      lappend failed "$path: $signals signal pins, the database $ports signal ports"
    }
  }
}
if {[llength $failed] > 0} {
  error [join $failed \n]
}
