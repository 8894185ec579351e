source $::env(FLOW_DIR)/common.tcl

read_corners
read_db $build_dir/5_cts.odb
setup_built_timing $::env(SDC_FILE)

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT

# long nets over the hardened blocks route at double spacing, so that fewer neighbours
# run beside them for long; a net counts when its pins' box is that long and crosses a block
if {[info exists CROSSTALK_NDR_LENGTH]} {
  create_ndr -name spaced -spacing *2
  set block [ord::get_db_block]
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend outlines [$inst getBBox]
    }
  }
  set spaced 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
      } else {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    if {[microns [expr {$x1 - $x0 + $y1 - $y0}]] < $CROSSTALK_NDR_LENGTH} {
      continue
    }
    foreach outline $outlines {
      if {$x0 < [$outline xMax] && $x1 > [$outline xMin] && $y0 < [$outline yMax] && $y1 > [$outline yMin]} {
        assign_ndr -ndr spaced -net [$net getName]
        incr spaced
        break
      }
    }
  }
  puts "nets at double spacing: $spaced"
}

# global route; without -allow_congestion any overflow ends the stage
file delete -force $build_dir/route_congestion.rpt
global_route -congestion_report_file $build_dir/route_congestion.rpt

# repair on the global routes, the touched nets routed again; ports held by case analysis
# keep their loads in repair, so the scan enable's tree is repaired with them free, and
# the constraints are read again after
estimate_parasitics -global_routing
global_route -start_incremental
in_modes {unset_case_analysis [get_ports $::CASE_PORTS]}
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
estimate_parasitics -global_routing
setup_built_timing $::env(SDC_FILE)
repair_timing -setup -setup_margin $SETUP_MARGIN

# an input's minimum delay counts from the reference register at its early derate, so every
# input path misses hold by about 5% of the tree twice over; the port's own buffer becomes the
# smallest delay cell that covers it and leaves setup its margin, in place of a chain of four;
# the weak delay cells stop short of the slew limit on long port wires
set swapped 0
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] in $CASE_PORTS} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port]]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [get_cells -of_objects $loads]
  if {![string match BUF* [get_property $buffer ref_name]]} {
    continue
  }
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  if {[get_property $output slack_min] >= $HOLD_MARGIN} {
    continue
  }
  set kept [get_property $buffer ref_name]
  set pins [concat $output [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
  foreach cell $PORT_DELAY_CELLS {
    replace_cell $buffer $cell
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    if {[get_property $output slack_max] < $SETUP_MARGIN || $slew > $PORT_DELAY_MAX_SLEW} {
      replace_cell $buffer $kept
      break
    }
    set kept $cell
    if {[get_property $output slack_min] >= $HOLD_MARGIN} {
      break
    }
  }
  if {[string match HB* $kept]} {
    incr swapped
  }
}
puts "port buffers made delay cells: $swapped"

# hold repair here only where the global routes time the clock as the routed tree
# will; elsewhere it waits for the extracted wires of the ECO stage
if {$HOLD_REPAIR_STAGE eq "global_route"} {
  repair_hold $HOLD_MARGIN
}

# hold buffers can land on late paths
repair_timing -setup -setup_margin $SETUP_MARGIN
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt

estimate_parasitics -global_routing
report_stage global_route
write_db $build_dir/6_global_route.odb

# detailed route
detailed_route -output_drc $build_dir/route_drc.rpt \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER

# ASAP7 states no antenna rules, so the check reads zero unless the kit changes
set antennas [check_antennas -report_file $build_dir/route_antenna.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules, and the kit has no diode cell"
}

set violations [check_routing $build_dir/route_check_drc.rpt]
set summary [open $build_dir/route.rpt w]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary

if {$violations > 0} {
  error "$violations router violations are left, listed in route_check_drc.rpt"
}
write_db $build_dir/6_route.odb
