SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD := build
SIGNOFF := signoff
SIGNOFF_CORES ?= 4
VERILATOR ?= verilator

include tools/tools.mk
-include tools/sim.mk
-include tb/bench.mk
include tests/scan_shift.mk
-include model/model.mk
-include flow/flow.mk

# sources, packages first
RTL_PACKAGES := rtl/hiz_pkg.sv $(filter-out rtl/hiz_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_FILES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
SLICE_RTL := $(filter-out rtl/hiz_top_% rtl/hiz_cluster.sv rtl/hiz_ram.sv,$(RTL_FILES))

# names the layout flow may set first
SLICE_LIB ?= $(BUILD)/hiz_slice/views/hiz_slice_slow.lib
SLICE_PLACE_TARGET ?= place-slice
SLICE_PLACED_DEF ?= $(BUILD)/hiz_slice/placed.def
SLICE_PLACED_NETLIST ?= $(BUILD)/hiz_slice/placed.v
FLOORPLAN_CHECK_TARGET ?= check-floorplan
SLICE_LAYOUT_TARGET ?= layout-slice
CLUSTER_LAYOUT_TARGET ?= layout-cluster

# checks that CI runs on each level; mutants join once the bench passes
CI_CHECKS ?= lock,design,bench,coverage,mutants

# A checksum file is rewritten only when the checksums of its inputs change,
# so a stage is redone on a change of content and never on a date alone.
define checksums
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE help lint synth-slice synth-cluster equiv-slice equiv-slice-synth \
  equiv-cluster early early-slice early-cluster ci ci-function-slice ci-function-cluster ci-early signoff tool-versions tool-check

help:
	@echo 'synth-slice          synthesis of hiz_slice at the slow corner, build/hiz_slice/synth.v'
	@echo 'synth-cluster        synthesis of hiz_cluster with the slice as a black box, build/hiz_cluster/synth.v'
	@echo 'lint                 RTL lint of both levels'
	@echo 'equiv-slice        the slice netlist after global placement against the RTL'
	@echo 'equiv-slice-synth  the synthesized slice against the RTL'
	@echo 'equiv-cluster      the synthesized top against the RTL'
	@echo 'early                sign-off early checks of constraints on both levels'
	@echo 'scan-shift           scan shift simulation of every chain on the stitched netlists of both levels'
	@echo 'ci                   what CI runs on every landing'
	@echo 'signoff              every level from a clean build to GDS, then the whole sign-off and own checks'
	@echo 'own-checks           scan shift, flat timing, power ratios and the four-state check'
	@echo 'power-ratios         idle and quarter-load power against full load on the routed netlists'
	@echo 'power-breakdown      full-load power of the top and each slice by unit, group and Vt, from the power-ratios dump'
	@echo 'flat-timing          flat timing of both levels at SS and FF'
	@echo 'handoff              views of both levels into build/handoff from the routed databases build/hiz_slice/8_final.odb'
	@echo '                     and build/hiz_cluster/8_final.odb: GDS, LEF, netlist, standalone SDC of each mode, one SPEF a level'
	@echo '                     (the platform has one set of extraction rules, used at every corner), and the slice'
	@echo '                     timing views at SS, TT and FF; then model-check and sdc-check'
	@echo 'model-check          the slice timing views in build/handoff against the routed slice at each corner'
	@echo 'sdc-check            the hand-off SDC of each level and mode against the project constraints, worst slack'
	@echo '                     at SS, TT and FF within SDC_TOLERANCE_PS'
	@echo 'summary-figures      IR drop per rail and level, and the Vt mix, from the routed levels and their sign-off runs'
	@echo 'clock-latency        clock insertion delays of the routed top at SS, TT and FF'
	@echo 'repair-census        repair cells of both routed levels by the net that they buffer'
	@echo 'slice-port-loads     the load of the routed top on each slice output, which sizes the slice output buffers'
	@echo 'crosstalk            both routed levels at SS and FF read with and without switching neighbours;'
	@echo '                     CROSSTALK_BUILD names another build folder (default $$(BUILD))'
	@echo 'tool-versions        versions of synthesis, layout, simulation and equivalence tools'

tool-versions:
	@$(TOOL_VERSIONS)

tool-check:
	@$(TOOL_CHECK)

# lint, with the macro models and the clock-gate cell model beside the RTL
# The package's field name 'reference' clashes with a C++ word only inside
# the simulator, so that warning is off.
LINT_MODELS := models/hiz_macro_stats_pkg.sv models/fakeregfile_128x64.sv models/fakeram_256x128.sv tb/cells/icg_model.sv

lint:
	$(VERILATOR) --lint-only -Wno-SYMRSVDWORD --top-module hiz_slice $(LINT_MODELS) $(SLICE_RTL)
	$(VERILATOR) --lint-only -Wno-SYMRSVDWORD --top-module hiz_cluster $(LINT_MODELS) $(RTL_FILES)
	$(SYNTH_LINT) --top hiz_slice $(addprefix --ours ,$(LINT_MODELS)) $(SLICE_RTL)
	$(SYNTH_LINT) --top hiz_cluster $(addprefix --ours ,$(LINT_MODELS)) $(RTL_FILES)

# synthesis
synth-slice: $(BUILD)/hiz_slice/synth.v
synth-cluster: $(BUILD)/hiz_cluster/synth.v

SLICE_SYNTH_INPUTS = $(SLICE_RTL) constraints/hiz_slice.func.sdc $(SYNTH_SCRIPT) tools/tools.mk

$(BUILD)/hiz_slice/synth.sum: FORCE
	$(call checksums,$(SLICE_SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD)/hiz_slice/synth.v: $(BUILD)/hiz_slice/synth.sum
	$(call synthesize,hiz_slice,$(@D),constraints/hiz_slice.func.sdc,$(SLICE_RTL),,) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log

CLUSTER_SYNTH_INPUTS = $(RTL_FILES) constraints/hiz_cluster.func.sdc $(SYNTH_SCRIPT) tools/tools.mk $(wildcard $(SLICE_LIB))

# the top's registers share a clock gate up to 32 bits a gate; at 8, the least that
# shares one, it had 731 gates, each a sink of the tree that the clock reaches at every edge
CLUSTER_GATE_MAX_BITS ?= 32

$(BUILD)/hiz_cluster/synth.sum: FORCE
	$(call checksums,$(CLUSTER_SYNTH_INPUTS),$(SYNTH_SETTINGS) slice_lib=$(SLICE_LIB) gate_max_bits=$(CLUSTER_GATE_MAX_BITS))

$(BUILD)/hiz_cluster/synth.v: $(BUILD)/hiz_cluster/synth.sum
	$(call synthesize,hiz_cluster,$(@D),constraints/hiz_cluster.func.sdc,$(RTL_FILES),hiz_slice,$(SLICE_LIB),$(CLUSTER_GATE_MAX_BITS)) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log

# equivalence; the pass file is written only on a proof
equiv-slice: $(BUILD)/hiz_slice/equiv/placed.pass
equiv-slice-synth: $(BUILD)/hiz_slice/equiv/synth.pass
equiv-cluster: $(BUILD)/hiz_cluster/equiv/synth.pass

$(BUILD)/hiz_slice/equiv/placed.sum: FORCE
	$(call checksums,$(SLICE_PLACED_NETLIST) $(SLICE_RTL) $(EQUIV_SCRIPT) $(EQUIV_JOB),)

$(BUILD)/hiz_slice/equiv/placed.pass: $(BUILD)/hiz_slice/equiv/placed.sum
	$(call prove_equal,hiz_slice,$(SLICE_PLACED_NETLIST),$(@D)/placed,$(SLICE_RTL),clk,,$(BUILD)/hiz_slice/stages)
	cp $< $@

$(BUILD)/hiz_slice/equiv/synth.sum: FORCE
	$(call checksums,$(BUILD)/hiz_slice/synth.v $(SLICE_RTL) $(EQUIV_SCRIPT) $(EQUIV_JOB),)

$(BUILD)/hiz_slice/equiv/synth.pass: $(BUILD)/hiz_slice/equiv/synth.sum
	$(call prove_equal,hiz_slice,$(BUILD)/hiz_slice/synth.v,$(@D)/synth,$(SLICE_RTL),clk,,$(BUILD)/hiz_slice/stages)
	cp $< $@

$(BUILD)/hiz_cluster/equiv/synth.sum: FORCE
	$(call checksums,$(BUILD)/hiz_cluster/synth.v $(RTL_FILES) $(EQUIV_SCRIPT) $(EQUIV_JOB),)

$(BUILD)/hiz_cluster/equiv/synth.pass: $(BUILD)/hiz_cluster/equiv/synth.sum
	$(call prove_equal,hiz_cluster,$(BUILD)/hiz_cluster/synth.v,$(@D)/synth,$(RTL_FILES),clk s_axi_aclk,hiz_slice,$(BUILD)/hiz_cluster/stages)
	cp $< $@

# sign-off early checks, on the placed slice where CI placed it, else on the netlists
EARLY_SLICE ?= $(BUILD)/hiz_slice/synth.v
EARLY_CLUSTER ?= $(BUILD)/hiz_cluster/synth.v

early: early-slice early-cluster

early-slice: $(EARLY_SLICE)
	$(SIGNOFF) run signoff/hiz_slice.toml --early $(EARLY_SLICE) -j $(SIGNOFF_CORES)

early-cluster: $(EARLY_CLUSTER)
	$(SIGNOFF) run signoff/hiz_cluster.toml --early $(EARLY_CLUSTER) -j $(SIGNOFF_CORES)

# continuous integration, 15 threads in two lanes: the top's function checks
# at 7, and at 8 (the layout's thread count) the flow steps and then the
# slice's function checks. The flow steps take minutes and share the slice's
# build folder, so they run one at a time, and the slice's function checks
# take the lane's threads after them. The top's synthesis follows the slice's
# steps in that lane, and no CI step writes the slice's views, so it reads a
# slow view only where an earlier layout left one.
CI_LOGS := $(BUILD)/ci
CI_FLOW_STEPS = synth-slice $(SLICE_PLACE_TARGET) check-place-slice equiv-slice synth-cluster ci-early $(FLOORPLAN_CHECK_TARGET)
CI_STEPS = ci-function-slice ci-function-cluster $(CI_FLOW_STEPS)
CI_SLICE_CORES ?= 8
CI_CLUSTER_CORES ?= 7

# every step runs, each into its own log, and CI fails if any of them failed
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	@run_step() { \
	  local start=$$SECONDS result=passed; \
	  $(MAKE) --no-print-directory "$$@" > $(CI_LOGS)/$$1.log 2>&1 || result=failed; \
	  echo $$result > $(CI_LOGS)/$$1.result; \
	  echo "ci: $$1 $$result after $$((SECONDS - start)) s"; \
	}; \
	run_step ci-function-cluster SIGNOFF_CORES=$(CI_CLUSTER_CORES) & \
	for step in $(CI_FLOW_STEPS); do run_step $$step; done; \
	run_step ci-function-slice SIGNOFF_CORES=$(CI_SLICE_CORES); \
	wait; \
	passed=0; failed=; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  cat $(CI_LOGS)/$$step.log; \
	  if [ "$$(cat $(CI_LOGS)/$$step.result 2> /dev/null)" = passed ]; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; fi; \
	echo "ci: $$passed passed, $$(wc -w <<< "$$failed") failed"; \
	test -z "$$failed"

ci-early:
	$(MAKE) --no-print-directory early EARLY_SLICE=$(SLICE_PLACED_DEF)

ci-function-slice:
	$(SIGNOFF) run signoff/hiz_slice.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci/hiz_slice -j $(SIGNOFF_CORES)

ci-function-cluster:
	$(SIGNOFF) run signoff/hiz_cluster.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci/hiz_cluster -j $(SIGNOFF_CORES)

# the whole sign-off, from a clean build
signoff:
	rm -rf $(BUILD)/hiz_slice $(BUILD)/hiz_cluster
	$(MAKE) synth-slice
	$(MAKE) $(SLICE_LAYOUT_TARGET)
	$(MAKE) synth-cluster
	$(MAKE) $(CLUSTER_LAYOUT_TARGET)
	$(SIGNOFF) run signoff/hiz_slice.toml -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/hiz_cluster.toml -j $(SIGNOFF_CORES)
	$(MAKE) own-checks

# the project's own checks on the routed levels: every one runs, and any failure fails
OWN_CHECKS = scan-shift flat-timing power-ratios xcheck

.PHONY: own-checks
own-checks:
	@failed=; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "own checks failed:$$failed"; exit 1; }

# constraints, macros and supplies of a placed level: an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an open supply pin fails
.PHONY: check-place-slice check-place-cluster
check-place-slice: $(BUILD)/hiz_slice/4_place.odb
	$(call run_stage,hiz_slice,check_place)
	@cat $(BUILD)/hiz_slice/check_place.rpt

check-place-cluster: $(BUILD)/hiz_cluster/4_place.odb
	$(call run_stage,hiz_cluster,check_place)
	@cat $(BUILD)/hiz_cluster/check_place.rpt

# the README's picture, from the routed top
.PHONY: doc-picture
doc-picture: $(BUILD)/hiz_cluster/final.png
	convert $< -resize 700x -strip PNG8:doc/layout.png

# the top's IR sources: the bumps' points on the M9 straps of the routed top
.PHONY: bump-sources
bump-sources: $(BUILD)/hiz_cluster/final.def
	python3 scripts/bump_sources.py $< -o signoff/hiz_cluster.bumps.toml

# flat timing of the routed top with every slice's netlist and parasitics, at SS and FF,
# then the top's own view on the same ends, never more optimistic than VIEW_TOLERANCE_PS
VIEW_TOLERANCE_PS ?= 8
.PHONY: flat-timing
flat-timing: $(BUILD)/hiz_cluster/final.spef $(BUILD)/hiz_slice/final.spef
	@mkdir -p $(BUILD)/flat
	@for corner in slow fast; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) CORNER=$$corner REPORT=$(BUILD)/flat/$$corner.rpt \
	    sta -exit scripts/flat_timing.tcl > $(BUILD)/flat/$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  head -7 $(BUILD)/flat/$$corner.rpt; \
	  PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) CORNER=$$corner ENDS=$(BUILD)/flat/$$corner.rpt.ends \
	    REPORT=$(BUILD)/flat/$$corner.views TOLERANCE_PS=$(VIEW_TOLERANCE_PS) \
	    sta -exit scripts/view_timing.tcl > $(BUILD)/flat/$$corner.views.log 2>&1 || failed="$$failed $$corner-views"; \
	  grep -h '^views at\|^Error' $(BUILD)/flat/$$corner.views.log; \
	done; test -z "$$failed"

