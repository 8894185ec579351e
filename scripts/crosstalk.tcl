# crosstalk of a routed level at one corner: the routed wires read with and without
# what switching neighbours do (the hook coupling_reading), in one session, one
# corner's libraries and the constraints read once, as sign-off times a corner.
# usage: $(PNR) -exit scripts/crosstalk.tcl, with the flow's environment (FLOW_DIR, DESIGN,
# BUILD_DIR, PLATFORM_DIR, PNR_HOOKS, SLICE_*) and CORNER (slow or fast), ODB_FILE, SDC_FILE,
# SPEF_FILE and OUT_DIR; writes OUT_DIR/report.txt, nets.csv, endpoints.csv and paths.rpt
source $::env(FLOW_DIR)/common.tcl
set_thread_count 4

set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_timing $corner
read_db $::env(ODB_FILE)
if {[info commands coupling_reading] eq ""} {
  error "the hooks $::env(PNR_HOOKS) have no proc coupling_reading"
}

# the couplings are kept too, only to show that the parasitics have them: the
# crosstalk terms read each net's coupling capacitance from the file either way;
# the constraints come after the parasitics, since they pick each port budget's
# reference register by its clock arrival
read_spef -keep_capacitive_coupling $::env(SPEF_FILE)
setup_built_timing $::env(SDC_FILE)
if {[info commands coupling_capacitance] eq ""} {
  error "the hooks $::env(PNR_HOOKS) have no proc coupling_capacitance"
}
lassign [coupling_capacitance] wire_ff coupled_ff
if {$coupled_ff <= 0.0} {
  error "$::env(SPEF_FILE) has no coupling capacitance, so the coupled reading would equal the plain one"
}

set report [open $out_dir/report.txt w]
puts $report "crosstalk $::env(DESIGN) at $corner"
puts $report "parasitics $::env(SPEF_FILE)"
puts $report [format "wire capacitance %.1f fF, of it coupled to other nets %.1f fF (%.1f%%)" \
  $wire_ff $coupled_ff [expr {100.0 * $coupled_ff / $wire_ff}]]

proc count_failing {min_max} {
  return [sta::endpoint_violation_count $min_max]
}

proc reading_line {tag} {
  return [format "%-14s %9.2f %10.1f %6d %9.2f %10.1f %6d" $tag \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [count_failing max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] [count_failing min]]
}

proc timing_edges {args} {
  if {[catch {get_timing_edges {*}$args} edges]} {
    return {}
  }
  return $edges
}

# every driver pin of a net, with the arcs into it and the wires out of it
set drivers {}
foreach cell [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set wires [timing_edges -from $pin]
    if {[llength $wires] == 0} {
      continue
    }
    lappend drivers [list $pin [timing_edges -to $pin] $wires [get_full_name $cell] \
      [get_property $cell ref_name]]
  }
}
foreach port [get_ports -quiet * -filter "direction == input"] {
  set wires [timing_edges -from $port]
  if {[llength $wires] == 0} {
    continue
  }
  lappend drivers [list $port {} $wires [get_full_name $port] port]
}

