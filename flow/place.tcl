source $::env(FLOW_DIR)/common.tcl

read_timing slow
read_db $build_dir/3_scan.odb
setup_timing $::env(SDC_FILE)

# first placement, without the ports, to stitch the chains by location
global_placement -skip_io -density $PLACE_DENSITY
source $flow_dir/scan_stitch.tcl

# ports on their edges, then the timing-driven placement
set report [open $build_dir/pins.rpt w]
constrain_pins $report
close $report
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V
set options {}
if {[info exists PLACE_KEEP_RESIZE_BELOW_OVERFLOW]} {
  lappend options -keep_resize_below_overflow $PLACE_KEEP_RESIZE_BELOW_OVERFLOW
}
global_placement -timing_driven -density $PLACE_DENSITY {*}$options

# a buffer at each port that switches, then slew and load repair, legal sites
if {[info exists OUTPUT_PORT_LOADS]} {
  buffer_ports -inputs

  # a partition's outputs drive the top's long wires, which its own constraints do not
  # see: each buffer is sized on the load of the top's routed wire at its pin, and kept
  buffer_ports -outputs -buffer_cell [lindex $OUTPUT_PORT_BUFFERS 0]
  set file [open $OUTPUT_PORT_LOADS]
  set loads [dict create]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)$} $line -> port load]} {
      error "unparsed line in $OUTPUT_PORT_LOADS: $line"
    }
    dict set loads $port $load
  }
  close $file
  estimate_parasitics -placement
  set report [open $build_dir/output_buffers.rpt w]
  set sized {}
  foreach port [all_outputs] {
    set name [get_name $port]
    set net [get_nets -of_objects $port]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set buffer [get_cells -of_objects $driver]
    if {![string match output* [get_name $buffer]]} {
      continue
    }
    if {![dict exists $loads $name]} {
      error "no top load for output $name in $OUTPUT_PORT_LOADS"
    }
    set_load [dict get $loads $name] $port
    foreach cell $OUTPUT_PORT_BUFFERS {
      replace_cell $buffer $cell
      set slew [get_property $port slew_max]
      if {$slew <= $OUTPUT_PORT_SLEW} {
        break
      }
    }
    puts $report [format "%s %.2f %s %.1f" $name [dict get $loads $name] $cell $slew]
    lappend sized $buffer
  }
  close $report
  if {[llength $sized] != [dict size $loads]} {
    error "[llength $sized] output buffers sized, [dict size $loads] top loads"
  }
  set_dont_touch $sized
} else {
  buffer_ports
}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# timing and congestion at placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build_dir/place_hold.rpt
set summary [open $build_dir/place.rpt w]
puts $summary "worst_slack_ns [format %.3f [expr {[sta::worst_slack -max] / 1000.0}]]"
puts $summary "wns_ns [format %.3f [expr {min(0.0, [sta::worst_slack -max]) / 1000.0}]]"
puts $summary "tns_ns [format %.3f [expr {[sta::total_negative_slack -max] / 1000.0}]]"
puts $summary "hold_ns [format %.3f [expr {[sta::worst_slack -min] / 1000.0}]]"
close $summary
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

write_db $build_dir/4_place.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v

# congestion estimate; the routes stay out of the checkpoint, and a route without
# overflow writes no report
file delete -force $build_dir/place_congestion.rpt
global_route -allow_congestion -congestion_report_file $build_dir/place_congestion.rpt
set regions 0
set overflow 0
if {[file exists $build_dir/place_congestion.rpt]} {
  set congestion [open $build_dir/place_congestion.rpt]
  foreach line [split [read $congestion] \n] {
    if {[regexp {(\d+) violations} $line -> count]} {
      incr regions
      incr overflow $count
    }
  }
  close $congestion
}
set summary [open $build_dir/place.rpt a]
puts $summary "congested_regions $regions"
puts $summary "overflow $overflow"
close $summary