# power ratios: the bench on the routed netlists, built by the simulator that
# tools/sim.mk names (Verilator's command line), power in OpenSTA. The model's C++
# is built without optimisation, which shortens the build of the whole cluster far
# more than it slows the short runs.
STA ?= sta
POWER_SIM_THREADS ?= 4
POWER_SIM_OPT ?= -O0
POWER_SIM_TOOL ?= $(VERILATOR)
POWER_SIM = $(POWER_SIM_TOOL) --binary -j $(POWER_SIM_THREADS) \
  -MAKEFLAGS OPT_FAST=$(POWER_SIM_OPT) -MAKEFLAGS OPT_SLOW=$(POWER_SIM_OPT) -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --trace-vcd --trace-underscore --x-initial unique --x-assign unique

# idle and quarter-load power against full load: the bench on the routed netlists
# at the typical corner, macro power estimated from each macro's enables in the
# window. The netlists are hashed rather than named as prerequisites, so that
# this target never starts a layout.
.PHONY: power-ratios
POWER_DIR := $(BUILD)/power
POWER_NETLISTS := $(BUILD)/hiz_slice/final.v $(BUILD)/hiz_cluster/final.v
POWER_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)
POWER_BENCH = scripts/power_trace.vlt $(filter-out tb/cells/%,$(BENCH_MODELS)) $(POWER_DIR)/cells.v \
  $(RTL_PACKAGES) $(POWER_NETLISTS) $(BENCH_TB) scripts/power_probe.sv

