# Top-level layout stages

-include tools/top.mk

TOP_THREADS ?= 4
TOP_DIR := $(BUILD)/lsync_top
TOP_SDC ?= constraints/lsync_top$(GRADE_SUFFIX).func.sdc
TOP_SHIFT_SDC ?= constraints/lsync_top$(GRADE_SUFFIX).shift.sdc
TOP_SDC_FILES := $(sort $(TOP_SDC) $(TOP_SHIFT_SDC) constraints/lsync_top.func.sdc constraints/lsync_top.shift.sdc $(SDC_SHARED))
TOP_CONFIG := signoff/$(TOP_LEVEL).toml
TOP_SCRIPTS := flow/common/stage.tcl flow/top/settings.tcl $(call grade_settings,top)

# The top reads the lane as a block, so its RTL leaves out the lane's own modules. A grade builds the top of
# release 1.1, whose SYSREF edge counter is patched into a copy of the sources, and a respin the top of its
# release's patched copy.
TOP_RTL_SOURCES = $(if $(RESPIN),$(RESPIN_FULL_RTL),$(if $(GRADE),$(ECO_SYSREF_RTL),$(RTL_FILES)))
TOP_RTL = $(foreach file,$(TOP_RTL_SOURCES),$(if $(filter lsync_lane.sv lane_%.sv sram_2p_256x32.sv,$(notdir $(file))),,$(file)))

# Lane views
# They are written from the lane's latest database, the placed one until the lane is routed.
LANE_VIEW_SOURCE ?= $(firstword $(wildcard $(LANE_DIR)/final.odb) $(LANE_DIR)/detail_place.odb)
LANE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LANE_LEF := $(LANE_DIR)/lsync_lane.lef
LANE_LIBS := $(foreach corner,$(LANE_CORNERS),$(LANE_DIR)/lsync_lane_$(corner).lib)
LANE_SLOW_LIB := $(LANE_DIR)/lsync_lane_slow_1p08V_125C.lib
LANE_FAST_LIB := $(LANE_DIR)/lsync_lane_fast_1p32V_m40C.lib

corner_libs = $(call flow_libs,$(1))

VIEW_ENV = FLOW_TOP=lsync_lane FLOW_SDC=$(LANE_SDC) FLOW_INPUT=$(LANE_VIEW_SOURCE) ABSTRACT_DIR=$(LANE_DIR) \
  PLATFORM_DIR=$(FLOW_PLATFORM) TECH_LEF=$(FLOW_TECH_LEF) CELL_LEF=$(FLOW_CELL_LEF) MACRO_LEFS="$(FLOW_MACRO_LEFS)"

# Parasitics of the routed lane
# The timing views of a routed lane read sign-off's own extraction of the lane, so that the top is timed by the
# wires that sign-off times the lane by. The router's extraction made clock-to-output up to 87 ps shorter.
# The extraction runs in a folder of its own, because a sign-off run empties its folder, and own-checks holds
# it equal to that of the lane's whole sign-off run.
LANE_EXTRACT_DIR := $(LANE_DIR)/extract
SIGNOFF_VERSION = $(shell $(SIGNOFF) --version)
LANE_ROUTED := $(filter %/final.odb,$(LANE_VIEW_SOURCE))
lane_view_spef = $(if $(LANE_ROUTED),$(if $(filter lef,$(1)),,$(LANE_EXTRACT_DIR)/parasitics/$(1).spef))

$(LANE_DIR)/stamps/extract.hash: $(LANE_DIR)/final.def FORCE
	$(call flow_stamp,$(LANE_DIR)/final.def $(LANE_CONFIG) signoff/lsync_lane$(GRADE_SUFFIX).limits.toml design.json designs/$(LANE_LEVEL).json,$(SIGNOFF_VERSION))

