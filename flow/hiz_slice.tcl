set ADDITIONAL_LEFS [list $platform_dir/lef/fakeregfile_128x64.lef]
set ADDITIONAL_SLOW_LIBS [list $platform_dir/lib/NLDM/fakeregfile_128x64.lib]
set ADDITIONAL_TYPICAL_LIBS $ADDITIONAL_SLOW_LIBS
set ADDITIONAL_FAST_LIBS $ADDITIONAL_SLOW_LIBS

# floorplan
set CORE_UTILIZATION 56
set CORE_WIDTH 70.0

# outline fixed at RTL freeze: the routed cells, taps and macros of run
# layout-slice-3 (5,466 um2) fill 56% of a 69.984 x 139.59 um core
set CORE_HEIGHT 139.59
set CORE_MARGIN 1.08
set MACRO_MASTERS {fakeregfile_128x64}
set TAG_MACRO_PATTERN *tag*
set MACRO_PIN_HALO 1.08
set MACRO_PIN_PHASE {MY 0.020 R0 0.012}
set MACRO_ROWS_HALO_Y 0.54
set HOLD_BUFFERS_PER_INPUT 5
set HOLD_BUFFER_CELL BUFx2_ASAP7_75t_R
set HOLD_STRIP_FILL 0.5
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25
set ROW_MIN_WIDTH 14
set IO_PLACER_H M4
set IO_PLACER_V M5
set PIN_SIDES {bottom *}
set CLOCK_ENTRY_PORT clk
set CLOCK_ENTRY_EDGE bottom

# grid
set PDN_PIN_LAYER M6
set M5_STRAP_PITCH 5.4
set M6_STRAP_PITCH 5.4
set MACRO_M5_PITCH 1.35
set MACRO_M5_OFFSET 0.3

# routing
set MIN_ROUTING_LAYER M2
set MIN_CLK_ROUTING_LAYER M4
set MAX_ROUTING_LAYER M6

# placement
set PLACE_DENSITY 0.64
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7*}

# the timing-driven placement's own buffering happens on rough places, before the
# cells are spread; repair waits for the final placement
set PLACE_KEEP_RESIZE_BELOW_OVERFLOW 0

# outputs drive the top's long wires, which the slice's constraints do not see: each
# takes the smallest buffer whose edge at SS stays within 60 ps on the load that the
# top's routed wire puts on its pin (hiz_slice.port_loads, the largest of the four slices)
set OUTPUT_PORT_BUFFERS {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set OUTPUT_PORT_SLEW 60
set OUTPUT_PORT_LOADS $flow_dir/hiz_slice.port_loads

# scan
set SCAN_ENABLE_PORT scan_en
set CASE_PORTS {scan_en test_mode}
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_PORT_BASE 0
set SCAN_CLOCK_PORTS {clk}
set SCAN_COLUMN_WIDTH 5.0
set LOCKUP_LATCH_CELL DLLx1_ASAP7_75t_R

# clock tree
# the tree's buffers are the fastest flavour, since the time that the tree takes
# counts twice, at its early and late derates, against every input's hold; an LVT tree
# took the slice's registers 73 ps later at SS, and the top 767 more hold buffers
set CLOCK_BUFFERS {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set MACRO_CLOCK_BUFFER BUFx16f_ASAP7_75t_R
set MACRO_CLOCK_LEVELS 3
set MACRO_CLOCK_PINS {rclk wclk}
set BALANCED_CLOCKS {clk}

# the views' latest clock path against the routed registers, in ps
set VIEW_LATENCY_TOLERANCE 2.0

# timing repair, at SS for setup and FF for hold; routed wires add to the slews of global routes
set SLEW_MARGIN 10
set CAP_MARGIN 10
set SETUP_MARGIN 10
set HOLD_MARGIN 10
set HOLD_REPAIR_STAGE eco
set HOLD_BUFFER_PERCENT 20

# last repairs on the routed database
set ECO_SETUP_MARGIN 5
set ECO_SLEW_MARGIN 3
# hold margins by corner (ps) on the sign-off's hold uncertainty: 10 at SS, where the
# release asks 8 ps of slack, and 6 at FF, since flat timing reads hold inside the slice
# up to 4.4 ps worse than the slice alone
set HOLD_UNCERTAINTY 8
set ECO_HOLD_MARGINS {slow 10 fast 6}
set ECO_ROUNDS 2

# routing
set ROUTING_ADJUSTMENT 0.25

# fill
set FILL_CELLS {DECAP* FILLER*}

# leakage: SLVT cells with this much setup slack at SS become LVT after routing,
# each kept if its paths keep the second figure (ps)
set LEAKAGE_SWAP_SLACK 60
set LEAKAGE_KEEP_SLACK 48
