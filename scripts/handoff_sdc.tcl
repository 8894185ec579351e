# one level, mode and corner of the routed layout with the project's constraints,
# read as the sign-off reads them: the constraints as the timer resolved them, the
# ports, and the clock arrival at every rising-edge register, for handoff_sdc.py
# usage: sta -no_init -exit scripts/handoff_sdc.tcl, with PLATFORM_DIR, LEVEL, CORNER
# (ss, tt or ff), NETLIST, SPEF, CONSTRAINTS, OUT, and SLICE_LIB for the top
set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set kit [string toupper $::env(CORNER)]

# libraries
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $kit]
  }
}
if {$level eq "hiz_slice"} {
  read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
} else {
  read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
  read_liberty $::env(SLICE_LIB)
}

# routed layout and constraints
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 6 $::env(OUT).sdc

# ports, then the early and late clock arrival in ps; a register that the
# rising edge does not reach in this mode is left out
set out [open $::env(OUT).arrivals.new w]
foreach port [all_inputs] {
  puts $out "port [get_full_name $port] input"
}
foreach port [all_outputs] {
  puts $out "port [get_full_name $port] output"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[catch {expr {abs($early) + abs($late) < 1e6}} finite] || !$finite} {
      continue
    }
    puts $out "arrival $name [get_full_name $pin] $early $late"
  }
}
close $out
file rename -force $::env(OUT).arrivals.new $::env(OUT).arrivals