$(POWER_DIR)/netlists.sum: FORCE
	$(call checksums,$(POWER_NETLISTS),)

$(POWER_DIR)/cells.v: $(POWER_DIR)/netlists.sum scripts/liberty_cells.py
	python3 scripts/liberty_cells.py $(addprefix --netlist ,$(POWER_NETLISTS)) $(addprefix --liberty ,$(POWER_LIBS)) \
	  --skip fakeregfile_128x64 --skip fakeram_256x128 --out $@

$(POWER_DIR)/obj/hiz_cluster_tb: $(POWER_DIR)/netlists.sum $(POWER_DIR)/cells.v $(filter-out $(POWER_NETLISTS) $(POWER_DIR)/cells.v,$(POWER_BENCH)) tools/tools.mk tools/sim.mk
	$(POWER_SIM) --top-module hiz_cluster_tb -Mdir $(POWER_DIR)/obj -o hiz_cluster_tb $(POWER_BENCH) \
	  > $(POWER_DIR)/build.log 2>&1 || { tail -n 20 $(POWER_DIR)/build.log; exit 1; }

power-ratios: $(POWER_DIR)/obj/hiz_cluster_tb
	python3 scripts/power_ratios.py --sim $< --sta '$(STA)' --build $(BUILD) --platform $(PLATFORM_DIR) \
	  --out $(POWER_DIR) --period-ns $(BENCH_PERIOD_NS) --jobs $(POWER_SIM_THREADS)

