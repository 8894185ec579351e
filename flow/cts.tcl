source $::env(FLOW_DIR)/common.tcl

read_corners
read_db $build_dir/4_place.odb
setup_timing $::env(SDC_FILE)
set block [ord::get_db_block]

# memory clock pins leave their nets while the tree is built; left on, the tree builder
# gives them a macro tree of their own that arrives well before the registers
set macro_clocks {}
foreach inst [macro_instances $MACRO_MASTERS] {
  foreach pin $MACRO_CLOCK_PINS {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# the slices' clock pins wait for the trunk, which is built after the register trees
source $flow_dir/clock_trunk.tcl
if {[info exists SLICE_PATTERN]} {
  set slice_clocks [detach_slice_clocks]
  replace_cell [get_cells $ROOT_GATE_PATTERN] $ROOT_GATE_CELL
}

# one tree under each gate
clock_tree_synthesis {*}$::env(CTS_ARGS) -buf_list $CLOCK_BUFFERS

# leaf nets below a net that reach register clock pins upright
proc register_leaves {net} {
  set leaves {}
  set queue [list $net 0]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        set output [lindex [lmap term [[$iterm getInst] getITerms] {
          if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
          set term
        }] 0]
        if {$output ne ""} {
          lappend queue [$output getNet] [expr {[string match INV* [$master getName]] || [string match CKINV* [$master getName]] ? !$inverted : $inverted}]
        }
      }
    }
    if {$registers > 0 && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a memory clock pin loads a leaf as much as 40 registers do, so each memory gets a strong
# buffer of its own, hung MACRO_CLOCK_LEVELS buffers above the nearest leaf: the memories
# then take their clock ahead of the registers, which spares hold buffers on their inputs
set pins_by_macro [dict create]
foreach {iterm net} $macro_clocks {
  dict lappend pins_by_macro [[$iterm getInst] getName] $iterm $net
}
set report [open $build_dir/cts_macro_clocks.rpt w]
set index 0
dict for {name pins} $pins_by_macro {
  lassign $pins first net
  lassign [box_center [$first getBBox]] x y
  set best ""
  set best_distance ""
  foreach leaf [register_leaves $net] {
    set driver [driver_of $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign [box_center [[$driver getInst] getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    foreach {iterm net} $pins {
      $iterm connect $net
    }
    puts $report [format "%-40s on the gate's net %s" $name [$net getName]]
    continue
  }
  set leaf_inst [$best getInst]
  set source [[$leaf_inst findITerm A] getNet]
  for {set level 1} {$level < $MACRO_CLOCK_LEVELS} {incr level} {
    set driver [driver_of $source]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set source [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [find_master $MACRO_CLOCK_BUFFER] "clkbuf_macro_$index"]
  set output_net [odb::dbNet_create $block "clknet_macro_$index"]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output_net
  foreach {iterm net} $pins {
    $iterm connect $output_net
  }
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  puts $report [format "%-40s %-18s on %-28s %d levels above %s, %.1f um away" $name [$output_net getName] \
    [$source getName] $MACRO_CLOCK_LEVELS [$leaf_inst getName] [microns $best_distance]]
  incr index
}
close $report
global_connect
detailed_placement

# constraints again, now that port budgets can count from the tree; the wires are
# estimated first, since the constraints pick each budget's reference register by its
# clock arrival as the constraints are read
estimate_parasitics -placement
setup_built_timing $::env(SDC_FILE)
report_cts -out_file $build_dir/cts_tree.rpt

set report [open $build_dir/cts_balance.rpt w]

# the trunk to the slices, and the top's registers delayed to the slices' registers
if {[info exists SLICE_PATTERN]} {
  lassign [build_trunk $slice_clocks $report] trunk_cells trunk_nets
  detailed_placement
  foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
  }
  estimate_parasitics -placement
  set pins [lmap iterm $slice_clocks {get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]}]
  report_slice_pins $report $pins "trunk alone"
  set branches [register_branches [lindex $trunk_cells 0]]
  set start [mean_clock_arrival clk slow]
  set first_target [slice_latency $pins slow]
  lassign [delay_to_target $branches clkdelay_clk {mean_clock_arrival clk} [list slice_latency $pins]] stages errors
  puts $report [format "clk: %d delay stages on %d branches, register latency %.1f ps at SS before the stages against %.1f ps; after them off by %s ps at %s" \
    $stages [llength $branches] $start $first_target [join [lmap error $errors {format %+.1f $error}] " and "] [join $CLOCK_BALANCE_CORNERS " and "]]
  detailed_placement
  estimate_parasitics -placement
  report_slice_pins $report $pins "with the stages"
  foreach corner {slow fast} {
    puts $report [format "%s: top registers %.1f ps, slice registers %.1f ps" $corner \
      [mean_clock_arrival clk $corner] [slice_latency $pins $corner]]
  }
  set_dont_touch [lmap net $trunk_nets {$net getName}]
  set_dont_touch [lmap inst $trunk_cells {$inst getName}]
}

# A clock timed as synchronous with the first gets a chain of buffers at its root until
# its registers that meet the first clock's registers take the clock with them at SS and FF.
set reference [lindex $BALANCED_CLOCKS 0]
foreach clock [lrange $BALANCED_CLOCKS 1 end] {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set root [[$block findBTerm [get_full_name $port]] getNet]
  set own [meeting_registers $clock $reference]
  set other [meeting_registers $reference $clock]
  if {[llength $own] == 0 || [llength $other] == 0} {
    error "no registers of $clock meet registers of $reference"
  }
  set start [mean [lmap pin $own {pin_latency $pin slow}]]
  set loads [get_pins -of_objects [get_nets [$root getName]] -filter "direction == input"]
  set measure [list apply {{pins corner} {mean [lmap pin $pins {pin_latency $pin $corner}]}} $own]
  set reference_measure [list apply {{pins corner} {mean [lmap pin $pins {pin_latency $pin $corner}]}} $other]
  lassign [delay_to_target [list $loads] clkdelay_$clock $measure $reference_measure] stages errors
  puts $report [format "%s: %d delay stages, %d registers meeting %s from %.1f ps at SS, then off by %s ps at %s against %d %s registers" \
    $clock $stages [llength $own] $reference $start [join [lmap error $errors {format %+.1f $error}] " and "] \
    [join $CLOCK_BALANCE_CORNERS " and "] [llength $other] $reference]
  foreach corner {slow fast} {
    puts $report [format "%s: %s meeting registers %.1f ps, %s meeting registers %.1f ps" $corner \
      $clock [mean [lmap pin $own {pin_latency $pin $corner}]] $reference [mean [lmap pin $other {pin_latency $pin $corner}]]]
  }
}
close $report
detailed_placement

# Slew repair at placement puts a buffer before far sinks where a larger driver would
# serve, and setup repair leaves these buffers where no path through them fails. Each
# slew buffer that drives no other repair cell goes, one at a time, when its sinks then
# stay within the limit with the driver as it is or at a larger size of its own kind
# and threshold voltage, and the driver keeps its setup slack or the margin; else the
# change is taken back (the hooks begin_change and end_change). Placement estimates
# read long nets' slew at about 0.78 of the extracted wires (runs/queue-gates-1.rst,
# Slew repair), so the limit here is that share of the slew that repair on global
# routes keeps to.
proc slew_repair_cell {inst} {
  return [regexp {^(load_slew|rebuffer|split|wire|max_length)\d+$} [$inst getName]]
}

proc size_for_slew_buffers {limit margin} {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match load_slew* [$inst getName]]} {
      continue
    }
    set input [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      continue
    }
    set driver [get_cells -of_objects $drivers]
    set driver_inst [$block findInst [get_full_name $driver]]
    if {[[$driver_inst getMaster] isBlock] || [slew_repair_cell $driver_inst] || [$driver_inst isDoNotTouch]
        || [llength [get_pins -of_objects $driver -filter "direction == output"]] != 1} {
      continue
    }
    set leaf 1
    foreach sink [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      if {[slew_repair_cell [$block findInst [get_full_name [get_cells -of_objects $sink]]]]} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend candidates [list [$inst getName] [get_full_name $driver] [[$driver_inst getMaster] isSequential]]
    }
  }
  set leaves [dict create]
  set removed 0
  set resized 0
  foreach candidate $candidates {
    lassign $candidate buffer driver_name register
    set driver [get_cells $driver_name]
    set cell [get_cells -quiet $buffer]
    if {[llength $cell] != 1} {
      error "slew buffer $buffer is gone"
    }
    set pin [get_pins -of_objects $driver -filter "direction == output"]
    set floor [expr {min([get_property $pin slack_max], $margin)}]
    set kept [get_property $driver ref_name]
    if {$register} {
      set leaf [get_full_name [get_nets -of_objects [get_pins -of_objects $driver -filter "is_clock == 1"]]]
      if {![dict exists $leaves $leaf]} {
        dict set leaves $leaf [leaf_slew $leaf]
      }
    }
    begin_change
    remove_buffers $cell
    set net [get_nets -of_objects $pin]
    set done 0
    foreach size [larger_sizes $kept] {
      if {$size ne [get_property $driver ref_name]} {
        replace_cell $driver $size
      }
      set slew 0.0
      foreach sink [get_pins -of_objects $net -filter "direction == input"] {
        set slew [expr {max($slew, [get_property $sink slew_max])}]
      }
      if {$slew <= $limit && [get_property $pin slack_max] >= $floor} {
        set done 1
        break
      }
    }
    end_change $done
    if {$done} {
      incr removed
      if {[get_property $driver ref_name] ne $kept} {
        incr resized
      }
    }
  }
  # a larger register loads a clock leaf that is already built: a leaf whose edge is
  # now slower than before takes the smallest larger driver that restores it
  set retimed 0
  dict for {leaf before} $leaves {
    if {[leaf_slew $leaf] <= $before} {
      continue
    }
    set leaf_driver [get_cells -of_objects [get_pins -of_objects [get_nets $leaf] -filter "direction == output"]]
    foreach size [lrange [larger_sizes [get_property $leaf_driver ref_name]] 1 end] {
      replace_cell $leaf_driver $size
      if {[leaf_slew $leaf] <= $before} {
        break
      }
    }
    incr retimed
  }
  puts "slew buffers: [llength $candidates] at the ends of their trees, $removed taken out, $resized drivers made larger, $retimed clock leaves with larger drivers"
}

# the port budgets' reference registers again, on the balanced tree
estimate_parasitics -placement
setup_built_timing $::env(SDC_FILE)

# setup repair behind the tree; hold waits for the global routes, since buffers put in
# here for latencies that routing then moves are never taken out
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
if {[info exists SLEW_BUFFER_SIZING_PS]} {
  size_for_slew_buffers $SLEW_BUFFER_SIZING_PS $SETUP_MARGIN
}
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $build_dir/5_cts.odb