$(foreach corner,$(LANE_CORNERS),$(LANE_EXTRACT_DIR)/parasitics/$(corner).spef): $(LANE_DIR)/stamps/extract.hash
	@echo "flow: lane parasitics by sign-off's extraction"
	@if $(SIGNOFF) run $(LANE_CONFIG) --only parasitics -j $(TOOL_THREADS) --out $(LANE_EXTRACT_DIR) \
	  > $(LANE_DIR)/logs/extract.log 2>&1; then \
	  tail -1 $(LANE_DIR)/logs/extract.log; \
	else \
	  tail -30 $(LANE_DIR)/logs/extract.log; rm -f $(LANE_DIR)/stamps/extract.hash; exit 1; \
	fi
	@for spef in $(foreach corner,$(LANE_CORNERS),$(LANE_EXTRACT_DIR)/parasitics/$(corner).spef); do \
	  test -s $$spef || { echo "flow: sign-off wrote no $$spef"; rm -f $(LANE_DIR)/stamps/extract.hash; exit 1; }; \
	  touch $$spef; \
	done

# Hold the views' parasitics to the lane's whole sign-off run
# The two extractions must equal each other line for line, the date aside. The bad twin changes one
# capacitance and must fail.
LANE_SIGNOFF_SPEF_DIR ?= $(LANE_DIR)/signoff/parasitics
LANE_EXTRACT_SPEF_DIR ?= $(LANE_EXTRACT_DIR)/parasitics
.PHONY: check-lane-extract check-lane-extract-bad
check-lane-extract:
	@for corner in $(LANE_CORNERS); do \
	  for spef in $(LANE_SIGNOFF_SPEF_DIR)/$$corner.spef $(LANE_EXTRACT_SPEF_DIR)/$$corner.spef; do \
	    test -s $$spef || { echo "lane extraction: $$spef is missing"; exit 1; }; \
	  done; \
	  mkdir -p $(CHECKS_DIR)/extract; \
	  grep -v '^\*DATE' $(LANE_SIGNOFF_SPEF_DIR)/$$corner.spef > $(CHECKS_DIR)/extract/signoff.spef; \
	  grep -v '^\*DATE' $(LANE_EXTRACT_SPEF_DIR)/$$corner.spef > $(CHECKS_DIR)/extract/views.spef; \
	  if cmp -s $(CHECKS_DIR)/extract/signoff.spef $(CHECKS_DIR)/extract/views.spef; then \
	    echo "lane extraction: $$corner equals the whole sign-off run's ($$(grep -c '^\*D_NET' $(LANE_EXTRACT_SPEF_DIR)/$$corner.spef) nets)"; \
	  else \
	    echo "lane extraction: $$corner differs from the whole sign-off run's"; exit 1; \
	  fi; \
	done
check-lane-extract-bad:
	@rm -rf $(CHECKS_DIR)/extract_bad && mkdir -p $(CHECKS_DIR)/extract_bad
	@for corner in $(LANE_CORNERS); do cp $(LANE_EXTRACT_SPEF_DIR)/$$corner.spef $(CHECKS_DIR)/extract_bad/; done
	@awk '!done && /^\*CAP/ {print; getline; $$NF = $$NF * 1.01; done = 1} {print}' \
	  $(LANE_EXTRACT_SPEF_DIR)/slow_1p08V_125C.spef > $(CHECKS_DIR)/extract_bad/slow_1p08V_125C.spef
	@if $(MAKE) --no-print-directory check-lane-extract LANE_EXTRACT_SPEF_DIR=$(CHECKS_DIR)/extract_bad; then \
	  echo "lane extraction: passed a changed capacitance"; exit 1; \
	else \
	  echo "lane extraction: fails a changed capacitance, as it must"; \
	fi

# $(1): view (lef or a corner), $(2): its file, $(3): its libraries
define lane_view
$(LANE_DIR)/stamps/view_$(1).hash: $(LANE_VIEW_SOURCE) $(call lane_view_spef,$(1)) FORCE
	$$(call flow_stamp,$(LANE_VIEW_SOURCE) $(call lane_view_spef,$(1)) flow/top/abstract.tcl flow/common/stage.tcl $(LANE_SDC_FILES) $(3),$(VIEW_ENV) ABSTRACT_VIEW=$(1) $$(PNR_VERSION))

$(2): $(LANE_DIR)/stamps/view_$(1).hash
	@mkdir -p $(LANE_DIR)/logs
	@echo "flow: lane $(1) view"
	@if $(VIEW_ENV) ABSTRACT_VIEW=$(1) ABSTRACT_LIBS="$(3)" ABSTRACT_SPEF="$(call lane_view_spef,$(1))" \
	  $$(TOP_PNR_RUN) flow/top/abstract.tcl > $(LANE_DIR)/logs/view_$(1).log 2>&1; then \
	  grep '^flow:' $(LANE_DIR)/logs/view_$(1).log; \
	else \
	  tail -30 $(LANE_DIR)/logs/view_$(1).log; rm -f $$@; exit 1; \
	fi