# full-load power of the top and of each slice by unit, group and threshold flavour.
# It reads the full-load dump and summary that power-ratios left in the power
# folder and fails without them, rather than naming them as prerequisites, so
# that it never starts a simulation or a layout.
.PHONY: power-breakdown
POWER_BREAKDOWN_BUILD ?= $(BUILD)
POWER_BREAKDOWN_POWER ?= $(POWER_BREAKDOWN_BUILD)/power
POWER_BREAKDOWN_OUT ?= $(POWER_BREAKDOWN_POWER)/breakdown

power-breakdown:
	python3 scripts/power_breakdown.py --sta '$(STA)' --build $(POWER_BREAKDOWN_BUILD) --power $(POWER_BREAKDOWN_POWER) \
	  --platform $(PLATFORM_DIR) --out $(POWER_BREAKDOWN_OUT)

# hand-off views of both levels, named by level, corner and the checkout's commit,
# with a '+' where tracked files differ from it. Every source that the layouts'
# checksum files list must match this checkout, so that the commit holds the
# sources that they were built from. The inputs are hashed rather than named as
# prerequisites, so that this target never starts a layout.
.PHONY: handoff model-check sdc-check
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := hiz_slice hiz_cluster
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow:ss typical:tt fast:ff

# read once, when first used
HANDOFF_COMMIT = $(eval HANDOFF_COMMIT := $(shell git rev-parse --short=7 HEAD 2> /dev/null)$(if \
  $(shell git status --porcelain --untracked-files=no 2> /dev/null),+))$(HANDOFF_COMMIT)

