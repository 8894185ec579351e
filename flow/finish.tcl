source $::env(FLOW_DIR)/common.tcl

read_corners
read_db $build_dir/7_eco.odb
setup_built_timing $::env(SDC_FILE)

# leakage: SLVT cells with setup slack to spare become LVT, which has the same layout
# but for its implant, so the routes stand; one at a time on the ECO's extracted wires,
# each kept only if every path through it keeps the margin. Where the ECO stage has a
# coupled round, slack is read with what switching neighbours do (the hook
# coupling_reading), which is never more than the plain reading's: read plain, the swaps
# took the top's paths into the slices' fills from -86 ps to -234 ps in that reading
if {[info exists LEAKAGE_SWAP_SLACK]} {
  read_spef $build_dir/eco.spef
  setup_built_timing $::env(SDC_FILE)
  if {[info exists XTALK_SETUP_FLOOR]} {
    coupling_reading 1
  }
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch]
        || [regexp {^(clkbuf|clkdelay|clkload|u_root_gate)} [$inst getName]]
        || [string match ICG* $master] || [string match DFF* $master] || [string match SDF* $master]} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set slack [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $cell -filter "direction == output"] {
      get_property $pin slack_max}]]
    if {$slack >= $LEAKAGE_SWAP_SLACK} {
      lappend candidates [list $slack [$inst getName] [regsub {_SL$} $master _L]]
    }
  }
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack name slower
    set cell [get_cells $name]
    set kept [get_property $cell ref_name]
    replace_cell $cell $slower
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    set after [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
    if {$after < $LEAKAGE_KEEP_SLACK} {
      replace_cell $cell $kept
    } else {
      incr swapped
    }
  }
  puts "leakage: [llength $candidates] SLVT cells with slack, $swapped made LVT"
  if {[info exists XTALK_SETUP_FLOOR]} {
    plain_reading
  }
}

# fill every row
filler_placement $FILL_CELLS
global_connect
check_placement

# final checks
set antennas [check_antennas -report_file $build_dir/final_antenna.rpt]
set violations [check_routing $build_dir/final_drc.rpt]

# the database and DEF go out before extraction, which drops the router's patches
write_db $build_dir/8_final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [get_lib_cells $PHYSICAL_CELLS] $build_dir/final.v
write_sdc $build_dir/final.sdc

set_via_resistances
extract_parasitics -ext_model_file $RCX_RULES
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
setup_built_timing $::env(SDC_FILE)
report_stage final

set summary [open $build_dir/final.rpt a]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary

if {$violations > 0 || $antennas > 0} {
  error "$violations router violations and $antennas antenna violations in the final layout"
}
