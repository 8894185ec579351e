# standard-cell power of the routed cluster over one bench run's window, at the typical corner
# usage: sta -exit scripts/power_ratios.tcl, with PLATFORM_DIR, BUILD, VCD and REPORT set
set platform_dir $::env(PLATFORM_DIR)
set build $::env(BUILD)
set macro_cells {fakeregfile_128x64 fakeram_256x128}

# typical libraries of every Vt that synthesis may pick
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

# parasitics, the top's own and each slice's at its instance
read_spef $build/hiz_cluster/final.spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $build/hiz_slice/final.spef
}

set ::clock_tree_built 1
read_sdc constraints/hiz_cluster.func.sdc
set_propagated_clock [all_clocks]

read_vcd -scope hiz_cluster_tb/dut $::env(VCD)

# share of the leaf pins that the simulation annotated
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
  return [lmap value $figures {expr {$value * 1e3}}]
}
proc subtract {left right} {
  return [lmap a $left b $right {expr {$a - $b}}]
}
proc macro_power {pattern} {
  global macro_cells scene
  set sum {0 0 0 0}
  foreach cell $macro_cells {
    foreach macro [get_cells -quiet -filter "ref_name == $cell" $pattern] {
      set sum [lmap a $sum b [milliwatts [sta::instance_power $macro $scene]] {expr {$a + $b}}]
    }
  }
  return $sum
}

# levels: each slice, and the top's own cells; macros are left out of all of them
set design [lrange [milliwatts [sta::design_power $scene]] 0 3]
set top $design
set levels {}
foreach slice $slices {
  set name [get_full_name $slice]
  set whole [milliwatts [sta::instance_power $slice $scene]]
  set cells [subtract $whole [macro_power $name/*]]
  lappend levels $name $cells
  set top [subtract $top $whole]
}
set top [subtract $top [macro_power *]]
set levels [linsert $levels 0 hiz_cluster $top]

set report [open $::env(REPORT) w]
puts $report "libraries [llength $libraries] [join [lmap path $libraries {file tail $path}] { }]"
puts $report "parasitics hiz_cluster $build/hiz_cluster/final.spef"
foreach slice $slices {
  puts $report "parasitics [get_full_name $slice] $build/hiz_slice/final.spef"
}
puts $report "activity_pins $annotated $pins"
set stdcell 0
foreach {name figures} $levels {
  puts $report "level $name [join [lmap value $figures {format %.4f $value}] { }]"
  set stdcell [expr {$stdcell + [lindex $figures 3]}]
}
puts $report "stdcell_mw [format %.4f $stdcell]"
close $report
puts "standard cells [format %.3f $stdcell] mW, activity on $annotated of $pins pins"
