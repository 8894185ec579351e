set ADDITIONAL_LEFS [list $platform_dir/lef/fakeram_256x128.lef $::env(SLICE_LEF)]
set ADDITIONAL_SLOW_LIBS [list $platform_dir/lib/NLDM/fakeram_256x128.lib $::env(SLICE_LIB)]
set ADDITIONAL_FAST_LIBS [list $platform_dir/lib/NLDM/fakeram_256x128.lib $::env(SLICE_FAST_LIB)]
set ADDITIONAL_TYPICAL_LIBS [list $platform_dir/lib/NLDM/fakeram_256x128.lib $::env(SLICE_TYPICAL_LIB)]

# floorplan
set CORE_MARGIN 2.16
set SLICE_PATTERN u_slice*
set SLICE_MASTER hiz_slice
set SLICE_CHANNEL 2.16

# slices step by a common multiple of the site and the M5 pitch, so their pins meet the top's tracks
set SLICE_GRID 0.432

set MACRO_MASTERS {fakeram_256x128}
set RAM_SOUTH_CLEARANCE 4.32
set RAM_CENTRE_CHANNEL 21.6

# the band above the memories holds the port registers of u_slice1 and u_slice2;
# at 8.64 um it overflowed
set RAM_NORTH_CLEARANCE 17.28

# a channel keeps its rows only if more than 14 um is left between the pin halos
set RAM_CHANNEL 18.36

set MACRO_PIN_HALO 1.08
set MACRO_PIN_PHASE {MY 0.020 R0 0.012}
set MACRO_ROWS_HALO_Y 1.08
set HOLD_BUFFERS_PER_INPUT 5
set HOLD_BUFFER_CELL BUFx2_ASAP7_75t_R
set HOLD_STRIP_FILL 0.5
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25
set ROW_MIN_WIDTH 14
set CLOCK_ENTRY_PORT clk
set SLICE_CLOCK_PIN clk
set ROOT_GATE_PATTERN u_root_gate*
set ROOT_GATE_CLEARANCE 3.0
set IO_PLACER_H M4
set IO_PLACER_V M5
set PIN_SIDES {
  left quad_in_* left s_axi_* left rst_n left scan_* left test_mode
  right result_* right amb_* right cpl_*
  bottom l2_*
}

# grid
set PDN_PIN_LAYER M9
set M5_STRAP_PITCH 5.4
set M6_STRAP_PITCH 5.4
set MACRO_M5_PITCH 2.7
set MACRO_M5_OFFSET 0.3
set M7_STRAP_PITCH 10.8
set MESH_PITCH 6.25
set V6_CUT_PITCH 0.078
set V8_CUT_PITCH 0.114

# routing
set MIN_ROUTING_LAYER M2
set MIN_CLK_ROUTING_LAYER M4
set MAX_ROUTING_LAYER M7

# placement
set PLACE_DENSITY 0.6
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7*}

# the timing-driven placement's own buffering happens on rough places, before the
# cells are spread; repair waits for the final placement
set PLACE_KEEP_RESIZE_BELOW_OVERFLOW 0

# scan
set SCAN_ENABLE_PORT scan_en
set CASE_PORTS {scan_en test_mode}
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_PORT_BASE 32
set SCAN_CLOCK_PORTS {clk s_axi_aclk}
set SCAN_COLUMN_WIDTH 5.0
set LOCKUP_LATCH_CELL DLLx1_ASAP7_75t_R

# clock tree
# the tree's buffers are the fastest flavour, since the time that the tree takes
# counts twice, at its early and late derates, against every input's hold
set CLOCK_BUFFERS {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set MACRO_CLOCK_BUFFER BUFx16f_ASAP7_75t_R
set MACRO_CLOCK_LEVELS 3
set MACRO_CLOCK_PINS {clk}
set BALANCED_CLOCKS {clk axi_clk}
# delay stages of the trunk's own cell: lightly loaded, a BUFx24 keeps 0.68 of its SS delay
# at FF and a BUFx4 0.65, where the trunk with its wires keeps 0.71
set CLOCK_DELAY_BUFFER BUFx24_ASAP7_75t_SL
set CLOCK_TRIM_BUFFERS {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set CLOCK_BALANCE_CORNERS {slow fast}
set CLOCK_BALANCE_TOLERANCE 5
set CLOCK_DELAY_LIMIT 30

# trunk to the slices' clock pins
set ROOT_GATE_INPUT CLK
set ROOT_GATE_OUTPUT GCLK
set ROOT_GATE_CELL ICGx8DC_ASAP7_75t_SL
set TRUNK_ROOT_CELL BUFx24_ASAP7_75t_SL
set TRUNK_ARM_CELL BUFx16f_ASAP7_75t_SL
set TRUNK_LAYERS {M6 M7}

# timing repair; routed wires add to the slews of global routes, and setup at 10 ps left the
# input path quad_in_valid to u_crossbar.quad_in_ready at 46 ps after routing, which the
# ECO's repair did not mend
set SLEW_MARGIN 10
set CAP_MARGIN 10
set SETUP_MARGIN 25
set HOLD_MARGIN 5
set HOLD_REPAIR_STAGE eco
# slew buffers that a larger driver replaces after the tree's setup repair go, on a
# placement estimate of at most 0.78 x 288 ps
set SLEW_BUFFER_SIZING_PS 225
# register clock pins at SS on the ECO's extracted wires: the sign-off allows 60 ps at
# TT, and a wire-led edge changes little from SS to TT (68.1 to 60.8 ps on
# u_gate_ctrl.hold[2][0] at 360558a), so 63 at SS
set CLOCK_PIN_SLEW_PS 63

# each input port needs about 50 ps of hold buffering at SS, so hold buffers may
# come to 40% of the cells
set HOLD_BUFFER_PERCENT 40

# last repairs on the routed database
# the layout reads the top's setup within a few ps of the sign-off, and the release
# keeps 61 ps at SS
set ECO_SETUP_MARGIN 20
set ECO_SLEW_MARGIN 3
# hold margins by corner (ps) on the sign-off's hold uncertainty: 10 at SS, where the
# release asks 8 ps of slack, and 6 at FF, where the layout reads some inputs up to
# 3.2 ps better than the sign-off; 3 ps left quad_in_data[53] at -0.7 ps
set HOLD_UNCERTAINTY 8
set SETUP_UNCERTAINTY 27
set ECO_HOLD_MARGINS {slow 10 fast 6}
set ECO_ROUNDS 2
# floors of the ECO's coupled round (ps): ends under them in the crosstalk reading are
# repaired; setup costs no cells, hold costs buffers (630 at a floor of -10, 70 at -20)
set XTALK_SETUP_FLOOR -50
set XTALK_HOLD_FLOOR -20

# routing
set ROUTING_ADJUSTMENT 0.25

# fill
set FILL_CELLS {DECAP* FILLER*}

# leakage: SLVT cells with this much setup slack at SS become LVT after routing,
# each kept if its paths keep the second figure (ps)
set LEAKAGE_SWAP_SLACK 80
set LEAKAGE_KEEP_SLACK 65
