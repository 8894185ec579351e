# scan shift simulation of both levels on their stitched netlists, in the simulator of tools/sim.mk
PYTHON ?= python3
SCAN_SHIFT_DIR := $(BUILD)/scan_shift
SCAN_SLICE_NETLIST ?= $(BUILD)/hiz_slice/final.v
SCAN_CLUSTER_NETLIST ?= $(BUILD)/hiz_cluster/final.v
SCAN_CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_MACRO_MODELS := models/hiz_macro_stats_pkg.sv models/fakeregfile_128x64.sv models/fakeram_256x128.sv

# both clocks run from one source in shift, resets are held inactive, every other input is low
SCAN_SHIFT_PORTS := --clock clk --clock s_axi_aclk --high rst_n --high s_axi_aresetn --high scan_en --high test_mode

# the chain plan: a slice's chains differ by at most one flop, the top's own are no longer than a slice's
SCAN_SHIFT_PLAN := --spread hiz_slice=1 --block-limit

# $(call scan_shift,NAME,TOP,NETLISTS,BLOCKS)
define scan_shift
	@rm -rf $(SCAN_SHIFT_DIR)/$(1)
	@mkdir -p $(SCAN_SHIFT_DIR)/$(1)
	@start=$$(date +%s); \
	$(PYTHON) scripts/scan_trace.py $(firstword $(3)) --top $(2) $(4) $(SCAN_SHIFT_PORTS) $(SCAN_SHIFT_PLAN) \
	  --models $(SCAN_CELL_MODELS) --out $(SCAN_SHIFT_DIR)/$(1) || { echo 'SCAN SHIFT FAIL: $(2), trace'; exit 1; }; \
	$(SIM_SCAN_SHIFT) $(addprefix $(SIM_LIBRARY) ,$(SCAN_CELL_MODELS) $(SCAN_SHIFT_DIR)/$(1)/cell_variants.v) \
	  $(SIM_INCLUDE)$(SCAN_SHIFT_DIR)/$(1) $(SCAN_MACRO_MODELS) $(3) tests/hiz_scan_shift_tb.sv \
	  > $(SCAN_SHIFT_DIR)/$(1)/sim.log 2>&1; \
	status=$$?; \
	grep -h '^chain \|SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/$(1)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/$(1)/sim.log; then \
	  grep -q 'SCAN SHIFT FAIL' $(SCAN_SHIFT_DIR)/$(1)/sim.log || tail -n 20 $(SCAN_SHIFT_DIR)/$(1)/sim.log; \
	  echo "SCAN SHIFT FAIL: $(2), exit status $$status"; exit 1; \
	fi; \
	echo "$(2): $$(( $$(date +%s) - start )) s"
endef

.PHONY: scan-shift scan-shift-slice scan-shift-cluster

scan-shift:
	@failed=; \
	for level in slice cluster; do \
	  $(MAKE) --no-print-directory scan-shift-$$level || failed="$$failed $$level"; \
	done; \
	test -z "$$failed" || { echo "scan shift failed:$$failed"; exit 1; }

# the netlists are no prerequisites, so that a check never starts a layout
scan-shift-slice:
	$(call scan_shift,slice,hiz_slice,$(SCAN_SLICE_NETLIST),)

scan-shift-cluster:
	$(call scan_shift,cluster,hiz_cluster,$(SCAN_CLUSTER_NETLIST) $(SCAN_SLICE_NETLIST),--block hiz_slice=$(SCAN_SLICE_NETLIST))
