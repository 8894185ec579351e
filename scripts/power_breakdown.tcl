# power of every placed cell of the routed cluster over the full-load window, at the typical corner
# usage: sta -exit scripts/power_breakdown.tcl, with PLATFORM_DIR, BUILD, VCD and REPORT set
set platform_dir $::env(PLATFORM_DIR)
set build $::env(BUILD)
set macro_cells {fakeregfile_128x64 fakeram_256x128}
set started [clock seconds]

# typical libraries, as the power ratios read them
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                 SEQ_%s_TT_nldm_220123.lib SIMPLE_%s_TT_nldm_211120.lib.gz} {
    lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro $macro_cells {
  lappend libraries $platform_dir/lib/NLDM/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

read_verilog $build/hiz_slice/final.v
read_verilog $build/hiz_cluster/final.v
link_design hiz_cluster

set slices [get_cells -filter "ref_name == hiz_slice" *]
if {[llength $slices] != 4} {
  error "expected four slice instances, found [llength $slices]"
}

read_spef $build/hiz_cluster/final.spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $build/hiz_slice/final.spef
}

set ::clock_tree_built 1
read_sdc constraints/hiz_cluster.func.sdc
set_propagated_clock [all_clocks]

read_vcd -scope hiz_cluster_tb/dut $::env(VCD)
set loaded [clock seconds]

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set pins 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*([a-z_ ]*[a-z])\s+(\d+)\s*$} $line -> source count]} {
    incr pins $count
    if {$source eq "vcd"} {
      incr annotated $count
    }
  }
}
if {$pins == 0} {
  error "no pins in the activity annotation report:\n$annotation"
}

set scene [sta::cmd_scene]
proc milliwatts {figures} {
  return [lmap value $figures {format %.6e [expr {$value * 1e3}]}]
}

# the tool's own groups over the whole design
set design [milliwatts [sta::design_power $scene]]
set analysed [clock seconds]

# area of every library cell
set areas [dict create]
foreach cell [get_lib_cells */*] {
  dict set areas [get_name $cell] [get_property $cell area]
}

set report [open $::env(REPORT) w]
puts $report "libraries [llength $libraries] [join [lmap path $libraries {file tail $path}] { }]"
puts $report "parasitics hiz_cluster $build/hiz_cluster/final.spef"
foreach slice $slices {
  puts $report "parasitics [get_full_name $slice] $build/hiz_slice/final.spef"
}
puts $report "activity_pins $annotated $pins"
foreach group {total sequential combinational clock macro pad} index {0 1 2 3 4 5} {
  puts $report "tool_group $group [join [lrange $design [expr {$index * 4}] [expr {$index * 4 + 3}]] { }]"
}
foreach slice $slices {
  puts $report "level [get_full_name $slice] [join [milliwatts [sta::instance_power $slice $scene]] { }]"
}

# every leaf instance; fillers, decaps and taps have no Liberty view
set physical 0
set registers {}
foreach instance [get_cells -hierarchical *] {
  set master [get_property $instance ref_name]
  if {$master eq "hiz_slice"} {
    continue
  }
  if {![dict exists $areas $master]} {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      incr physical
      continue
    }
    error "[get_full_name $instance]: no Liberty view of $master"
  }
  set kind [expr {$master in $macro_cells ? "macro" : "cell"}]
  puts $report "$kind [get_full_name $instance] $master [join [milliwatts [sta::instance_power $instance $scene]] { }]"
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $master]} {
    lappend registers $instance
  }
}
puts $report "physical $physical"
foreach master [lsort [dict keys $areas]] {
  puts $report "area $master [dict get $areas $master]"
}
set listed [clock seconds]

# Register clock pins: the tool gives an instance's internal power as one sum, so
# the data pins and outputs of every register are set to no activity and the
# registers are analysed again. What is left of their internal power is that of
# the clock pin, weighted by the same state probabilities.
set quiet {}
foreach register $registers {
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend quiet $pin
    }
  }
}
set_power_activity -pins $quiet -activity 0 -duty 0.5
foreach register $registers {
  puts $report "clock_pin [get_full_name $register] [join [milliwatts [sta::instance_power $register $scene]] { }]"
}
puts $report "seconds load [expr {$loaded - $started}] design [expr {$analysed - $loaded}] cells [expr {$listed - $analysed}] clock_pins [expr {[clock seconds] - $listed}]"
close $report
puts "cells listed, [llength $registers] registers, $physical physical cells, activity on $annotated of $pins pins"
