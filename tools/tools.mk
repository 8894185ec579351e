# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS ?= 4
SYNTH_VT ?= RVT LVT SLVT
SYNTH_CLOCK_GATING ?= 1
SYNTH_SETTINGS = threads=$(SYNTH_THREADS) vt=$(SYNTH_VT) gating=$(SYNTH_CLOCK_GATING)

# $(call synthesize,TOP,OUT,SDC,RTL,BLACKBOXES,BLOCK_LIBS,GATE_MAX_BITS)
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_VT='$(SYNTH_VT)' \
  SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) SYNTH_PLATFORM=$(PLATFORM_DIR) \
  SYNTH_BLACKBOX='$(5)' SYNTH_BLOCK_LIBS='$(6)' SYNTH_CLOCK_GATE_MAX_BITS='$(7)' \
  $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4)

SYNTH_LINT := $(SYNTH) lint --rules chip

# equivalence
EQUIV := eqcheck
EQUIV_SCRIPT := tools/eqcheck.sh
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 3600
EQUIV_LIBS = $(foreach vt,$(SYNTH_VT), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# $(call prove_equal,TOP,NETLIST,OUT,RTL,CLOCKS,BLACKBOXES,HINTS)
prove_equal = RTL_FILES='$(4)' EQUIV_LIBS='$(strip $(EQUIV_LIBS))' \
  EQUIV_CLOCKS='$(5)' EQUIV_BLACKBOX='$(6)' EQUIV_HINTS='$(7)' \
  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) \
  $(EQUIV_SCRIPT) $(1) $(2) $(3)

# layout: laypnr takes OpenROAD's command line and Tcl
PNR := laypnr
PNR_EXE := /usr/local/bin/laypnr
PNR_HOOKS := tools/pnr_hooks.tcl

# laypnr's tree builder spends skew on timing unless -max_skew bounds it; -max_slew
# keeps the clock pins under the kit's 60 ps at the typical corner
CTS_ARGS ?= -max_skew 30 -max_slew 60

# simulation
SIM := poppy

TOOL_VERSIONS = for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do $$tool --version 2>&1 | head -1; done

EQUIV_JOB := tools/eqcheck.job
TOOL_CHECK = for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do command -v $$tool > /dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; done
