# the slice's timing view at one corner against the routed slice's own timing
# usage: sta -exit scripts/model_check.tcl, with PLATFORM_DIR, CORNER (slow, typical or fast),
# VIEW, NETLIST, SPEF, REPORT and TOLERANCE_PS set
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set kit [dict get {slow SS typical TT fast FF} $corner]
set tolerance $::env(TOLERANCE_PS)

proc fail {text} {
  error "model check at $::corner: $text"
}

# view
proc numbers {text where} {
  set found {}
  foreach value [split [string map {\" "" " " ""} $text] ,] {
    if {![string is double -strict $value]} {
      fail "$where: '$value' is not a number"
    }
    lappend found $value
  }
  return $found
}

# templates, and every pin with its direction and arcs; a line of any other
# form ends the check
proc read_view {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file

  set view [dict create templates {} pins {} units {} cell "" clocks {}]
  set stack {}
  set pending ""
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$pending eq ""} {
      set where "$path line $number"
    }
    if {[string index $line end] eq "\\"} {
      append pending [string range $line 0 end-1]
      continue
    }
    set line "$pending$line"
    set pending ""
    set context [lindex $stack end 0]

    if {$line eq "" || [regexp {^/\*.*\*/$} $line]} {
      continue
    } elseif {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
      lappend stack [list $group $name]
      switch $group {
        cell { dict set view cell $name }
        pin { dict set view pins $name [dict create direction "" arcs {}] }
        timing { set arc [dict create related_pin "" type "" tables {}] }
      }
    } elseif {$line eq "\}"} {
      if {[llength $stack] == 0} {
        fail "$where: unbalanced brace"
      }
      if {$context eq "timing"} {
        set pin [lindex $stack end-1 1]
        dict set view pins $pin arcs [linsert [dict get $view pins $pin arcs] end $arc]
      }
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> name value]} {
      switch -- $context,$name {
        library,time_unit { dict set view units $name $value }
        lu_table_template,variable_1 -
        lu_table_template,variable_2 {
          dict set view templates [lindex $stack end 1] $name $value
        }
        pin,direction {
          dict set view pins [lindex $stack end 1] $name $value
        }
        pin,clock {
          if {$value eq "true"} {
            dict lappend view clocks [lindex $stack end 1]
          }
        }
        timing,related_pin { dict set arc related_pin $value }
        timing,timing_type { dict set arc type $value }
      }
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name value]} {
      switch -- $context,$name {
        library,capacitive_load_unit { dict set view units $name [string map {" " ""} $value] }
        lu_table_template,index_1 -
        lu_table_template,index_2 {
          dict set view templates [lindex $stack end 1] $name [numbers $value $where]
        }
        rise_constraint,values -
        fall_constraint,values -
        cell_rise,values -
        cell_fall,values {
          set rows {}
          foreach {- row} [regexp -all -inline {"([^"]*)"} $value] {
            lappend rows [numbers $row $where]
          }
          if {[llength $rows] == 0} {
            fail "$where: a table without values"
          }
          dict set arc tables $context [list [lindex $stack end 1] $rows]
        }
      }
    } else {
      fail "$where: unparsed line: $line"
    }
  }
  if {[llength $stack] != 0 || $pending ne ""} {
    fail "$path ends inside a group"
  }
  foreach {name unit} {time_unit 1ps capacitive_load_unit 1,fF} {
    if {![dict exists $view units $name] || [dict get $view units $name] ne $unit} {
      fail "$path has units [dict get $view units], not ps and fF"
    }
  }
  return $view
}

# linear on each axis, inside the axis only
proc axis_position {axis value where} {
  set count [llength $axis]
  if {$count == 1} {
    return [list 0 0 0.0]
  }
  if {$value < [lindex $axis 0] - 1e-6 || $value > [lindex $axis end] + 1e-6} {
    fail "$where: $value lies outside the table's axis $axis"
  }
  for {set index 0} {$index < $count - 2} {incr index} {
    if {$value <= [lindex $axis $index+1]} {
      break
    }
  }
  set low [lindex $axis $index]
  set high [lindex $axis $index+1]
  return [list $index [expr {$index + 1}] [expr {($value - $low) / ($high - $low)}]]
}