# per driver pin: late and early delay of the stage to each load (arc into the
# driver and wire, by rise and fall), the worst slew at its loads, its slacks
proc snapshot {} {
  set result {}
  foreach driver $::drivers {
    lassign $driver pin arcs wires
    set cell {}
    foreach rf {rise fall} {
      set late 0.0
      set early ""
      foreach arc $arcs {
        set value [get_property $arc delay_max_$rf]
        if {$value ne "" && $value > $late} {
          set late $value
        }
        set value [get_property $arc delay_min_$rf]
        if {$value ne "" && ($early eq "" || $value < $early)} {
          set early $value
        }
      }
      if {$early eq ""} {
        set early 0.0
      }
      lappend cell $late $early
    }
    lassign $cell late_rise early_rise late_fall early_fall
    set loads {}
    set slew 0.0
    foreach wire $wires {
      set load [get_property $wire to_pin]
      lappend loads [list \
        [expr {$late_rise + [get_property $wire delay_max_rise]}] \
        [expr {$late_fall + [get_property $wire delay_max_fall]}] \
        [expr {$early_rise + [get_property $wire delay_min_rise]}] \
        [expr {$early_fall + [get_property $wire delay_min_fall]}]]
      set value [get_property $load slew_max]
      if {$value ne "" && $value > $slew} {
        set slew $value
      }
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    lappend result [list $loads $slew $setup $hold]
  }
  return $result
}

puts $report ""
puts $report "reading        setup_ws  setup_tns  fails   hold_ws   hold_tns  fails"
puts $report [reading_line "no aim"]

coupling_reading 0
set plain_line [reading_line plain]
puts $report $plain_line
set plain [snapshot]

# the endpoints of the level: each one's worst path, in the plain reading
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
  lappend endpoints [get_property $path endpoint]
}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
  lappend endpoints [get_property $path endpoint]
}
set ends [dict create]
foreach pin $endpoints {
  dict set ends [get_full_name $pin] $pin
}
proc end_slacks {} {
  set result [dict create]
  dict for {name pin} $::ends {
    dict set result $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $result
}
set plain_ends [end_slacks]
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 2 > $out_dir/paths_plain.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 2 >> $out_dir/paths_plain.rpt

coupling_reading 1
puts $report [reading_line coupled]
set coupled [snapshot]
set coupled_ends [end_slacks]
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 2 > $out_dir/paths_coupled.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 2 >> $out_dir/paths_coupled.rpt

# the plain reading again, which must give the first one
coupling_reading 0
set again_line [reading_line plain]
puts $report [string replace $again_line 0 13 [format %-14s "plain again"]]
if {[string range $again_line 14 end] ne [string range $plain_line 14 end]} {
  close $report
  error "the plain reading after the coupled one differs: $again_line against $plain_line"
}
puts $report ""
puts $report "slacks in ps; setup fails and hold fails are endpoints under 0; the coupled reading is the"
puts $report "plain one with crosstalk, the difference is crosstalk alone"

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

# nets: the change of delay from the coupled reading, at the load that changes most
set file [open $out_dir/nets.csv w]
puts $file "net,driver,driver_master,loads,load_names,clock,late_ps,early_ps,plain_late_ps,slew_plain_ps,slew_coupled_ps,setup_plain_ps,setup_coupled_ps,hold_plain_ps,hold_coupled_ps"
foreach driver $drivers before $plain after $coupled {
  lassign $driver pin arcs wires name master
  lassign $before loads_before slew_before setup_before hold_before
  lassign $after loads_after slew_after setup_after hold_after
  set late -1e30
  set early 1e30
  set base 0.0
  foreach load_before $loads_before load_after $loads_after {
    foreach index {0 1} {
      set change [expr {[lindex $load_after $index] - [lindex $load_before $index]}]
      if {$change > $late} {
        set late $change
        set base [lindex $load_before $index]
      }
    }
    foreach index {2 3} {
      set change [expr {[lindex $load_after $index] - [lindex $load_before $index]}]
      if {$change < $early} {
        set early $change
      }
    }
  }
  if {$master eq "port"} {
    set net [get_nets -quiet [get_full_name $pin]]
    set clock [expr {[lsearch -exact $clock_sources $name] >= 0}]
  } else {
    set net [get_nets -quiet -of_objects $pin]
    set clock [expr {[llength [get_property $pin clocks]] > 0}]
  }
  set net_name [expr {$net eq "" ? $name : [get_full_name $net]}]
  set load_names [lmap wire $wires {get_full_name [get_property $wire to_pin]}]
  puts $file [join [list $net_name [get_full_name $pin] $master [llength $wires] [join $load_names " "] $clock \
    [format %.2f $late] [format %.2f $early] [format %.2f $base] [format %.1f $slew_before] [format %.1f $slew_after] \
    [format %.2f $setup_before] [format %.2f $setup_after] [format %.2f $hold_before] [format %.2f $hold_after]] ,]
}
close $file

set file [open $out_dir/endpoints.csv w]
puts $file "endpoint,setup_plain_ps,setup_coupled_ps,hold_plain_ps,hold_coupled_ps"
dict for {name slacks} $plain_ends {
  lassign $slacks setup_before hold_before
  lassign [dict get $coupled_ends $name] setup_after hold_after
  puts $file [join [list $name $setup_before $setup_after $hold_before $hold_after] ,]
}
close $file

puts $report ""
puts $report "nets [llength $drivers], endpoints [dict size $ends]"
close $report
puts "crosstalk: [llength $drivers] nets, [dict size $ends] endpoints, written to $out_dir"