HANDOFF_LAYOUT_SUMS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(BUILD)/$(level)/,synth.sum \
  1_floorplan.sum 2_pdn.sum 3_scan.sum 4_place.sum 5_cts.sum 6_route.sum 7_eco.sum 8_final.sum final.sum)) \
  $(SLICE_VIEWS)/views.sum
HANDOFF_INPUTS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(BUILD)/$(level)/,8_final.odb final.gds final.v final.spef) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(level).$(mode).sdc)) \
  $(SLICE_LEF) $(SLICE_LIB) $(SLICE_TYPICAL_LIB) $(SLICE_FAST_LIB) $(HANDOFF_LAYOUT_SUMS) flow/handoff.tcl tools/tools.mk \
  scripts/handoff_sdc.py scripts/handoff_sdc.tcl

# timer sessions side by side, in the hand-off's constraints and their check
HANDOFF_JOBS ?= 4

handoff: $(HANDOFF)/SHA256SUMS model-check
	@$(MAKE) --no-print-directory sdc-check HANDOFF_COMMIT=$(HANDOFF_COMMIT)
	@ls -l $(HANDOFF)

$(BUILD)/handoff.sum: FORCE
	$(call checksums,$(HANDOFF_INPUTS),commit=$(HANDOFF_COMMIT))