proc table_value {view table point where} {
  lassign $table template rows
  if {$template eq "scalar"} {
    return [lindex $rows 0 0]
  }
  if {![dict exists $view templates $template]} {
    fail "$where: no template $template"
  }
  set axes [dict get $view templates $template]
  set positions {}
  foreach axis {1 2} {
    if {![dict exists $axes variable_$axis]} {
      lappend positions {0 0 0.0}
      set length($axis) 1
      continue
    }
    set variable [dict get $axes variable_$axis]
    if {![dict exists $point $variable]} {
      fail "$where: the table's variable $variable has no reading point"
    }
    set index [dict get $axes index_$axis]
    set length($axis) [llength $index]
    lappend positions [axis_position $index [dict get $point $variable] $where]
  }
  if {$length(2) == 1 && [llength $rows] == 1} {
    set rows [lmap value [lindex $rows 0] {list $value}]
  }
  if {[llength $rows] != $length(1) || [llength [lindex $rows 0]] != $length(2)} {
    fail "$where: a table of [llength $rows] by [llength [lindex $rows 0]] values on axes of $length(1) by $length(2)"
  }
  lassign $positions first second
  lassign $first row_low row_high row_part
  lassign $second column_low column_high column_part
  set value 0.0
  foreach row [list $row_low $row_high] row_weight [list [expr {1.0 - $row_part}] $row_part] {
    foreach column [list $column_low $column_high] column_weight [list [expr {1.0 - $column_part}] $column_part] {
      set value [expr {$value + $row_weight * $column_weight * [lindex $rows $row $column]}]
    }
  }
  return $value
}

set view [read_view $::env(VIEW)]
if {[dict get $view cell] ne "hiz_slice"} {
  fail "$::env(VIEW) holds cell '[dict get $view cell]', not hiz_slice"
}

# routed slice
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $kit]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_verilog $::env(NETLIST)
link_design hiz_slice
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/hiz_slice.views.sdc
set_propagated_clock [all_clocks]

# every driver with loads carries parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]} {
  fail "no annotation summary in: $annotation"
}
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "unannotated driver $name matches [llength $pin] pins"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    fail "driver $name has loads and no parasitics"
  }
  incr unloaded
}
if {$unloaded != $missing} {
  fail "read $unloaded of $missing unannotated drivers"
}

# The view leaves clock uncertainty to the top. Its checks carry the
# constraints' derates, and its clock-to-output arcs none, since the top
# derates those arcs as cell delays; the outputs are timed with the global
# derates at 1.0.
set_clock_uncertainty 0 [all_clocks]
set clock_ports [lsort [lmap source [get_property [get_clocks clk] sources] {get_full_name $source}]]
if {$clock_ports ne "clk" || [lsort [dict get $view clocks]] ne $clock_ports} {
  fail "clock ports: the routed slice has $clock_ports, the view [dict get $view clocks]"
}
set period [get_property [get_clocks clk] period]