endef

# The top reads its SRAMs by the kit's own views at every corner, as sign-off does.
TOP_SLOW_LIBS := $(FLOW_SLOW_LIBS)
TOP_FAST_LIBS := $(FLOW_FAST_LIBS)

$(eval $(call lane_view,lef,$(LANE_LEF),))
$(foreach corner,$(LANE_CORNERS),$(eval $(call lane_view,$(corner),$(LANE_DIR)/lsync_lane_$(corner).lib,$(call corner_libs,$(corner)))))

# Top synthesis
# The settings are the lane's, with the lane's slow view as one more library.
TOP_SYNTH_ENV = SYNTH_TOP=lsync_top SYNTH_OUT_DIR=$(TOP_DIR) SYNTH_THREADS=$(TOP_THREADS) \
  SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_LIBS="$(TOP_SLOW_LIBS) $(LANE_SLOW_LIB)" SYNTH_TECH_LEF=$(FLOW_TECH_LEF) \
  SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_CLOCK_GATE=$(FLOW_CLOCK_GATE)

$(TOP_DIR)/stamps/synth.hash: $(LANE_SLOW_LIB) FORCE
	$(call flow_stamp,rtl/rtl.f $(TOP_RTL) $(TOP_SDC_FILES) $(LANE_SLOW_LIB) $(SYNTH_SCRIPT),$(TOP_SYNTH_ENV) $(SYNTH_VERSION))

$(TOP_DIR)/synth.v: $(TOP_DIR)/stamps/synth.hash
	@mkdir -p $(TOP_DIR)/logs
	@echo "flow: top synthesis"
	@start=$$(date +%s); \
	if $(TOP_SYNTH_ENV) $(SYNTH_RUN) > $(TOP_DIR)/logs/synth.log 2>&1; then \
	  echo $$(( $$(date +%s) - start )) > $(TOP_DIR)/logs/synth.seconds; \
	  grep '^synthesis:' $(TOP_DIR)/logs/synth.log; \
	  echo "flow: top synthesis took $$(cat $(TOP_DIR)/logs/synth.seconds) s"; \
	else \
	  tail -30 $(TOP_DIR)/logs/synth.log; rm -f $@; exit 1; \
	fi

# Top stages
TOP_ENV = FLOW_TOP=lsync_top FLOW_DIR=$(TOP_DIR) FLOW_SDC=$(TOP_SDC) \
  FLOW_NETLIST=$(TOP_DIR)/synth.v PLATFORM_DIR=$(FLOW_PLATFORM) \
  TECH_LEF=$(FLOW_TECH_LEF) CELL_LEF=$(FLOW_CELL_LEF) \
  MACRO_LEFS="$(FLOW_MACRO_LEFS) $(LANE_LEF)" SLOW_LIBS="$(TOP_SLOW_LIBS) $(LANE_SLOW_LIB)" \
  FAST_LIBS="$(TOP_FAST_LIBS) $(LANE_FAST_LIB)" SHIFT_SDC=$(TOP_SHIFT_SDC) $(call grade_settings_env,top)
TOP_STAGE_INPUTS := $(LANE_LEF) $(LANE_SLOW_LIB) $(LANE_FAST_LIB) $(TOP_SCRIPTS) $(TOP_SDC_FILES)

# $(1): stage, $(2): its input, $(3): its result, $(4): other files that it reads
define top_stage
$(TOP_DIR)/stamps/$(1).hash: $(2) $(LANE_LEF) $(LANE_SLOW_LIB) $(LANE_FAST_LIB) FORCE
	$$(call flow_stamp,$(2) flow/top/$(1).tcl $(TOP_STAGE_INPUTS) $(4),$(TOP_ENV) $$(PNR_VERSION))

