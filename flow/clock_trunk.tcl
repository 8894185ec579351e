# The top's core clock: the root gate drives a trunk of matched arms to the slices'
# clock pins, and the tree builder's register trees are delayed until the top's
# registers meet the slices' registers, whose latency behind the pin the slice's
# timing views give.

proc root_gate {} {
  set gates [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match $::ROOT_GATE_PATTERN [$inst getName]]} continue
    set inst
  }]
  if {[llength $gates] != 1} {
    error "expected one root clock gate, found [llength $gates]"
  }
  return [lindex $gates 0]
}

# latency of a pin at a corner, midway between its early and late arrival, in ps
proc pin_latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the slice's mean register latency behind its clock pin, from its views' report
proc slice_register_latency {corner} {
  set name [file rootname $::env(SLICE_LIB)]
  regsub {_slow$} $name _$corner name
  set file [open $name.clock]
  set text [read $file]
  close $file
  if {![regexp {register_latency_mean_ps ([0-9.]+)} $text -> latency]} {
    error "no register latency in $name.clock"
  }
  return $latency
}

# the slices' mean register latency at a corner: their clock pins' mean latency and the
# views' register latency behind the pin
proc slice_latency {pins corner} {
  return [expr {[mean [lmap pin $pins {pin_latency $pin $corner}]] + [slice_register_latency $corner]}]
}

proc report_slice_pins {report pins label} {
  foreach corner {slow fast} {
    set latencies [lmap pin $pins {pin_latency $pin $corner}]
    puts $report [format "%s, %s: slice clock pins %s ps, slice registers %.1f ps behind them" $corner $label \
      [join [lmap value $latencies {format %.1f $value}] " "] [slice_register_latency $corner]]
  }
}

# a buffer of the trunk at a point in microns, between two nets
proc trunk_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [find_master $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set width [microns [[$inst getMaster] getWidth]]
  $inst setLocation [dbu [expr {$x - $width / 2.0}]] [dbu $y]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# slice clock pins leave the gated net before the tree is built
proc detach_slice_clocks {} {
  set pins {}
  foreach inst [slice_instances] {
    set iterm [$inst findITerm $::SLICE_CLOCK_PIN]
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/$::SLICE_CLOCK_PIN is not connected"
    }
    lappend pins $iterm
    $iterm disconnect
  }
  return $pins
}

# trunk: a root buffer beside the root gate, and one buffer midway between each pair of
# neighbouring slice pins, which it drives
proc build_trunk {pins report} {
  set gate [root_gate]
  set source [[$gate findITerm $::ROOT_GATE_OUTPUT] getNet]
  lassign [lindex [core_clock_root] 0] root_x root_y
  set trunk_nets {}
  set trunk_cells {}

  set root_net [clock_net clk_trunk]
  set gate_width [microns [[$gate getMaster] getWidth]]
  lappend trunk_cells [trunk_buffer clkbuf_trunk $::TRUNK_ROOT_CELL [expr {$root_x + $gate_width}] $root_y $source $root_net]
  lappend trunk_nets $root_net

  if {[llength $pins] % 2 != 0} {
    error "the trunk pairs slice clock pins, and there are [llength $pins]"
  }
  set arm 0
  foreach {west east} $pins {
    set x [expr {([microns [lindex [box_center [$west getBBox]] 0]] + [microns [lindex [box_center [$east getBBox]] 0]]) / 2.0}]
    set net [clock_net clk_trunk_$arm]
    lappend trunk_cells [trunk_buffer clkbuf_trunk_$arm $::TRUNK_ARM_CELL $x $root_y $root_net $net]
    $west connect $net
    $east connect $net
    lappend trunk_nets $net
    puts $report [format "arm %d at x %.2f um: %s %s" $arm $x [[$west getInst] getName] [[$east getInst] getName]]
    incr arm
  }

  # wide wires on the upper layers
  set layers [join $::TRUNK_LAYERS :]
  create_ndr -name CLOCK_TRUNK -width [list $layers *2] -spacing [list $layers *2]
  foreach net $trunk_nets {
    assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
  }
  route_on_layers [lmap net $trunk_nets {$net getName}] $::TRUNK_LAYERS
  return [list $trunk_cells $trunk_nets]
}