$(HANDOFF)/SHA256SUMS: $(BUILD)/handoff.sum
	@test -n '$(HANDOFF_COMMIT)' || { echo 'handoff: this checkout has no commit'; exit 1; }
	@for sum in $(HANDOFF_LAYOUT_SUMS); do \
	  tail -n +2 $$sum | awk '$$2 !~ /^(\/|build\/)/ && index($$2, "$(BUILD)/") != 1' | sha256sum --check --quiet --strict \
	    || { echo "handoff: $$sum lists sources that differ from this checkout"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/handoff.sum $(HANDOFF)/sources.sha256

# each level's layout, netlist and parasitics
	@for level in $(HANDOFF_LEVELS); do \
	  name=$(HANDOFF)/$$level.$(HANDOFF_COMMIT); \
	  cp $(BUILD)/$$level/final.gds $$name.gds; \
	  { echo "// $$level netlist, commit $(HANDOFF_COMMIT), from $(BUILD)/$$level/final.v"; \
	    cat $(BUILD)/$$level/final.v; } > $$name.v; \
	  { head -n 1 $(BUILD)/$$level/final.spef; \
	    echo "// $$level parasitics, commit $(HANDOFF_COMMIT), from $(BUILD)/$$level/final.spef, at the platform's one extraction corner, for SS, TT and FF"; \
	    tail -n +2 $(BUILD)/$$level/final.spef; } > $$name.spef; \
	done

# the slice's timing views and abstract
	@for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%:*}; tag=$${pair#*:}; \
	  { echo "/* hiz_slice timing model, corner $${tag^^}, commit $(HANDOFF_COMMIT), from $(SLICE_VIEWS)/hiz_slice_$$corner.lib */"; \
	    cat $(SLICE_VIEWS)/hiz_slice_$$corner.lib; } > $(HANDOFF)/hiz_slice.$$tag.$(HANDOFF_COMMIT).lib; \
	done
	@{ echo "# hiz_slice abstract, commit $(HANDOFF_COMMIT), from $(SLICE_LEF)"; cat $(SLICE_LEF); } \
	  > $(HANDOFF)/hiz_slice.$(HANDOFF_COMMIT).lef

# constraints of each level and mode that stand alone, the port budgets
# resolved on the hand-off's netlist and parasitics at each corner
	python3 scripts/handoff_sdc.py --handoff $(HANDOFF) --commit $(HANDOFF_COMMIT) --platform $(PLATFORM_DIR) \
	  $(addprefix --level ,$(HANDOFF_LEVELS)) $(addprefix --mode ,$(HANDOFF_MODES)) --work $(BUILD)/handoff_sdc \
	  --sta '$(STA)' --jobs $(HANDOFF_JOBS) > $(BUILD)/handoff_sdc.log 2>&1 || { tail -20 $(BUILD)/handoff_sdc.log; exit 1; }
	@grep '^handoff sdc' $(BUILD)/handoff_sdc.log

# the top's abstract, then the pins, supplies and obstructions of both
	DB=$(BUILD)/hiz_cluster/8_final.odb LEF=$(HANDOFF)/hiz_cluster.new.lef \
	  ABSTRACTS='$(HANDOFF)/hiz_slice.$(HANDOFF_COMMIT).lef hiz_slice $(HANDOFF)/hiz_cluster.new.lef hiz_cluster' \
	  $(PNR) -exit flow/handoff.tcl > $(BUILD)/handoff.log 2>&1 || { tail -20 $(BUILD)/handoff.log; exit 1; }
	@grep '^abstract' $(BUILD)/handoff.log
	@{ echo "# hiz_cluster abstract, commit $(HANDOFF_COMMIT), from $(BUILD)/hiz_cluster/8_final.odb"; \
	  cat $(HANDOFF)/hiz_cluster.new.lef; } > $(HANDOFF)/hiz_cluster.$(HANDOFF_COMMIT).lef
	rm $(HANDOFF)/hiz_cluster.new.lef

	cd $(HANDOFF) && sha256sum * > ../handoff.sha256.new
	mv $(BUILD)/handoff.sha256.new $@

# the hand-off's slice timing views against its netlist and parasitics, the three
# corners side by side; setup and hold of every input, clock to every output
MODEL_TOLERANCE_PS ?= 2
MODEL_CHECK = $(BUILD)/model_check

model-check: $(HANDOFF)/SHA256SUMS
	@mkdir -p $(MODEL_CHECK)
	@jobs=; failed=; \
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%:*}; \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner VIEW=$(HANDOFF)/hiz_slice.$${pair#*:}.$(HANDOFF_COMMIT).lib \
	    NETLIST=$(HANDOFF)/hiz_slice.$(HANDOFF_COMMIT).v SPEF=$(HANDOFF)/hiz_slice.$(HANDOFF_COMMIT).spef \
	    REPORT=$(MODEL_CHECK)/$$corner.rpt TOLERANCE_PS=$(MODEL_TOLERANCE_PS) \
	    $(STA) -exit scripts/model_check.tcl > $(MODEL_CHECK)/$$corner.log 2>&1 & \
	  jobs="$$jobs $$!:$$corner"; \
	done; \
	for job in $$jobs; do wait $${job%:*} || failed="$$failed $${job#*:}"; done; \
	for pair in $(HANDOFF_CORNERS); do sed -n '/^model check at\|^Error/,$$p' $(MODEL_CHECK)/$${pair%:*}.log; done; \
	test -z "$$failed" || { echo "model check failed at:$$failed"; exit 1; }

# the hand-off's SDC of each level and mode in a fresh timer against the
# project's constraints on the same netlist and parasitics, each corner alone;
# SDC_CHECK_DIR names another folder of hand-off files, of the same commit
SDC_TOLERANCE_PS ?= 1
SDC_CHECK_DIR ?= $(HANDOFF)
SDC_CHECK_LEVELS ?= $(HANDOFF_LEVELS)
SDC_CHECK_MODES ?= $(HANDOFF_MODES)
SDC_CHECK := $(BUILD)/sdc_check

sdc-check: $(HANDOFF)/SHA256SUMS
	python3 scripts/sdc_check.py --handoff $(SDC_CHECK_DIR) --commit $(HANDOFF_COMMIT) --platform $(PLATFORM_DIR) \
	  $(addprefix --level ,$(SDC_CHECK_LEVELS)) $(addprefix --mode ,$(SDC_CHECK_MODES)) --out $(SDC_CHECK) \
	  --sta '$(STA)' --jobs $(HANDOFF_JOBS) --tolerance-ps $(SDC_TOLERANCE_PS)

# IR drop per rail and level and the Vt mix, from the routed netlists and the
# whole sign-off reports; the cluster counts four slices and the top
.PHONY: summary-figures
SUMMARY_REPORTS ?= $(BUILD)/signoff/hiz_slice/report.json $(BUILD)/signoff/hiz_cluster/report.json

summary-figures:
	python3 scripts/summary_figures.py \
	  --netlist hiz_slice=$(BUILD)/hiz_slice/final.v --netlist hiz_cluster=$(BUILD)/hiz_cluster/final.v \
	  --report hiz_slice=$(word 1,$(SUMMARY_REPORTS)) --report hiz_cluster=$(word 2,$(SUMMARY_REPORTS)) \
	  --copies hiz_slice=4 --macro fakeregfile_128x64 --macro fakeram_256x128

# clock insertion delays of the routed top, the slices by their timing views
.PHONY: clock-latency
CLOCK_LATENCY := $(BUILD)/clock_latency

clock-latency:
	@mkdir -p $(CLOCK_LATENCY)
	@failed=; for corner in slow typical fast; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) CORNER=$$corner REPORT=$(CLOCK_LATENCY)/$$corner.rpt \
	    $(STA) -exit scripts/clock_latency.tcl > $(CLOCK_LATENCY)/$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  cat $(CLOCK_LATENCY)/$$corner.rpt 2> /dev/null; \
	done; test -z "$$failed" || { echo "clock latency failed at:$$failed"; exit 1; }

