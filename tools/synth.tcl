lassign $argv top out sdc
set rtl [lrange $argv 3 end]
if {$top eq "" || $out eq "" || $sdc eq "" || ![llength $rtl]} {
  puts stderr "usage: gatesyn tools/synth.tcl TOP OUT SDC RTL.."
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set platform [setting SYNTH_PLATFORM /opt/orfs/flow/platforms/asap7]
set lib_dir $platform/lib/NLDM
set_thread_count [setting SYNTH_THREADS 4]
file mkdir $out $out/stages

# slow corner libraries, one set per threshold flavour
set flavours [setting SYNTH_VT "RVT LVT SLVT"]
foreach vt $flavours {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}

# macros and hardened blocks last, since the first library sets the units
read_liberty [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x128.lib]
set block_libs {}
foreach lib [setting SYNTH_BLOCK_LIBS ""] {
  if {[file exists $lib]} {
    read_liberty $lib
    lappend block_libs $lib
  } else {
    puts "Note: no timing view $lib yet, the block is timed by guesses"
  }
}

read_lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]

# cells the back end can't use
# DFFHQx4 and DFFLQx4 have no scan twin, no scan flop has an asynchronous
# reset, and scan flops come in by swap after the floorplan
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDFH* SDFL*]

# registers as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[setting SYNTH_CLOCK_GATING 0]} {
  set gating [list -cells ICGx1_ASAP7_75t_R -min_bits [setting SYNTH_CLOCK_GATE_MIN_BITS 8]]
  if {[setting SYNTH_CLOCK_GATE_MAX_BITS ""] ne ""} {
    lappend gating -max_bits [setting SYNTH_CLOCK_GATE_MAX_BITS ""]
  }
  set_clock_gating {*}$gating
}

set blackboxes [setting SYNTH_BLACKBOX ""]
set read_options [list -top $top]
foreach box $blackboxes { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}$rtl

read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay, also those that are always open
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -effort medium -stages $out/stages

write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 -group_path_count 20 -digits 1 > $out/synth_paths.txt
report_checks -slack_max 0 -path_count 100000 -group_path_count 100000 -format end -digits 1 > $out/synth_ends.txt
report_self_check > $out/synth_self_check.txt