# register branches of the core clock: from the port down to the root gate, every load
# that leads elsewhere, and every load of the gate's output but the trunk
proc register_branches {trunk_root} {
  set gate [get_full_name [get_cells $::ROOT_GATE_PATTERN]]
  set branches {}
  set on_path [list [get_pins $gate/$::ROOT_GATE_INPUT] [get_pins [$trunk_root getName]/A]]
  set net [get_nets -of_objects [get_pins $gate/$::ROOT_GATE_OUTPUT]]
  set path [list $net]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} {
      if {[get_full_name $cell] ne $gate} {
        error "the clock path to the root gate passes [get_full_name $cell]"
      }
      set input [get_pins $gate/$::ROOT_GATE_INPUT]
    }
    lappend on_path $input
    set net [get_nets -of_objects $input]
    lappend path $net
  }
  set on_path [lmap pin $on_path {get_full_name $pin}]
  foreach net $path {
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_full_name $pin] ni $on_path} {
        lappend loads $pin
      }
    }
    if {[llength $loads] > 0} {
      lappend branches $loads
    }
  }
  return $branches
}

# a delay stage taken out again: its loads go back to its input's net
proc remove_stage {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

proc instance_name {inst} {
  if {[catch {get_full_name $inst} name]} {
    set name [$inst getName]
  }
  return $name
}

# latency less target at each balanced corner; measure and target are commands that
# take the corner as their last argument
proc balance_errors {measure target} {
  return [lmap corner $::CLOCK_BALANCE_CORNERS {
    expr {[{*}$measure $corner] - [{*}$target $corner]}
  }]
}

proc worst_error {errors} {
  return [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
}

# Delay stages until the latency that measure gives reaches the target at every balanced
# corner, within the tolerance; each stage puts a buffer ahead of every branch. The last
# stage then takes whichever cell leaves the smallest error at the worse corner, or is
# taken out again. The corners are balanced together because the trunk's wires scale
# less from SS to FF than cells do. Both are measured again after every change: a stage
# takes its branch's load off the net that it shares with the target's path (the root
# gate drives the trunk too), which speeds that path up.
proc delay_to_target {branches prefix measure target} {
  set stages 0
  set errors [balance_errors $measure $target]
  set before $errors
  set last {}
  while {[tcl::mathfunc::max {*}$errors] < -$::CLOCK_BALANCE_TOLERANCE} {
    if {$stages >= $::CLOCK_DELAY_LIMIT} {
      error "$prefix stays early by [join [lmap error $errors {format %.1f [expr {-$error}]}] { and }] ps after $stages delay stages"
    }
    set last {}
    set index 0
    foreach loads $branches {
      set name ${prefix}_${index}_$stages
      lappend last [instance_name [insert_buffer -buffer_cell $::CLOCK_DELAY_BUFFER -load_pins $loads \
        -buffer_name $name -net_name $name]]
      incr index
    }
    incr stages
    estimate_parasitics -placement
    set before $errors
    set errors [balance_errors $measure $target]
  }
  if {$stages == 0} {
    return [list 0 $errors]
  }
  set best [list [worst_error $errors] $::CLOCK_DELAY_BUFFER]
  foreach cell $::CLOCK_TRIM_BUFFERS {
    foreach name $last {
      replace_cell [get_cells $name] $cell
    }
    estimate_parasitics -placement
    set error [worst_error [balance_errors $measure $target]]
    if {$error < [lindex $best 0]} {
      set best [list $error $cell]
    }
  }
  foreach name $last {
    replace_cell [get_cells $name] [lindex $best 1]
  }
  if {[worst_error $before] < [lindex $best 0]} {
    remove_stage $last
    incr stages -1
  }
  estimate_parasitics -placement
  return [list $stages [balance_errors $measure $target]]
}

# the delay stages of one clock whose outputs drive no other stage of it
proc last_stages {prefix} {
  set stages [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match ${prefix}_* [$inst getName]]} continue
    set inst
  }]
  set last {}
  foreach inst $stages {
    set output [[$inst findITerm Y] getNet]
    set ends 1
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst && [string match ${prefix}_* [[$iterm getInst] getName]]} {
        set ends 0
      }
    }
    if {$ends} {
      lappend last [$inst getName]
    }
  }
  return $last
}