# repair cells of each routed level by the net that they buffer, with the slew that
# the net's sinks would see without them
.PHONY: repair-census
REPAIR_CENSUS := $(BUILD)/repair_census

repair-census:
	@failed=; for level in hiz_slice hiz_cluster; do \
	  mkdir -p $(REPAIR_CENSUS)/$$level; \
	  FLOW_DIR=flow DESIGN=$$level BUILD_DIR=$(REPAIR_CENSUS)/$$level PLATFORM_DIR=$(PLATFORM_DIR) \
	    SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) SLICE_TYPICAL_LIB=$(SLICE_TYPICAL_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB) \
	    DEF_FILE=$(BUILD)/$$level/final.def SDC_FILE=$(BUILD)/$$level/final.sdc SPEF_FILE=$(BUILD)/$$level/final.spef \
	    CENSUS_FILE=$(REPAIR_CENSUS)/$$level/trees.csv ESTIMATE_FILE=$(REPAIR_CENSUS)/$$level/estimate.csv \
	    $(OPENROAD) -exit scripts/repair_census.tcl > $(REPAIR_CENSUS)/$$level/census.log 2>&1 \
	  && python3 scripts/repair_table.py --trees $(REPAIR_CENSUS)/$$level/trees.csv \
	    --estimate $(REPAIR_CENSUS)/$$level/estimate.csv --def $(BUILD)/$$level/final.def \
	    --netlist $(BUILD)/$$level/final.v --lef $(SLICE_LEF) --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	    --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --csv $(REPAIR_CENSUS)/$$level/table.csv \
	    > $(REPAIR_CENSUS)/$$level/table.txt \
	  || failed="$$failed $$level"; \
	  echo "== $$level"; cat $(REPAIR_CENSUS)/$$level/table.txt 2> /dev/null; \
	done; test -z "$$failed" || { echo "repair census failed at:$$failed"; exit 1; }

