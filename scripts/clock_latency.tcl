# clock latency of the routed top at one corner, the slices by their timing views
set platform_dir $::env(PLATFORM_DIR)
set build $::env(BUILD)
set corner $::env(CORNER)
set kit [dict get {slow SS typical TT fast FF} $corner]

foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $kit]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $build/hiz_slice/views/hiz_slice_$corner.lib

read_verilog $build/hiz_cluster/final.v
link_design hiz_cluster
read_spef $build/hiz_cluster/final.spef
set ::clock_tree_built 1
read_sdc constraints/hiz_cluster.func.sdc
set_propagated_clock [all_clocks]

# early and late arrival of the rising edge at a pin, in ps
proc arrival {pin clock} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}

# count, mean and range of the latency midway between early and late, then the
# earliest early and the latest late arrival
proc summary {pins clock} {
  if {[llength $pins] == 0} {
    error "no $clock pins to measure"
  }
  set mids {}
  set earlies {}
  set lates {}
  foreach pin $pins {
    lassign [arrival $pin $clock] early late
    lappend mids [expr {($early + $late) / 2.0}]
    lappend earlies $early
    lappend lates $late
  }
  set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  return [list [llength $pins] $mean [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids] \
    [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates]]
}

# the top's own flip-flops, without the slices, the memories and the clock gates
proc registers {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in {hiz_slice fakeram_256x128} || [string match ICG* $master]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# the slice's register latency behind its clock pin, as the abstract stage wrote it
proc slice_latency {corner} {
  set name $::env(BUILD)/hiz_slice/views/hiz_slice_$corner.clock
  set file [open $name]
  set text [read $file]
  close $file
  foreach key {min mean max} {
    if {![regexp "register_latency_${key}_ps (\[0-9.\]+)" $text -> value]} {
      error "no register_latency_${key}_ps in $name"
    }
    dict set found $key $value
  }
  return $found
}

set slices [lsort [lmap slice [get_cells -filter "ref_name == hiz_slice" *] {get_full_name $slice}]]
if {[llength $slices] != 4} {
  error "expected four slice instances, found [llength $slices]"
}

set line "%-24s %5d  mean %6.1f  range %6.1f to %6.1f  early %6.1f  late %6.1f ps"
set lines [list "corner $corner"]
lappend lines [format $line "clk, top registers" {*}[summary [registers clk] clk]]
lappend lines [format $line "axi_clk, top registers" {*}[summary [registers axi_clk] axi_clk]]
set pins {}
foreach slice $slices {
  lappend pins [get_pins $slice/clk]
  lappend lines [format $line "clk, $slice/clk" {*}[summary [lindex $pins end] clk]]
}
lassign [summary $pins clk] count mean low high
set behind [slice_latency $corner]
set line "%-24s %5s  mean %6.1f  range %6.1f to %6.1f ps"
lappend lines [format $line "slice, behind its pin" "" \
  [dict get $behind mean] [dict get $behind min] [dict get $behind max]]
lappend lines [format $line "clk, slice registers" "" [expr {$mean + [dict get $behind mean]}] \
  [expr {$low + [dict get $behind min]}] [expr {$high + [dict get $behind max]}]]

# written only once every figure is in
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