$(3): $(TOP_DIR)/stamps/$(1).hash
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "flow: top $(1)"
	@start=$$$$(date +%s); \
	if $(TOP_ENV) FLOW_STAGE=$(1) FLOW_INPUT=$(2) $$(TOP_PNR_RUN) flow/top/$(1).tcl > $(TOP_DIR)/logs/$(1).log 2>&1; then \
	  echo $$$$(( $$$$(date +%s) - start )) > $(TOP_DIR)/logs/$(1).seconds; \
	  grep '^flow:' $(TOP_DIR)/logs/$(1).log; \
	  echo "flow: top $(1) took $$$$(cat $(TOP_DIR)/logs/$(1).seconds) s"; \
	else \
	  tail -30 $(TOP_DIR)/logs/$(1).log; rm -f $$@; exit 1; \
	fi
endef

$(eval $(call top_stage,floorplan,$(TOP_DIR)/synth.v,$(TOP_DIR)/floorplan.odb,flow/common/floorplan.tcl))
$(eval $(call top_stage,macro,$(TOP_DIR)/floorplan.odb,$(TOP_DIR)/macro.odb,flow/common/floorplan.tcl))
$(eval $(call top_stage,pins,$(TOP_DIR)/macro.odb,$(TOP_DIR)/pins.odb,flow/common/floorplan.tcl))
$(eval $(call top_stage,scan_swap,$(TOP_DIR)/pins.odb,$(TOP_DIR)/scan_swap.odb,flow/common/scan_swap.tcl flow/common/scan.tcl))
$(eval $(call top_stage,grid,$(TOP_DIR)/scan_swap.odb,$(TOP_DIR)/grid.odb,flow/common/floorplan.tcl))
$(eval $(call top_stage,global_place,$(TOP_DIR)/grid.odb,$(TOP_DIR)/global_place.odb,flow/common/place.tcl))
$(eval $(call top_stage,pipelines,$(TOP_DIR)/global_place.odb,$(TOP_DIR)/pipelines.odb))
$(eval $(call top_stage,scan_stitch,$(TOP_DIR)/pipelines.odb,$(TOP_DIR)/scan_stitch.odb,flow/common/scan.tcl flow/common/spares.tcl))
$(eval $(call top_stage,detail_place,$(TOP_DIR)/scan_stitch.odb,$(TOP_DIR)/detail_place.odb,flow/common/detail_place.tcl flow/common/place.tcl flow/common/floorplan.tcl))
$(eval $(call top_stage,timing,$(TOP_DIR)/detail_place.odb,$(TOP_DIR)/reports/timing.rpt,flow/common/timing.tcl))

# Clock tree, repair, routing and final views
TOP_STAGE_INPUTS += flow/top/corners.tcl flow/common/corners.tcl tools/top_hooks.tcl
$(eval $(call top_stage,clock_tree,$(TOP_DIR)/detail_place.odb,$(TOP_DIR)/clock_tree.odb))
$(eval $(call top_stage,shift_hold,$(TOP_DIR)/clock_tree.odb,$(TOP_DIR)/shift_hold.odb,flow/common/shift_hold.tcl))
$(eval $(call top_stage,global_route,$(TOP_DIR)/shift_hold.odb,$(TOP_DIR)/global_route.odb))
$(eval $(call top_stage,detail_route,$(TOP_DIR)/global_route.odb,$(TOP_DIR)/detail_route.odb))
$(eval $(call top_stage,eco,$(TOP_DIR)/detail_route.odb,$(TOP_DIR)/eco.odb,flow/common/routed.tcl))
$(eval $(call top_stage,final,$(TOP_DIR)/eco.odb,$(TOP_DIR)/final.odb))

# GDS merge
# The kit's cells, the SRAMs and the routed lanes are merged into the routed top by KLayout.
TOP_CELL_GDS := $(FLOW_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach sram,$(FLOW_SRAMS),$(FLOW_KIT)/sg13g2_sram/gds/$(sram).gds) $(LANE_DIR)/final.gds

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(TOP_CELL_GDS) flow/common/stream.py
	@echo "flow: top GDS"
	@if $(TOP_ENV) STREAM_DEF=$(TOP_DIR)/final.def STREAM_GDS=$(TOP_DIR)/final.part.gds STREAM_CELL_GDS="$(TOP_CELL_GDS)" \
	  STREAM_MAP=$(FLOW_PLATFORM)/sg13g2.map STREAM_PORTS=$$(awk '/^PINS /{print $$2}' $(TOP_DIR)/final.def) \
	  klayout -zz -r flow/common/stream.py > $(TOP_DIR)/logs/stream.log 2>&1; then \
	  mv -f $(TOP_DIR)/final.part.gds $@; grep '^stream:' $(TOP_DIR)/logs/stream.log; \
	else \
	  tail -30 $(TOP_DIR)/logs/stream.log; rm -f $(TOP_DIR)/final.part.gds; exit 1; \
	fi

