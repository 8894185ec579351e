# worst setup and hold slack of one level, mode and corner, read with the
# project's constraints as the sign-off reads them (READING flow) or with a
# hand-off SDC alone (READING handoff)
# usage: sta -no_init -exit scripts/sdc_slack.tcl, with PLATFORM_DIR, LEVEL, CORNER
# (ss, tt or ff), NETLIST, SPEF, SDC, READING, and SLICE_LIB for the top
set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set reading $::env(READING)
set corner $::env(CORNER)
set kit [string toupper $corner]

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

read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# constraints
# A hand-off SDC gets nothing added, and any warning while it is read fails
# the reading, because a pattern that matches nothing is only a warning.
if {$reading eq "flow"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} elseif {$reading eq "handoff"} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(SDC)} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "hand-off SDC not read: $message"
  }
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      error "hand-off SDC read with: $line"
    }
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      error "hand-off SDC leaves clock [get_name $clock] ideal"
    }
  }
} else {
  error "READING is $reading, not flow or handoff"
}
if {[llength [all_clocks]] == 0} {
  error "no clocks"
}

# worst slack and its end
foreach kind {setup hold} delay {max min} {
  set slack [worst_slack -$delay]
  set end ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {$end eq "" || [get_property $path slack] < $least} {
      set least [get_property $path slack]
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  if {$end eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
    error "no $kind path"
  }
  puts [format "slack %s %s %.4f %s" $corner $kind $slack $end]
}

# worst slack through each port
foreach port [concat [all_inputs] [all_outputs]] {
  puts [format "port %s %s %s %s" $corner [get_full_name $port] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
