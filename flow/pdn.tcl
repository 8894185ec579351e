source $::env(FLOW_DIR)/common.tcl

read_db $build_dir/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, and the M5 and M6 straps of both levels
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $M5_STRAP_PITCH -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $M6_STRAP_PITCH -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 straps and the M8 and M9 mesh of the top
# the kit's deck wants wider cut spacing than pdngen's default arrays above M6
if {$design eq "hiz_cluster"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $M7_STRAP_PITCH -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $MESH_PITCH -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $MESH_PITCH -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $V6_CUT_PITCH
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $V8_CUT_PITCH
}

# memories: M5 straps at a fine pitch cross their M4 supply bars, which run the
# macro's width, so that the macro's current leaves over many vias
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $MACRO_MASTERS \
  -halo [list $MACRO_PIN_HALO $MACRO_ROWS_HALO_Y $MACRO_PIN_HALO $MACRO_ROWS_HALO_Y]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $MACRO_M5_PITCH -offset $MACRO_M5_OFFSET
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# slices: their M6 supply pins meet the top's M7 straps
if {$design eq "hiz_cluster"} {
  define_pdn_grid -name slices -voltage_domains CORE -macro -cells $SLICE_MASTER \
    -halo [list $SLICE_CHANNEL $MACRO_ROWS_HALO_Y $SLICE_CHANNEL $MACRO_ROWS_HALO_Y]
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $V6_CUT_PITCH
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/2_pdn.odb