# the routed top's largest load on each slice output, over the four slices; the slice's
# placement sizes its output buffers on it. Not a prerequisite of the layouts, which it
# is taken from: run it on a routed top and commit the file.
.PHONY: slice-port-loads
slice-port-loads:
	@mkdir -p $(BUILD)/port_loads
	FLOW_DIR=flow DESIGN=hiz_cluster BUILD_DIR=$(BUILD)/port_loads PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) SLICE_TYPICAL_LIB=$(SLICE_TYPICAL_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB) \
	  DEF_FILE=$(BUILD)/hiz_cluster/final.def SPEF_FILE=$(BUILD)/hiz_cluster/final.spef \
	  LOADS_FILE=flow/hiz_slice.port_loads \
	  LOADS_SOURCE="top GDS $$(sha256sum $(BUILD)/hiz_cluster/final.gds | cut -c1-8)" \
	  $(PNR) -exit scripts/slice_port_loads.tcl > $(BUILD)/port_loads/port_loads.log 2>&1 \
	  || { tail -n 20 $(BUILD)/port_loads/port_loads.log; exit 1; }
# crosstalk of each routed level: the routed wires read as sign-off's tables give them,
# with and without what switching neighbours do, one session a level and corner (the
# constraints' reference registers resolve by corner); then the nets and endpoints that
# lose most, classed by unit, length and blocks. CROSSTALK_BUILD names the build folder
# whose layouts are read, with the slice's views beside them; the results go to CROSSTALK,
# by default $(BUILD)/crosstalk, never into the folder that is read.
.PHONY: crosstalk
CROSSTALK_BUILD ?= $(BUILD)
CROSSTALK ?= $(BUILD)/crosstalk
CROSSTALK_VIEWS ?= $(CROSSTALK_BUILD)/hiz_slice/views
CROSSTALK_THRESHOLD_PS ?= 20
CROSSTALK_TOP ?= 200
CROSSTALK_RUNS := hiz_slice:slow hiz_slice:fast hiz_cluster:slow hiz_cluster:fast
CROSSTALK_SECTIONS := readings classes 'nets that lose most' 'endpoints that lose most'

crosstalk:
	@rm -rf $(CROSSTALK); mkdir -p $(CROSSTALK)
	@run() { \
	  level=$${1%:*}; corner=$${1#*:}; out=$(CROSSTALK)/$$level.$$corner; \
	  FLOW_DIR=flow DESIGN=$$level BUILD_DIR=$$out PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(PNR_HOOKS) \
	    SLICE_LEF=$(CROSSTALK_VIEWS)/hiz_slice.lef SLICE_LIB=$(CROSSTALK_VIEWS)/hiz_slice_slow.lib \
	    SLICE_TYPICAL_LIB=$(CROSSTALK_VIEWS)/hiz_slice_typical.lib SLICE_FAST_LIB=$(CROSSTALK_VIEWS)/hiz_slice_fast.lib \
	    CORNER=$$corner ODB_FILE=$(CROSSTALK_BUILD)/$$level/8_final.odb SDC_FILE=constraints/$$level.func.sdc \
	    SPEF_FILE=$(CROSSTALK_BUILD)/$$level/final.spef OUT_DIR=$$out \
	    $(PNR) -exit scripts/crosstalk.tcl > $$out.log 2>&1 \
	  && python3 scripts/crosstalk_table.py --dir $$out --def $(CROSSTALK_BUILD)/$$level/final.def \
	    --netlist $(CROSSTALK_BUILD)/$$level/final.v --lef $(CROSSTALK_VIEWS)/hiz_slice.lef \
	    --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	    --threshold $(CROSSTALK_THRESHOLD_PS) --top $(CROSSTALK_TOP) $$([ $$corner = fast ] && echo --hold) \
	    > $$out.txt 2>> $$out.log; \
	}; \
	run hiz_slice:slow & run hiz_slice:fast & wait; \
	run hiz_cluster:slow & run hiz_cluster:fast & wait; \
	failed=; \
	for pair in $(CROSSTALK_RUNS); do \
	  name=$${pair%:*}.$${pair#*:}; \
	  echo "== $$name"; \
	  sed -n '/^reading/,/^plain again/p' $(CROSSTALK)/$$name/report.txt 2> /dev/null; \
	  sed -n '/^class /,/^$$/p' $(CROSSTALK)/$$name.txt 2> /dev/null; \
	  for section in $(CROSSTALK_SECTIONS); do \
	    grep -q "^== $$section" $(CROSSTALK)/$$name.txt 2> /dev/null || { failed="$$failed $$name"; break; }; \
	  done; \
	  grep -h '^Error\|^\[ERROR\|^crosstalk table' $(CROSSTALK)/$$name.log; \
	done; \
	echo "tables: $(CROSSTALK)/*.txt, nets and endpoints: $(CROSSTALK)/*/"; \
	test -z "$$failed" || { echo "crosstalk failed at:$$failed"; exit 1; }
