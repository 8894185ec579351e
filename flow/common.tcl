set_thread_count 8

set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)

# kit
set PLACE_SITE asap7sc7p5t
set TECH_LEF $platform_dir/lef/asap7_tech_1x_201209.lef
set SC_LEF {}
foreach vt {R L SL} {
  lappend SC_LEF $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# slow, typical and fast corners, every threshold flavour that synthesis may pick
set SLOW_LIB_FILES {}
set TYPICAL_LIB_FILES {}
set FAST_LIB_FILES {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend SLOW_LIB_FILES $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt SS]
    lappend TYPICAL_LIB_FILES $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt TT]
    lappend FAST_LIB_FILES $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt FF]
  }
}
set RCX_RULES $platform_dir/rcx_patterns.rules

# delay cells for hold repair, and for port buffers in the order tried
set HOLD_DELAY_CELLS {HB*xp67_ASAP7_75t_R}
set PORT_DELAY_CELLS {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set PORT_DELAY_MAX_SLEW 240

# cells without logic, left out of netlists
set PHYSICAL_CELLS {TAPCELL* FILLER* DECAP*}

# the platform prices clock wires at 51 ohm/um, and the tree is routed on M5 at 19
set CLOCK_WIRE_LAYER M5

source $flow_dir/$design.tcl

# the layout tool's own commands, behind procs of the flow
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

proc read_physical {} {
  read_lef $::TECH_LEF
  foreach lef $::SC_LEF {
    read_lef $lef
  }
  foreach lef $::ADDITIONAL_LEFS {
    read_lef $lef
  }
}

proc corner_libs {corner} {
  switch $corner {
    slow {return [concat $::SLOW_LIB_FILES $::ADDITIONAL_SLOW_LIBS]}
    typical {return [concat $::TYPICAL_LIB_FILES $::ADDITIONAL_TYPICAL_LIBS]}
    fast {return [concat $::FAST_LIB_FILES $::ADDITIONAL_FAST_LIBS]}
  }
  error "no corner $corner"
}

proc read_timing {corner} {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}

# one scene a corner, each with its own mode, so that the constraints resolve their
# reference registers at that corner alone, as sign-off reads it; in one mode for both,
# the register nearest the mean at both corners read port hold up to 8 ps apart
proc read_corners {} {
  foreach corner {slow fast} {
    read_timing $corner
  }
  set ::timing_modes {slow fast}
}

# runs a script once in every mode of the session, or once if there are none; commands
# go back to the slow corner's mode, whose clocks the flow's own queries name
proc in_modes {script} {
  if {![info exists ::timing_modes]} {
    uplevel 1 $script
    return
  }
  foreach mode $::timing_modes {
    set_mode $mode
    uplevel 1 $script
  }
  set_mode [lindex $::timing_modes 0]
}

proc macro_instances {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "no library cell $name"
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# side of an instance that carries its signal pins, from the placed pin shapes
proc pin_edge {inst} {
  set box [$inst getBBox]
  set counts [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set distances [dict create \
      west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr counts $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# inputs that will want hold buffers: every signal input not tied to a constant
proc buffered_inputs {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [tie_driven $net]} {
      continue
    }
    incr count
  }
  return $count
}

# slice instances, west to east
proc slice_instances {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::SLICE_PATTERN [$inst getName]] && [[$inst getMaster] getName] eq $::SLICE_MASTER} {
      lappend slices $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The root gate stands midway between the outermost slice clock pins, just south of
# the slices, so that the trunk's arms to the four pins have equal lengths and the
# strip's registers lie on both sides of it. The clock enters on the free edge
# nearest that point. Returns the root point and the entry's edge and point, in microns.
proc core_clock_root {} {
  set xs {}
  set ys {}
  foreach inst [slice_instances] {
    lassign [box_center [[$inst findITerm $::SLICE_CLOCK_PIN] getBBox]] x y
    lappend xs [microns $x]
    lappend ys [microns $y]
  }
  set root_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set root_y [expr {[tcl::mathfunc::min {*}$ys] - $::ROOT_GATE_CLEARANCE}]
  set die [[ord::get_db_block] getDieArea]
  set die_x [microns [$die xMax]]
  set edges [list \
    bottom [list $root_x 0.0] $root_y \
    left [list 0.0 $root_y] $root_x \
    right [list $die_x $root_y] [expr {$die_x - $root_x}]]
  set best ""
  foreach {edge point distance} $edges {
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $edge $point $distance]
    }
  }
  return [list [list $root_x $root_y] {*}[lrange $best 0 1]]
}

# The clock's entry: at the top, the edge point nearest the root point; in a slice,
# the middle of its clock edge, so that the slice's tree starts at its centre line
# and the top's trunk meets every slice at the same point.
proc clock_entry {} {
  if {[info exists ::SLICE_PATTERN]} {
    return [core_clock_root]
  }
  set die [[ord::get_db_block] getDieArea]
  set middle_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
  set middle_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
  set point [dict get [list \
    bottom [list $middle_x [microns [$die yMin]]] top [list $middle_x [microns [$die yMax]]] \
    left [list [microns [$die xMin]] $middle_y] right [list [microns [$die xMax]] $middle_y]] $::CLOCK_ENTRY_EDGE]
  return [list $point $::CLOCK_ENTRY_EDGE $point]
}

# ports by edge; side pins stay south of the slices, which reach the die's sides
proc constrain_pins {report} {
  set block [ord::get_db_block]
  set side_range *
  if {[info exists ::SLICE_PATTERN]} {
    set lowest {}
    foreach inst [$block getInsts] {
      if {[string match $::SLICE_PATTERN [$inst getName]] && [[$inst getMaster] getName] eq $::SLICE_MASTER} {
        lappend lowest [microns [[$inst getBBox] yMin]]
      }
    }
    set side_range [format "0-%.3f" [expr {[tcl::mathfunc::min {*}$lowest] - $::MACRO_ROWS_HALO_Y}]]
  }
  set signals [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
  }]
  set assigned [dict create]
  if {[info exists ::CLOCK_ENTRY_PORT]} {
    lassign [clock_entry] root edge point
    set along [lindex $point [expr {$edge in {bottom top} ? 0 : 1}]]
    set_io_pin_constraint -pin_names $::CLOCK_ENTRY_PORT \
      -region $edge:[format "%.3f-%.3f" [expr {$along - 1.0}] [expr {$along + 1.0}]]
    dict set assigned $::CLOCK_ENTRY_PORT $edge
    puts $report [format "%-6s clock entry %s at %.3f, root point %.3f %.3f" $edge $::CLOCK_ENTRY_PORT $along {*}$root]
  }
  foreach {side pattern} $::PIN_SIDES {
    set names {}
    foreach bterm $signals {
      set name [$bterm getName]
      if {[string match $pattern $name] && ![dict exists $assigned $name]} {
        lappend names $name
        dict set assigned $name $side
      }
    }
    set range [expr {$side in {left right} ? $side_range : "*"}]
    set_io_pin_constraint -pin_names $names -region $side:$range
    puts $report [format "%-6s %4d pins matching %s" $side [llength $names] $pattern]
  }
  foreach bterm $signals {
    if {![dict exists $assigned [$bterm getName]]} {
      error "port [$bterm getName] has no edge"
    }
  }
}

