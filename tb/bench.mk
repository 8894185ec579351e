# testbench runs in Verilator, and the four-state check in the simulator (tools/sim.mk); the
# project's own runs add the white-box checks of BENCH_CHECKS, which the sign-off's bench and the
# runs on netlists leave out
BENCH_DIR := build/tb
BENCH_RUNS := workload idle quarter mixed reset_start same_tile ambiguous bundle decision core_reset flush axi_reset \
  l2_fill stray_cpl credit_edge
BENCH_RTL = rtl/hiz_pkg.sv $(filter-out rtl/hiz_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := models/hiz_macro_stats_pkg.sv models/fakeregfile_128x64.sv models/fakeram_256x128.sv \
  tb/cells/icg_model.sv
BENCH_TB := tb/hiz_ref_pkg.sv tb/hiz_scoreboard_pkg.sv tb/hiz_traffic_pkg.sv tb/hiz_axi_master.sv \
  tb/hiz_l2_model.sv tb/hiz_quad_driver.sv tb/hiz_rmw_model.sv tb/hiz_shader_monitor.sv tb/hiz_cluster_tb.sv
BENCH_CHECKS := tb/hiz_gate_check.sv tb/hiz_retire_check.sv
BENCH_PERIOD_NS ?= 1.111
XCHECK_TB := tests/hiz_xcheck_tb.sv

.PHONY: bench bench-build xcheck

bench-build: $(BENCH_DIR)/obj/hiz_cluster_tb

$(BENCH_DIR)/obj/hiz_cluster_tb: $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) $(BENCH_CHECKS) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module hiz_cluster_tb \
	  -Mdir $(BENCH_DIR)/obj -o hiz_cluster_tb $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) $(BENCH_CHECKS) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_DIR)/build.log; exit 1; }

# a run passes when its last line, before the simulator's own report, is BENCH PASS
bench: $(BENCH_DIR)/obj/hiz_cluster_tb
	@failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  begin=$$(date +%s.%N); \
	  $< +test=$$run +period_ns=$(BENCH_PERIOD_NS) +verilator+quiet > $(BENCH_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  printf '%-12s %6.2f s  %s\n' $$run $$(echo "$$(date +%s.%N) - $$begin" | bc) "$$last"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	done; \
	printf 'all runs %.2f s, %d failed\n' $$(echo "$$(date +%s.%N) - $$start" | bc) $$failed; \
	test $$failed -eq 0

xcheck:
	@mkdir -p $(BENCH_DIR)
	$(SIM_4STATE) $(BENCH_MODELS) $(BENCH_RTL) $(XCHECK_TB) > $(BENCH_DIR)/xcheck.log 2>&1 \
	  || { tail -n 20 $(BENCH_DIR)/xcheck.log; exit 1; }
	@grep -q '^XCHECK PASS' $(BENCH_DIR)/xcheck.log || { tail -n 20 $(BENCH_DIR)/xcheck.log; exit 1; }
	@grep '^XCHECK' $(BENCH_DIR)/xcheck.log
