# Tool commands

TOOL_THREADS ?= 8

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_TOOL = gatesyn
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version)

# Layout
PNR_TOOL = laypnr
PNR_RUN = $(PNR_TOOL) -threads $(TOOL_THREADS) -no_splash -exit
PNR_VERSION = $(shell $(PNR_TOOL) -version)

# Hooks turn stage settings into the layout tool's own options and checks.
PNR_HOOK_DIR := tools/hooks
PNR_HOOKS := $(wildcard $(PNR_HOOK_DIR)/*.tcl)

# Equivalence
EQUIV_TOOL = eqcheck
EQUIV_VERSION = $(shell $(EQUIV_TOOL) --version)
EQUIV_WALL_S ?= 3600

# Lane equivalence
# The netlist of the last CI stage, with its chains stitched, is proved against the RTL with scan held off.
.PHONY: equivalence-lane
equivalence-lane: ci-lane
	EQUIV_TOP=lsync_lane EQUIV_NETLIST=$(LANE_DIR)/scan_stitch.v EQUIV_STAGES=$(LANE_DIR)/stages \
	EQUIV_WORK=$(LANE_DIR)/eqcheck EQUIV_RTL="$(RTL_FILES)" EQUIV_LIBS="$(FLOW_SLOW_LIBS)" \
	EQUIV_CLOCKS=clk_dev EQUIV_CONSTANTS="scan_en: 0" EQUIV_REMOVE=scan_out \
	EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_THREADS=$(TOOL_THREADS) tools/eqcheck/run.sh

# Prove a routed lane netlist against the RTL that its level was synthesized from, with scan held off
# $(1): netlist, $(2): work folder, $(3): synthesis stages
lane_equivalence = EQUIV_TOP=lsync_lane EQUIV_NETLIST=$(1) EQUIV_STAGES=$(3) EQUIV_WORK=$(2) \
  EQUIV_RTL="$(LANE_RTL)" EQUIV_LIBS="$(FLOW_SLOW_LIBS)" EQUIV_CLOCKS=clk_dev EQUIV_CONSTANTS="scan_en: 0" \
  EQUIV_REMOVE=scan_out EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_THREADS=$(TOOL_THREADS) tools/eqcheck/run.sh
