OPENROAD ?= openroad

SLICE_VIEWS := $(BUILD)/hiz_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/hiz_slice.lef
SLICE_LIB ?= $(SLICE_VIEWS)/hiz_slice_slow.lib
SLICE_TYPICAL_LIB ?= $(SLICE_VIEWS)/hiz_slice_typical.lib
SLICE_FAST_LIB ?= $(SLICE_VIEWS)/hiz_slice_fast.lib
SLICE_GDS ?= $(BUILD)/hiz_slice/final.gds
KLAYOUT ?= klayout
SLICE_PLACE_TARGET ?= place-slice
SLICE_PLACED_DEF ?= $(BUILD)/hiz_slice/placed.def
SLICE_PLACED_NETLIST ?= $(BUILD)/hiz_slice/placed.v
FLOORPLAN_CHECK_TARGET ?= check-floorplan

FLOW_COMMON := flow/flow.mk flow/common.tcl $(PNR_HOOKS)
FLOW_SETTINGS = pnr=$(PNR) platform=$(PLATFORM_DIR) cts_args=$(CTS_ARGS)
IMAGE_RESOLUTION ?= 0.1

.PHONY: place-slice place-cluster cts-slice cts-cluster route-slice route-cluster \
  layout-slice layout-cluster abstract-slice check-floorplan check-floorplan-cluster

place-slice: $(BUILD)/hiz_slice/4_place.odb $(BUILD)/hiz_slice/placed.png
place-cluster: $(BUILD)/hiz_cluster/4_place.odb $(BUILD)/hiz_cluster/placed.png
cts-slice: $(BUILD)/hiz_slice/5_cts.odb
cts-cluster: $(BUILD)/hiz_cluster/5_cts.odb
route-slice: $(BUILD)/hiz_slice/6_route.odb
route-cluster: $(BUILD)/hiz_cluster/6_route.odb
layout-slice: $(BUILD)/hiz_slice/final.gds $(BUILD)/hiz_slice/final.png abstract-slice
layout-cluster: $(BUILD)/hiz_cluster/final.gds $(BUILD)/hiz_cluster/final.png
abstract-slice: $(SLICE_LEF) $(SLICE_LIB) $(SLICE_TYPICAL_LIB) $(SLICE_FAST_LIB)

# checkpoints stay after a build
.NOTINTERMEDIATE: $(BUILD)/%/1_floorplan.odb $(BUILD)/%/2_pdn.odb $(BUILD)/%/3_scan.odb \
  $(BUILD)/%/4_place.odb $(BUILD)/%/5_cts.odb $(BUILD)/%/6_route.odb $(BUILD)/%/7_eco.odb \
  $(BUILD)/%/8_final.odb $(BUILD)/%/1_floorplan.sum $(BUILD)/%/2_pdn.sum $(BUILD)/%/3_scan.sum \
  $(BUILD)/%/4_place.sum $(BUILD)/%/5_cts.sum $(BUILD)/%/6_route.sum $(BUILD)/%/7_eco.sum \
  $(BUILD)/%/8_final.sum $(BUILD)/%/final.sum $(BUILD)/%/placed.def $(BUILD)/%/placed.v \
  $(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef

LEVEL_ENV = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) CTS_ARGS='$(CTS_ARGS)' PNR_HOOKS=$(PNR_HOOKS) SLICE_LEF=$(SLICE_LEF) \
  SLICE_LIB=$(SLICE_LIB) SLICE_TYPICAL_LIB=$(SLICE_TYPICAL_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB)

# the top reads the slice's views at both corners from the clock tree on, and
# the register latencies written beside them
SLICE_VIEW_FILES = $(SLICE_LIB) $(SLICE_FAST_LIB)
SLICE_CLOCK_FILES = $(SLICE_VIEWS)/hiz_slice_slow.clock $(SLICE_VIEWS)/hiz_slice_fast.clock

# $(call run_stage,LEVEL,SCRIPT,EXTRA ENVIRONMENT,LOG SUFFIX)
run_stage = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $(LEVEL_ENV) NETLIST=$(BUILD)/$(1)/synth.v SDC_FILE=constraints/$(1).func.sdc $(3) \
  $(PNR) -exit flow/$(2).tcl > $(BUILD)/$(1)/$(2)$(4).log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/$(2)$(4).log; exit 1; }