proc setup_timing {sdc} {
  if {[info exists ::timing_modes]} {
    set scenes [lmap scene [sta::scenes] {$scene name}]
    foreach corner $::timing_modes {
      set_mode $corner
      if {$corner ni $scenes} {
        define_scene $corner -mode $corner -liberty [corner_libs $corner]
      }
      read_sdc -mode $corner $sdc
    }
    set_mode [lindex $::timing_modes 0]
  } else {
    read_sdc $sdc
  }
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::CLOCK_WIRE_LAYER

  # the platform leaves M8 and M9 without resistance, which stops grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
  set_dont_use $::DONT_USE_CELLS
  if {[info commands repair_settings] ne ""} {
    repair_settings
  }
}

# behind the tree, port budgets count from the registers' mean clock arrival
proc setup_built_timing {sdc} {
  set ::clock_tree_built 1
  setup_timing $sdc
  in_modes {set_propagated_clock [all_clocks]}
}

# vias at the kit's resistance (the platform's setRC.tcl), which the technology LEF
# leaves out and extraction would take as none; sign-off extracts with them
proc set_via_resistances {} {
  set file [open $::platform_dir/setRC.tcl]
  set found 0
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
      incr found
    }
  }
  close $file
  if {$found == 0} {
    error "no via resistance in the platform's setRC.tcl"
  }
}

