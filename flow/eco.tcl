source $::env(FLOW_DIR)/common.tcl

read_corners
read_db $build_dir/6_route.odb
setup_built_timing $::env(SDC_FILE)

# timing on extracted wires, with the constraints read again on them, since they pick
# each port budget's reference register by its clock arrival
set_via_resistances
proc extract_for_timing {name} {
  extract_parasitics -ext_model_file $::RCX_RULES
  write_spef $::build_dir/$name.spef
  read_spef $::build_dir/$name.spef
  setup_built_timing $::env(SDC_FILE)
}

proc missed {} {
  foreach corner {slow fast} {
    if {[sta::worst_slack -scene $corner -max] < $::ECO_SETUP_MARGIN || [sta::worst_slack -scene $corner -min] < 0} {
      return 1
    }
  }
  return 0
}

extract_for_timing eco_before
report_stage eco_before

# the top's delay stages again on the extracted wires, which the placement estimates of the
# clock tree stage missed by up to 10 ps. A new stage's nets have no extracted wires, and
# its own wires have read 5 ps more than the estimate, so the changes of each clock are
# routed and extracted at once, and new stages that leave the balance worse are taken out
# again, the last stage left taking the cell that balances best, before the next clock is
# balanced against this one's registers.
proc route_changes {name} {
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::build_dir/eco_drc.rpt \
    -bottom_routing_layer $::MIN_ROUTING_LAYER -top_routing_layer $::MAX_ROUTING_LAYER
  extract_for_timing $name
}

proc balance_clock {prefix measure target report} {
  global_route -start_incremental
  set changed [retrim_stages $prefix $measure $target $report]
  if {[llength $changed] == 0} {
    global_route -end_incremental
    return {}
  }
  route_changes eco_balance
  if {[dict exists $::added_stages $prefix]} {
    set removals [stages_worse_than_before $prefix $report]
    if {[llength $removals]} {
      global_route -start_incremental
      foreach level $removals {
        remove_stage $level
      }
      route_changes eco_balance
      global_route -start_incremental
      set changed [retrim_stages $prefix $measure $target $report 0]
      if {[llength $changed] == 0} {
        global_route -end_incremental
      } else {
        route_changes eco_balance
      }
    }
  }
  return $changed
}

set retrimmed {}
set added_stages {}
if {[info exists SLICE_PATTERN]} {
  source $flow_dir/clock_trunk.tcl
  set report [open $build_dir/eco_balance.rpt w]
  set pins [lmap inst [slice_instances] {get_full_name [get_pins [$inst getName]/$SLICE_CLOCK_PIN]}]
  lappend retrimmed {*}[balance_clock clkdelay_clk {mean_clock_arrival clk} [list slice_latency $pins] $report]
  set reference [lindex $BALANCED_CLOCKS 0]
  foreach clock [lrange $BALANCED_CLOCKS 1 end] {
    set own [meeting_registers $clock $reference]
    set other [meeting_registers $reference $clock]
    set measure [list apply {{pins corner} {mean [lmap pin $pins {pin_latency $pin $corner}]}} $own]
    set reference_measure [list apply {{pins corner} {mean [lmap pin $pins {pin_latency $pin $corner}]}} $other]
    lappend retrimmed {*}[balance_clock clkdelay_$clock $measure $reference_measure $report]
  }
  close $report
}

