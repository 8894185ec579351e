source $::env(FLOW_DIR)/common.tcl

# one corner a session, so that each view keeps its own clock-to-output
set corner $::env(CORNER)
read_timing $corner
read_db $build_dir/8_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC_FILE)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
if {[info commands view_timing_options] ne ""} {
  view_timing_options
}

file mkdir $build_dir/views
set view $build_dir/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}

# register insertion delay without derates, as the view's clock tree paths give it
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set latencies {}
foreach pin [all_registers -clock_pins] {
  if {[string match fake* [get_property [$pin instance] ref_name]]} {
    continue
  }
  lappend latencies [get_property $pin arrival_max_rise]
}
set earliest [tcl::mathfunc::min {*}$latencies]
set latest [tcl::mathfunc::max {*}$latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

# first rise value of a clock tree path table in the view
proc tree_path_values {text type} {
  set at [string first "timing_type : $type;" $text]
  if {$at < 0} {
    error "the view has no $type arc"
  }
  if {![regexp -start $at -indices {values\("([^"]*)"\)} $text -> range]} {
    error "the $type arc has no table"
  }
  return $range
}

set file [open $view]
set text [read $file]
close $file
set range [tree_path_values $text max_clock_tree_path]
set view_latest [lindex [split [string range $text {*}$range] ,] 0]

# The view's latest path must be the routed slice's latest register. Its earliest path
# is a register file's clock pin, which is taken early on purpose; the top balances
# against registers, so that path is moved to the earliest register.
set report [open $build_dir/views/${design}_$corner.clock w]
puts $report [format "registers %d" [llength $latencies]]
puts $report [format "register_latency_min_ps %.1f" $earliest]
puts $report [format "register_latency_mean_ps %.1f" $mean]
puts $report [format "register_latency_max_ps %.1f" $latest]
puts $report [format "view_latency_max_ps %.1f" $view_latest]
if {abs($view_latest - $latest) > $VIEW_LATENCY_TOLERANCE} {
  close $report
  error [format "view at %s: latest clock path %.1f ps, routed registers %.1f ps" $corner $view_latest $latest]
}

set at [string first "timing_type : min_clock_tree_path;" $text]
if {$at < 0} {
  error "the view has no min_clock_tree_path arc"
}
set shift ""
foreach table {rise fall} {
  if {![regexp -start $at -indices {values\("([^"]*)"\)} $text -> range]} {
    error "the view's min_clock_tree_path arc has no $table table"
  }
  set values [split [string range $text {*}$range] ,]
  if {$shift eq ""} {
    set shift [expr {$earliest - [lindex $values 0]}]
    puts $report [format "view_latency_min_ps %.1f" [lindex $values 0]]
  }
  set values [join [lmap value $values {format %.2f [expr {$value + $shift}]}] ,]
  set text [string replace $text {*}$range $values]
  set at [expr {[lindex $range 0] + [string length $values]}]
}
puts $report [format "view_latency_min_shift_ps %.1f" $shift]
close $report

set file [open $view w]
puts -nonewline $file $text
close $file