# hold repair may use the kit's delay cells, which the *xp* pattern bars everywhere else
proc repair_hold {margin args} {
  unset_dont_use [get_lib_cells $::HOLD_DELAY_CELLS]
  set options {}
  if {[info commands hold_repair_options] ne ""} {
    set options [hold_repair_options]
  }
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::HOLD_BUFFER_PERCENT {*}$options {*}$args
  set_dont_use [get_lib_cells $::HOLD_DELAY_CELLS]
}

# router's checker over the whole layout; returns the marker count
proc check_routing {report} {
  drt::check_drc -output_file $report
  set file [open $report]
  set count [regexp -all {violation type:} [read $file]]
  close $file
  return $count
}

# a stage's summary: worst setup and hold at each corner, cells and area; and its paths
proc report_stage {stage} {
  set summary [open $::build_dir/$stage.rpt w]
  foreach corner {slow fast} {
    puts $summary [format "%s_setup_wns_ns %.3f" $corner [expr {min(0.0, [sta::worst_slack -scene $corner -max]) / 1000.0}]]
    puts $summary [format "%s_setup_tns_ns %.3f" $corner [expr {[sta::total_negative_slack -scene $corner -max] / 1000.0}]]
    puts $summary [format "%s_setup_worst_ns %.3f" $corner [expr {[sta::worst_slack -scene $corner -max] / 1000.0}]]
    puts $summary [format "%s_hold_worst_ns %.3f" $corner [expr {[sta::worst_slack -scene $corner -min] / 1000.0}]]
    puts $summary [format "%s_hold_tns_ns %.3f" $corner [expr {[sta::total_negative_slack -scene $corner -min] / 1000.0}]]
  }
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set macro_area 0.0
  set counts [dict create clock 0 hold 0 slvt 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {![$master isFiller] && [$master getName] ne $::TAP_CELL_NAME} {
      incr cells
      set area [expr {$area + [master_area $master]}]
      if {[regexp {^(clkbuf|clkdelay)} [$inst getName]]} {
        dict incr counts clock
      } elseif {[string match hold* [$inst getName]]} {
        dict incr counts hold
      }
      if {[string match *_SL [$master getName]]} {
        dict incr counts slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts $summary "cells $cells"
  puts $summary [format "cell_area_um2 %.1f" $area]
  puts $summary [format "macro_area_um2 %.1f" $macro_area]
  puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($area + $macro_area) / $core_area}]]
  puts $summary "clock_buffers [dict get $counts clock]"
  puts $summary "hold_buffers [dict get $counts hold]"
  puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / $cells}]]
  close $summary

  report_checks -path_delay max -scene slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::build_dir/${stage}_setup.rpt
  foreach corner {slow fast} {
    report_checks -path_delay min -scene $corner -group_path_count 10 -format full_clock_expanded \
      -digits 3 > $::build_dir/${stage}_hold_$corner.rpt
  }
  close [open $::build_dir/${stage}_clock.rpt w]
  foreach corner {slow fast} {
    report_clock_skew -scenes $corner -digits 3 >> $::build_dir/${stage}_clock.rpt
    report_clock_latency -scenes $corner -digits 3 >> $::build_dir/${stage}_clock.rpt
  }
}