# The layout repairs on the plain reading. Read with what switching neighbours do (the
# hook coupling_reading), the routed wires put some ends far under zero: slow edges on
# long wires lose up to 450 ps of setup, and short port paths up to 50 ps of hold. One
# round repairs the ends that miss the floors below in that reading, on the extracted
# wires, and routes and extracts the changes before the plain repair.
set coupled_round 0
if {[info exists XTALK_SETUP_FLOOR]} {
  coupling_reading 1
  set before [format "setup %.1f, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
  global_route -start_incremental
  # the floors stand in the clock uncertainty, since the repair takes a margin under 0
  # as 0; the constraints are read again after
  foreach corner $timing_modes {
    set_mode $corner
    set_clock_uncertainty -setup [expr {$SETUP_UNCERTAINTY + $XTALK_SETUP_FLOOR}] [all_clocks]
    set_clock_uncertainty -hold [expr {$HOLD_UNCERTAINTY + $XTALK_HOLD_FLOOR}] [all_clocks]
  }
  set_mode [lindex $timing_modes 0]
  repair_timing -setup -setup_margin 0
  repair_hold 0
  setup_built_timing $::env(SDC_FILE)
  set after [format "setup %.1f, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
  plain_reading
  route_changes eco_coupled
  coupling_reading 1
  set routed [format "setup %.1f, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
  plain_reading
  setup_built_timing $::env(SDC_FILE)
  puts "eco coupled round: $before before, $after after repair, $routed routed"
  set coupled_round 1
}

# Clock leaves on the extracted wires: setup repair and larger drivers make registers
# larger behind the built tree, which slows its leaves. A leaf whose register clock
# pins read over CLOCK_PIN_SLEW_PS at SS takes the smallest larger driver that brings
# it within, ahead of the repair rounds, which then repair what the faster leaf moves.
if {[info exists CLOCK_PIN_SLEW_PS]} {
  set slow_leaves [dict create]
  foreach clock_pin [all_registers -clock_pins] {
    set clock_slew [get_property $clock_pin slew_max]
    if {$clock_slew ne "" && $clock_slew > $CLOCK_PIN_SLEW_PS} {
      dict set slow_leaves [get_full_name [get_nets -of_objects $clock_pin]] 1
    }
  }
  if {[dict size $slow_leaves]} {
    global_route -start_incremental
    foreach leaf [dict keys $slow_leaves] {
      set leaf_driver [get_cells -of_objects [get_pins -of_objects [get_nets $leaf] -filter "direction == output"]]
      set before [get_property $leaf_driver ref_name]
      foreach size [lrange [larger_sizes $before] 1 end] {
        replace_cell $leaf_driver $size
        if {[leaf_slew $leaf] <= $CLOCK_PIN_SLEW_PS} {
          break
        }
      }
      lappend retrimmed [get_full_name $leaf_driver]
      puts [format "clock leaf %s: driver %s from %s, %.1f ps at SS" $leaf [get_property $leaf_driver ref_name] $before [leaf_slew $leaf]]
    }
    route_changes eco_leaves
  }
}

# extraction drops the router's patches, so a routed database that meets timing and keeps
# its clock goes on as it was read
if {![missed] && [llength $retrimmed] == 0 && !$coupled_round} {
  file copy -force $build_dir/6_route.odb $build_dir/7_eco.odb
  file mtime $build_dir/7_eco.odb [clock seconds]
  file copy -force $build_dir/eco_before.rpt $build_dir/eco.rpt
  file copy -force $build_dir/eco_before.spef $build_dir/eco.spef
  exit
}

# repair on the extracted wires, then the touched nets routed again; a small hold margin,
# so that only the ends that miss get buffers
for {set round 1} {$round <= $ECO_ROUNDS && ([missed] || ($round == 1 && [llength $retrimmed]))} {incr round} {
  global_route -start_incremental
  # hold to a margin of each corner's own, as the sign-off's hold uncertainty raised by it
  # in that corner's mode; the constraints are read again after
  foreach corner $timing_modes {
    set_mode $corner
    set_clock_uncertainty -hold [expr {$HOLD_UNCERTAINTY + [dict get $ECO_HOLD_MARGINS $corner]}] [all_clocks]
  }
  set_mode [lindex $timing_modes 0]
  repair_hold 0
  setup_built_timing $::env(SDC_FILE)

  # a weak delay cell on a long wire can end over the slew limit
  repair_design -slew_margin $ECO_SLEW_MARGIN -cap_margin $ECO_SLEW_MARGIN
  repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
  detailed_route -output_drc $build_dir/eco_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
  extract_for_timing eco_$round
  file copy -force $build_dir/eco_$round.spef $build_dir/eco.spef
  puts "eco round $round: setup [sta::worst_slack -max], hold [sta::worst_slack -min]"
}

write_db $build_dir/7_eco.odb
report_stage eco