# On the extracted wires of a routed layout: stages after the last until no balanced corner
# is early by more than the tolerance, then the last stage's cell that leaves the smallest
# error at the worse corner; with add 0, only the last stage's cell. A new stage's nets
# have no extracted wires yet, so the stages added are kept in ::added_stages and judged
# again once routed and extracted. Returns the names of the cells added or changed.
proc retrim_stages {prefix measure target report {add 1}} {
  set last [last_stages $prefix]
  if {[llength $last] == 0} {
    return {}
  }
  set changed {}
  set levels {}
  set errors [balance_errors $measure $target]
  set start $errors
  set added 0
  while {$add && [tcl::mathfunc::max {*}$errors] < -$::CLOCK_BALANCE_TOLERANCE} {
    if {$added >= $::CLOCK_DELAY_LIMIT} {
      error "$prefix stays early by [join [lmap error $errors {format %.1f [expr {-$error}]}] { and }] ps after $added stages more"
    }
    set next {}
    foreach name $last {
      set output [[[ord::get_db_block] findInst $name] findITerm Y]
      set loads [get_pins -of_objects [get_nets [[$output getNet] getName]] -filter "direction == input"]
      set new_name ${prefix}_routed_${added}_[llength $next]
      lappend next [instance_name [insert_buffer -buffer_cell $::CLOCK_DELAY_BUFFER -load_pins $loads \
        -buffer_name $new_name -net_name $new_name]]
    }
    set last $next
    lappend changed {*}$next
    lappend levels $next
    incr added
    set errors [balance_errors $measure $target]
  }
  set kept [get_property [get_cells [lindex $last 0]] ref_name]
  set best [list [worst_error $errors] $kept]
  foreach cell [concat $::CLOCK_DELAY_BUFFER $::CLOCK_TRIM_BUFFERS] {
    foreach name $last {
      replace_cell [get_cells $name] $cell
    }
    set error [worst_error [balance_errors $measure $target]]
    if {$error < [lindex $best 0] - 0.5} {
      set best [list $error $cell]
    }
  }
  foreach name $last {
    replace_cell [get_cells $name] [lindex $best 1]
  }
  if {[lindex $best 1] ne $kept} {
    lappend changed {*}$last
  }
  set errors [balance_errors $measure $target]
  if {$added > 0} {
    dict set ::added_stages $prefix [list $start $measure $target $levels]
  }
  puts $report [format "%s: %d stages added, last stage %s, off by %s ps at %s (%s ps before)" $prefix $added \
    [lindex $best 1] [join [lmap error $errors {format %+.1f $error}] " and "] [join $::CLOCK_BALANCE_CORNERS " and "] \
    [join [lmap error $start {format %+.1f $error}] " and "]]
  return [lsort -unique $changed]
}

# The stages of one clock added by retrim_stages, if they leave a larger error on their own
# extracted wires than the balance before them: their names by level, the last level first.
proc stages_worse_than_before {prefix report} {
  lassign [dict get $::added_stages $prefix] start measure target levels
  set errors [balance_errors $measure $target]
  set worse [expr {[worst_error $errors] > [worst_error $start]}]
  puts $report [format "%s, routed: off by %s ps with the new stages, %s ps before them%s" $prefix \
    [join [lmap error $errors {format %+.1f $error}] " and "] [join [lmap error $start {format %+.1f $error}] " and "] \
    [expr {$worse ? ", so they are taken out" : ""}]]
  if {!$worse} {
    return {}
  }
  return [lreverse $levels]
}

# registers of one clock that meet registers of another, by their clock pins
proc meeting_registers {clock other} {
  set pins {}
  foreach {from to} [list $clock $other $other $clock] {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -scene slow \
                    -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
        set cell [get_cells -quiet -of_objects $point]
        if {[llength $cell] == 0} {
          continue
        }
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
          set clocks [get_property $pin clocks]
          if {[lsearch -exact [lmap c $clocks {get_name $c}] $clock] >= 0} {
            dict set pins [get_full_name $pin] 1
          }
        }
      }
    }
  }
  return [dict keys $pins]
}

# the larger sizes of a cell's own kind and threshold voltage, smallest first, from the
# cell itself
proc larger_sizes {cell} {
  if {![regexp {^([A-Za-z0-9]+?)x[0-9]+[a-z]*_ASAP7_75t_(R|L|SL)$} $cell -> base vt]} {
    return [list $cell]
  }
  set sizes {}
  foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $lib_cell]
    if {[string match *xp* $name] || [string match *x1p* $name]} {
      continue
    }
    lappend sizes [list $name [get_property $lib_cell area]]
  }
  set sizes [lmap size [lsort -real -index 1 [lsort -unique -index 0 $sizes]] {lindex $size 0}]
  set at [lsearch -exact $sizes $cell]
  if {$at < 0} {
    return [list $cell]
  }
  return [lrange $sizes $at end]
}

# the slowest edge at the sinks of a net
proc leaf_slew {leaf} {
  set slew 0.0
  foreach sink [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $sink slew_max])}]
  }
  return $slew
}