$(TOP_DIR)/final.png: $(TOP_DIR)/final.odb flow/top/picture.tcl
	@echo "flow: top final picture"
	@if $(TOP_ENV) FLOW_INPUT=$(TOP_DIR)/final.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD_RUN) flow/top/picture.tcl > $(TOP_DIR)/logs/final_picture.log 2>&1; then \
	  echo "flow: wrote $@"; \
	else \
	  tail -30 $(TOP_DIR)/logs/final_picture.log; rm -f $@; exit 1; \
	fi

# Sign-off
# The lane must have had its own whole run first, because the top's levels check reads it.
TOP_SIGNOFF_ONLY ?=
.PHONY: top-route top-signoff
top-route: $(TOP_DIR)/final.gds $(TOP_DIR)/final.png
top-signoff: top-route $(LANE_LIBS)
	$(SIGNOFF) run $(TOP_CONFIG) -j $(TOOL_THREADS) --out $(TOP_DIR)/signoff $(SIGNOFF_FLAGS) \
	  $(if $(TOP_SIGNOFF_ONLY),--only $(TOP_SIGNOFF_ONLY))

# Picture of the placed top
TOP_OPENROAD_RUN = openroad -threads $(TOP_THREADS) -no_splash -exit

$(TOP_DIR)/place.png: $(TOP_DIR)/detail_place.odb flow/top/picture.tcl
	@echo "flow: top picture"
	@if $(TOP_ENV) FLOW_INPUT=$(TOP_DIR)/detail_place.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD_RUN) flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1; then \
	  echo "flow: wrote $@"; \
	else \
	  tail -30 $(TOP_DIR)/logs/picture.log; rm -f $@; exit 1; \
	fi

# Crossing budget
# Every cut across an SRAM row, the clock channel, the lane row and the bank channel must keep a quarter of
# its tracks spare on the global route. The bad twin asks for 99% spare and must fail.
TOP_BUDGET_RUN = $(TOP_ENV) BUDGET_ODB=$(TOP_DIR)/global_route.odb $(TOP_PNR_RUN) scripts/crossing_budget.tcl
.PHONY: top-budget top-budget-bad
top-budget: $(TOP_DIR)/global_route.odb
	@BUDGET_REPORT=$(TOP_DIR)/reports/crossing_budget.rpt $(TOP_BUDGET_RUN) | grep -v '^read\|^generated'
top-budget-bad: $(TOP_DIR)/global_route.odb
	@if BUDGET_SPARE=0.99 BUDGET_REPORT=$(TOP_DIR)/reports/crossing_budget_bad.rpt $(TOP_BUDGET_RUN) > /dev/null; then \
	  echo "crossing budget: passed a 99% spare demand"; exit 1; \
	else \
	  echo "crossing budget: fails a 99% spare demand, as it must"; \
	fi

.PHONY: lane-views top-synth top-floorplan top-place
lane-views: $(LANE_LEF) $(LANE_LIBS)
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/grid.odb
top-place: $(TOP_DIR)/reports/timing.rpt $(TOP_DIR)/place.png $(LANE_LIBS)

# Placed cells by kind
.PHONY: census
CENSUS_TOP_DIR ?= $(TOP_DIR)
census: $(CENSUS_TOP_DIR)/final.odb $(LANE_DIR)/final.odb
	@for level in $(LANE_DIR) $(CENSUS_TOP_DIR); do \
	  CENSUS_ODB=$$level/final.odb CENSUS_REPORT=$$level/reports/census.rpt $(TOP_PNR_RUN) scripts/cell_census.tcl \
	    | grep '^census:' && cat $$level/reports/census.rpt || exit 1; \
	done