# stages, each redone when the checksum of its inputs changes
$(BUILD)/%/1_floorplan.sum: $(BUILD)/%/synth.v FORCE
	$(call checksums,$< $(FLOW_COMMON) flow/$*.tcl flow/floorplan.tcl $(if $(filter hiz_cluster,$*),$(SLICE_LEF)),$(FLOW_SETTINGS))

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/1_floorplan.sum
	$(call run_stage,$*,floorplan)

$(BUILD)/%/2_pdn.sum: $(BUILD)/%/1_floorplan.odb FORCE
	$(call checksums,$< $(FLOW_COMMON) flow/$*.tcl flow/pdn.tcl,$(FLOW_SETTINGS))

$(BUILD)/%/2_pdn.odb: $(BUILD)/%/2_pdn.sum
	$(call run_stage,$*,pdn)

$(BUILD)/%/3_scan.sum: $(BUILD)/%/2_pdn.odb FORCE
	$(call checksums,$< $(FLOW_COMMON) flow/$*.tcl flow/scan_swap.tcl,$(FLOW_SETTINGS))

$(BUILD)/%/3_scan.odb: $(BUILD)/%/3_scan.sum
	$(call run_stage,$*,scan_swap)

$(BUILD)/%/4_place.sum: $(BUILD)/%/3_scan.odb FORCE
	$(call checksums,$< $(FLOW_COMMON) flow/$*.tcl flow/place.tcl flow/scan_stitch.tcl \
	  constraints/$*.func.sdc $(if $(filter hiz_cluster,$*),$(SLICE_LIB),flow/hiz_slice.port_loads),$(FLOW_SETTINGS))

$(BUILD)/%/4_place.odb: $(BUILD)/%/4_place.sum
	$(call run_stage,$*,place)

# written with the placed checkpoint
$(BUILD)/%/placed.def $(BUILD)/%/placed.v: $(BUILD)/%/4_place.odb
	@test -f $@

$(BUILD)/%/5_cts.sum: $(BUILD)/%/4_place.odb FORCE
	$(call checksums,$< $(FLOW_COMMON) flow/$*.tcl flow/cts.tcl flow/clock_trunk.tcl constraints/$*.func.sdc \
	  $(if $(filter hiz_cluster,$*),$(SLICE_VIEW_FILES) $(SLICE_CLOCK_FILES)),$(FLOW_SETTINGS))

$(BUILD)/%/5_cts.odb: $(BUILD)/%/5_cts.sum
	$(call run_stage,$*,cts)

$(BUILD)/%/6_route.sum: $(BUILD)/%/5_cts.odb FORCE
	$(call checksums,$< $(FLOW_COMMON) flow/$*.tcl flow/route.tcl constraints/$*.func.sdc \
	  $(if $(filter hiz_cluster,$*),$(SLICE_VIEW_FILES)),$(FLOW_SETTINGS))

$(BUILD)/%/6_route.odb: $(BUILD)/%/6_route.sum
	$(call run_stage,$*,route)

$(BUILD)/%/7_eco.sum: $(BUILD)/%/6_route.odb FORCE
	$(call checksums,$< $(FLOW_COMMON) flow/$*.tcl flow/eco.tcl flow/clock_trunk.tcl constraints/$*.func.sdc \
	  $(if $(filter hiz_cluster,$*),$(SLICE_VIEW_FILES)),$(FLOW_SETTINGS))

$(BUILD)/%/7_eco.odb: $(BUILD)/%/7_eco.sum
	$(call run_stage,$*,eco)

$(BUILD)/%/8_final.sum: $(BUILD)/%/7_eco.odb FORCE
	$(call checksums,$< $(FLOW_COMMON) flow/$*.tcl flow/finish.tcl constraints/$*.func.sdc \
	  $(if $(filter hiz_cluster,$*),$(SLICE_VIEW_FILES)),$(FLOW_SETTINGS))

$(BUILD)/%/8_final.odb: $(BUILD)/%/8_final.sum
	$(call run_stage,$*,finish)

# written with the final checkpoint
$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/8_final.odb
	@test -f $@

