# full-load power of the levels again after cell swaps that the layout could make, at the typical corner
# usage: sta -exit scripts/power_whatif.tcl, with PLATFORM_DIR, BUILD, VCD and REPORT set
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

set scene [sta::cmd_scene]
proc level_power {} {
  global scene slices
  set levels {}
  set top [lrange [sta::design_power $scene] 0 3]
  foreach slice $slices {
    set whole [sta::instance_power $slice $scene]
    lappend levels [get_full_name $slice] $whole
    set top [lmap a $top b $whole {expr {$a - $b}}]
  }
  return [linsert $levels 0 hiz_cluster $top]
}
proc report_levels {report label} {
  foreach {level figures} [level_power] {
    puts $report "$label $level [join [lmap value $figures {format %.6e [expr {$value * 1e3}]}] { }]"
  }
  flush $report
}
proc swap {report label instances from to} {
  set count 0
  foreach instance $instances {
    set master [get_property $instance ref_name]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      continue
    }
    set target [regsub $from $master $to]
    set cell [get_lib_cells -quiet */$target]
    if {[llength $cell] != 1} {
      error "no single library cell $target for [get_full_name $instance]"
    }
    replace_cell $instance $cell
    incr count
  }
  puts $report "swapped $label $count"
  flush $report
}

set report [open $::env(REPORT) w]
report_levels $report before

# wire and pin load of the nets at the pins of one slice, the top's wires included
proc net_load {report label pins} {
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    sta::redirect_string_begin
    report_net -digits 5 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Pin capacitance: \S*?([0-9.]+)\n} $text -> pin_load]
        || ![regexp {Wire capacitance: \S*?([0-9.]+)\n} $text -> wire_load]} {
      error "no load in:\n$text"
    }
    puts $report "$label [get_full_name $net] $pin_load $wire_load"
  }
}
net_load $report output_net [get_pins -of_objects [get_cells u_slice0/output*] -filter "direction == output"]
net_load $report input_net [get_pins -filter "direction == input" u_slice3/*]
flush $report

# the slice output drivers of u_slice0 one size down
swap $report outputs [get_cells -filter "ref_name == BUFx12f_ASAP7_75t_SL" u_slice0/output*] {BUFx12f} {BUFx6f}
report_levels $report outputs

# every SLVT cell of u_slice1 as LVT, and of the top as LVT
set slvt [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" u_slice1/*]
swap $report slice_slvt $slvt {_SL$} {_L}
set top_slvt [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]
swap $report top_slvt $top_slvt {_SL$} {_L}
report_levels $report slvt
close $report