set inputs [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
set problems {}
set view_pins [dict get $view pins]
foreach {ports direction} [list $inputs input $outputs output $clock_ports input] {
  foreach port $ports {
    if {![dict exists $view_pins $port]} {
      lappend problems "port $port is not in the view"
    } elseif {[dict get $view_pins $port direction] ne $direction} {
      lappend problems "port $port is an $direction, in the view an '[dict get $view_pins $port direction]'"
    }
  }
}
foreach pin [dict keys $view_pins] {
  if {[llength [get_ports -quiet $pin]] != 1} {
    lappend problems "view pin $pin is not a port of the routed slice"
  }
}
if {[llength $problems] > 0} {
  fail [join $problems "\n"]
}
if {[llength [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay max]] > 0} {
  fail "the routed slice has paths from inputs to outputs, for which the check has no comparison"
}

# Inputs and outputs are read at the slews that the routed slice has on its
# ports, and outputs at the total load on each port's net.
proc port_slew {port delay edge} {
  set slew [get_property [get_ports $port] slew_${delay}_$edge]
  if {![string is double -strict $slew]} {
    fail "no slew on port $port"
  }
  return $slew
}

proc view_arcs {pin types} {
  set found {}
  foreach arc [dict get $::view_pins $pin arcs] {
    if {[dict get $arc type] in $types} {
      if {[dict get $arc related_pin] ne "clk"} {
        fail "$pin has a [dict get $arc type] arc to [dict get $arc related_pin]"
      }
      lappend found $arc
    }
  }
  return $found
}

foreach port [concat $inputs $outputs] {
  foreach arc [dict get $view_pins $port arcs] {
    if {[dict get $arc type] ni {setup_rising hold_rising rising_edge}} {
      lappend problems "$port has a [dict get $arc type] arc, which the check does not compare"
    }
  }
}

# worst path of a kind, with its slack and the arrival at its first and last points
proc worst_path {delay args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set points [get_property $path_end points]
      set worst [list $slack [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

set report [open $::env(REPORT) w]
set worst [dict create]
set compared [dict create]
set over [dict create]
proc compare {kind port edge view routed detail} {
  set difference [expr {$view - $routed}]
  puts $::report [format "%-12s %-4s %-22s view %8.2f routed %8.2f difference %6.2f %s" \
    $kind $edge $port $view $routed $difference $detail]
  dict incr ::compared $kind
  if {abs($difference) > $::tolerance} {
    dict lappend ::over $kind "$port $edge"
  }
  if {![dict exists $::worst $kind] || abs($difference) > abs([lindex [dict get $::worst $kind] 0])} {
    dict set ::worst $kind [list $difference $port $edge]
  }
}

# setup and hold of every input against the rising clock, whose capture edge
# is at the period for setup and at zero for hold
set quiet {}
foreach port $inputs {
  set absent 0
  foreach kind {setup hold} delay {max min} {
    set arcs [view_arcs $port ${kind}_rising]
    if {[llength $arcs] > 1} {
      lappend problems "$port has [llength $arcs] $kind arcs in the view"
      continue
    }
    foreach edge {rise fall} {
      set path [worst_path $delay -${edge}_from [get_ports $port]]
      set table ""
      if {[llength $arcs] == 1 && [dict exists [lindex $arcs 0] tables ${edge}_constraint]} {
        set table [dict get [lindex $arcs 0] tables ${edge}_constraint]
      }
      if {$path eq "" && $table eq ""} {
        incr absent
        continue
      }
      if {$path eq ""} {
        lappend problems "$port $edge: a $kind arc in the view, no $kind check in the routed slice"
        continue
      }
      if {$table eq ""} {
        lappend problems "$port $edge: a $kind check in the routed slice at [lindex $path 3], no arc in the view"
        continue
      }
      set point [dict create related_pin_transition [port_slew clk $delay rise] \
        constrained_pin_transition [port_slew $port $delay $edge]]
      lassign $path slack start
      set routed [expr {$kind eq "setup" ? $period - $start - $slack : $start - $slack}]
      compare $kind $port $edge [table_value $view $table $point "$port $kind $edge"] $routed [lindex $path 3]
    }
  }
  if {$absent == 4} {
    lappend quiet $port
  } elseif {$absent > 0} {
    lappend problems "$port lacks $absent of its four checks on both sides"
  }
}

# clock to each output, latest and earliest; the view holds a late and an early arc
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach port $outputs {
  set net [get_nets -quiet $port]
  if {[llength $net] != 1} {
    fail "output $port has no net of its own name"
  }
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([-0-9.e]+)} $text -> load] || [string first "\n $port output port" $text] < 0} {
    fail "no load on the net of $port in: $text"
  }
  set arcs [view_arcs $port rising_edge]
  if {[llength $arcs] == 0} {
    lappend problems "$port has no clock-to-output arc in the view"
    continue
  }
  foreach edge {rise fall} {
    foreach kind {clock_to_max clock_to_min} delay {max min} {
      set point [dict create input_net_transition [port_slew clk $delay rise] total_output_net_capacitance $load]
      set values {}
      foreach arc $arcs {
        if {![dict exists $arc tables cell_$edge]} {
          lappend problems "$port: a clock-to-output arc without cell_$edge"
          continue
        }
        lappend values [table_value $view [dict get $arc tables cell_$edge] $point "$port cell_$edge"]
      }
      set path [worst_path $delay -${edge}_to [get_ports $port]]
      if {$path eq ""} {
        lappend problems "$port $edge: no $delay path in the routed slice"
        continue
      }
      if {[llength $values] > 0} {
        compare $kind $port $edge [tcl::mathfunc::$delay {*}$values] [lindex $path 2] [format "load %.3f fF" $load]
      }
    }
  }
}
close $report

set summary [format "model check at %s: %d inputs, %d outputs, %d inputs without checks on either side;" \
  $corner [llength $inputs] [llength $outputs] [llength $quiet]]
set misses {}
foreach kind {setup hold clock_to_max clock_to_min} {
  if {![dict exists $worst $kind]} {
    lappend problems "nothing compared for $kind"
    continue
  }
  lassign [dict get $worst $kind] difference port edge
  set outside {}
  if {[dict exists $over $kind]} {
    set outside [dict get $over $kind]
  }
  append summary [format " %s %+.2f ps (%s %s), %d compared, %d over %s ps;" \
    $kind $difference $port $edge [dict get $compared $kind] [llength $outside] $tolerance]
  if {[llength $outside] > 10} {
    lappend misses "$kind differs by more than $tolerance ps at [join [lrange $outside 0 9] {, }] and [expr {[llength $outside] - 10}] more"
  } elseif {[llength $outside] > 0} {
    lappend misses "$kind differs by more than $tolerance ps at [join $outside {, }]"
  }
}
puts $summary
puts "inputs without checks: [join $quiet]"
set problems [concat $problems $misses]
if {[llength $problems] > 0} {
  fail "[llength $problems] problems:\n[join [lrange $problems 0 19] \n]"
}
puts "model check at $corner: passed"