# GDS: the platform's cells by instance; the memories ship no layout and stay empty
LEVEL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeregfile_.*|fakeram_.*
level_lefs = $(LEVEL_LEFS) $(if $(filter hiz_cluster,$(1)),$(SLICE_LEF))
level_gds = $(if $(filter hiz_cluster,$(1)),$(SLICE_GDS)) $(CELL_GDS)

$(BUILD)/%/final.sum: $(BUILD)/%/final.def FORCE
	$(call checksums,$< flow/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(call level_lefs,$*) $(call level_gds,$*),$(FLOW_SETTINGS))

$(BUILD)/%/final.gds: $(BUILD)/%/final.sum
	$(KLAYOUT) -zz -r flow/gds.py -rd design=$* -rd def_file=$(BUILD)/$*/final.def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files='$(abspath $(call level_lefs,$*))' \
	  -rd gds_files='$(abspath $(call level_gds,$*))' -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  > $(BUILD)/$*/gds.log 2>&1 || { tail -20 $(BUILD)/$*/gds.log; exit 1; }

# the top needs the slice's abstract, timing views and layout
$(BUILD)/hiz_cluster/1_floorplan.sum: $(SLICE_LEF)
$(BUILD)/hiz_cluster/4_place.sum: $(SLICE_LIB)
$(BUILD)/hiz_cluster/5_cts.sum $(BUILD)/hiz_cluster/6_route.sum $(BUILD)/hiz_cluster/7_eco.sum \
  $(BUILD)/hiz_cluster/8_final.sum: $(SLICE_VIEW_FILES)
$(BUILD)/hiz_cluster/final.sum: $(SLICE_GDS) $(SLICE_LEF)

# pictures of a placed and a routed level; the router's database is not readable there, so they go by DEF
$(BUILD)/%/placed.png: $(BUILD)/%/placed.def
	DESIGN=$* BUILD_DIR=$(BUILD)/$* $(LEVEL_ENV) DEF_FILE=$< \
	  IMAGE_FILE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/image.tcl > $(BUILD)/$*/image.log 2>&1 || { tail -20 $(BUILD)/$*/image.log; exit 1; }

$(BUILD)/%/final.png: $(BUILD)/%/final.def
	DESIGN=$* BUILD_DIR=$(BUILD)/$* $(LEVEL_ENV) DEF_FILE=$< \
	  IMAGE_FILE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/image.tcl > $(BUILD)/$*/final_image.log 2>&1 || { tail -20 $(BUILD)/$*/final_image.log; exit 1; }

# slice views from the routed slice, one corner a session
$(SLICE_VIEWS)/views.sum: $(BUILD)/hiz_slice/8_final.odb FORCE
	$(call checksums,$< $(FLOW_COMMON) flow/hiz_slice.tcl flow/abstract.tcl \
	  constraints/hiz_slice.views.sdc constraints/hiz_slice.func.sdc,$(FLOW_SETTINGS))

$(SLICE_LEF) $(SLICE_LIB) &: $(SLICE_VIEWS)/views.sum
	$(call run_stage,hiz_slice,abstract,CORNER=slow VIEWS_SDC_FILE=constraints/hiz_slice.views.sdc,_slow)

$(SLICE_TYPICAL_LIB): $(SLICE_VIEWS)/views.sum
	$(call run_stage,hiz_slice,abstract,CORNER=typical VIEWS_SDC_FILE=constraints/hiz_slice.views.sdc,_typical)

$(SLICE_FAST_LIB): $(SLICE_VIEWS)/views.sum
	$(call run_stage,hiz_slice,abstract,CORNER=fast VIEWS_SDC_FILE=constraints/hiz_slice.views.sdc,_fast)

# floorplan and scan targets of the placed design
# $(call check_level,LEVEL,EXTRA ENVIRONMENT)
check_level = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $(LEVEL_ENV) $(2) \
  $(PNR) -exit scripts/check_floorplan.tcl > $(BUILD)/$(1)/check_floorplan.log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|FIGURE)|failed$$' $(BUILD)/$(1)/check_floorplan.log; exit $$status

check-floorplan: $(BUILD)/hiz_slice/4_place.odb
	@$(call check_level,hiz_slice,)

check-floorplan-cluster: $(BUILD)/hiz_cluster/4_place.odb check-floorplan
	@$(call check_level,hiz_cluster,SLICE_CHECK_LOG=$(BUILD)/hiz_slice/check_floorplan.log)
