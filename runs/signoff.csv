name,figure,value
hiz_cluster,bench_amb_quads_per_clock,1
hiz_cluster,bench_bundle_hit_latency_clocks,11
hiz_cluster,bench_cycles,9738
hiz_cluster,bench_full_pending_quads_per_clock,1
hiz_cluster,bench_hit_latency_clocks,8
hiz_cluster,bench_pending_entries,16
hiz_cluster,bench_power_from_ns,882.134
hiz_cluster,bench_power_to_ns,3104.13
hiz_cluster,bench_quads_per_clock,4
hiz_cluster,bench_quarter_hit_latency_clocks,8
hiz_cluster,bench_quarter_quads_per_clock,1
hiz_cluster,bench_quarter_slice_quads_per_clock,1
hiz_cluster,bench_ram_accesses_per_clock,0
hiz_cluster,bench_regfile_accesses_per_clock,24
hiz_cluster,bench_slice_quads_per_clock,1
hiz_cluster,cell_area_um2,4144.19
hiz_cluster,core_area_um2,30910.1
hiz_cluster,die_area_um2,75415.8
hiz_cluster,excepted_endpoints,0
hiz_cluster,exceptions,4
hiz_cluster,hold_slack_ns,0.003838
hiz_cluster,period_ns,1.111
hiz_cluster,power_mw,176.147
hiz_cluster,setup_slack_ns,0.087437
hiz_cluster,synth_cells,18961
hiz_cluster,timed_endpoints,33208
hiz_cluster,wire_length_um,551724
hiz_slice,bench_amb_quads_per_clock,1
hiz_slice,bench_bundle_hit_latency_clocks,11
hiz_slice,bench_cycles,9738
hiz_slice,bench_full_pending_quads_per_clock,1
hiz_slice,bench_hit_latency_clocks,8
hiz_slice,bench_pending_entries,16
hiz_slice,bench_power_from_ns,882.134
hiz_slice,bench_power_to_ns,3104.13
hiz_slice,bench_quads_per_clock,4
hiz_slice,bench_quarter_hit_latency_clocks,8
hiz_slice,bench_quarter_quads_per_clock,1
hiz_slice,bench_quarter_slice_quads_per_clock,1
hiz_slice,bench_ram_accesses_per_clock,0
hiz_slice,bench_regfile_accesses_per_clock,24
hiz_slice,bench_slice_quads_per_clock,1
hiz_slice,cell_area_um2,4075.93
hiz_slice,core_area_um2,9769.07
hiz_slice,die_area_um2,10226.4
hiz_slice,excepted_endpoints,0
hiz_slice,exceptions,4
hiz_slice,hold_slack_ns,0.005073
hiz_slice,period_ns,1.111
hiz_slice,power_mw,37.1846
hiz_slice,setup_slack_ns,0.055128
hiz_slice,synth_cells,22054
hiz_slice,timed_endpoints,24190
hiz_slice,wire_length_um,197579
