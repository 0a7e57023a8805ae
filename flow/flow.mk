# Layout stages

FLOW_HOME ?= /opt/orfs/flow
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# Physical views are the ones that sign-off reads: the platform's technology, cells and SRAMs where it has
# them, and the kit's SRAMs where it has none.
flow_view = $(firstword $(wildcard $(FLOW_PLATFORM)/$(1) $(FLOW_KIT)/sg13g2_sram/$(1)) $(FLOW_PLATFORM)/$(1))
FLOW_TECH_LEF := $(FLOW_PLATFORM)/lef/sg13g2_tech.lef
FLOW_CELL_LEF := $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef
FLOW_MACRO_LEFS := $(foreach sram,$(FLOW_SRAMS),$(call flow_view,lef/$(sram).lef))

# Timing views of a corner
# Every timer of the project reads these, as sign-off does: the platform's copy of the cells' Liberty
# (revision 0.1.3) and the kit's SRAM views. The kit's own copy of the cells' Liberty (revision 0.1.4) gives
# input pins up to 11% more capacitance, which made one lane path 0.27 ns slower than in sign-off.
# The kit has no SRAM view at fast_1p32V_m40C, so the SRAMs' m55C view stands in.
flow_cell_lib = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_$(1).lib
flow_sram_lib = $(FLOW_KIT)/sg13g2_sram/lib/$(1)_$(subst m40C,m55C,$(2)).lib
flow_libs = $(call flow_cell_lib,$(1)) $(foreach sram,$(FLOW_SRAMS),$(call flow_sram_lib,$(sram),$(1)))
FLOW_SLOW_LIBS := $(call flow_libs,slow_1p08V_125C)
FLOW_FAST_LIBS := $(call flow_libs,fast_1p32V_m40C)

# Scan flops, lockup latches and delay cells are added by the layout stages, never by synthesis.
FLOW_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp
FLOW_CLOCK_GATE := sg13g2_slgcp_1

# Missing RTL files are dropped here, so a level fails only on the modules that it really lacks.
RTL_FILES := $(wildcard $(shell cat rtl/rtl.f))

.PHONY: FORCE
FORCE:

# Write a stamp that changes only with the content of its inputs
# $(1): input files, $(2): settings that the stage also depends on
define flow_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.files || { rm -f $@.files; exit 1; }
	@{ echo '$(2)'; cat $@.files; } | sha256sum > $@.next
	@rm -f $@.files
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

# Constraints that every mode's file reads
SDC_SHARED := constraints/lsync_clocks.sdc constraints/lsync_common.sdc

# Grade and respin settings
# A grade's or a respin's own settings are read after the release's and change only what they name. A respin
# of a grade reads the grade's settings from its own file.
grade_settings = $(if $(RESPIN),flow/$(1)/respin_$(RESPIN).tcl,$(if $(GRADE),flow/$(1)/grade_$(GRADE).tcl))
grade_settings_env = $(if $(GRADE)$(RESPIN),FLOW_GRADE_SETTINGS=$(call grade_settings,$(1)))

# Lane
LANE_DIR := $(BUILD)/lsync_lane
LANE_SDC ?= constraints/lsync_lane$(GRADE_SUFFIX).func.sdc
LANE_SHIFT_SDC ?= constraints/lsync_lane$(GRADE_SUFFIX).shift.sdc
LANE_SDC_FILES := $(sort $(LANE_SDC) $(LANE_SHIFT_SDC) constraints/lsync_lane.func.sdc constraints/lsync_lane.shift.sdc $(SDC_SHARED))
LANE_CONFIG := signoff/$(LANE_LEVEL).toml
LANE_SCRIPTS := flow/common/stage.tcl flow/lane/settings.tcl $(call grade_settings,lane)

# A respin synthesizes the patched copy of the sources that its release holds.
LANE_RTL = $(if $(RESPIN),$(RESPIN_FULL_RTL),$(RTL_FILES))
LANE_SYNTH_ENV = SYNTH_TOP=lsync_lane SYNTH_OUT_DIR=$(LANE_DIR) SYNTH_THREADS=$(TOOL_THREADS) \
  SYNTH_RTL="$(LANE_RTL)" SYNTH_SDC=$(LANE_SDC) SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_LIBS="$(FLOW_SLOW_LIBS)" SYNTH_TECH_LEF=$(FLOW_TECH_LEF) \
  SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_CLOCK_GATE=$(FLOW_CLOCK_GATE)

LANE_ENV = FLOW_TOP=lsync_lane FLOW_DIR=$(LANE_DIR) FLOW_SDC=$(LANE_SDC) \
  FLOW_NETLIST=$(LANE_DIR)/synth.v PLATFORM_DIR=$(FLOW_PLATFORM) \
  TECH_LEF=$(FLOW_TECH_LEF) CELL_LEF=$(FLOW_CELL_LEF) \
  MACRO_LEFS="$(FLOW_MACRO_LEFS)" SLOW_LIBS="$(FLOW_SLOW_LIBS)" FAST_LIBS="$(FLOW_FAST_LIBS)" \
  SHIFT_SDC=$(LANE_SHIFT_SDC) FLOW_HOOKS=$(PNR_HOOK_DIR) $(call grade_settings_env,lane)

$(LANE_DIR)/stamps/synth.hash: FORCE
	$(call flow_stamp,rtl/rtl.f $(LANE_RTL) $(LANE_SDC_FILES) $(SYNTH_SCRIPT),$(LANE_SYNTH_ENV) $(SYNTH_VERSION))

$(LANE_DIR)/synth.v: $(LANE_DIR)/stamps/synth.hash
	@mkdir -p $(LANE_DIR)/logs
	@echo "flow: lane synthesis"
	@start=$$(date +%s); \
	if $(LANE_SYNTH_ENV) $(SYNTH_RUN) > $(LANE_DIR)/logs/synth.log 2>&1; then \
	  echo $$(( $$(date +%s) - start )) > $(LANE_DIR)/logs/synth.seconds; \
	  grep '^synthesis:' $(LANE_DIR)/logs/synth.log; \
	  echo "flow: lane synthesis took $$(cat $(LANE_DIR)/logs/synth.seconds) s"; \
	else \
	  tail -30 $(LANE_DIR)/logs/synth.log; rm -f $@; exit 1; \
	fi

# $(1): stage, $(2): its input, $(3): its result, $(4): other files that it reads
define lane_stage
$(LANE_DIR)/stamps/$(1).hash: $(2) FORCE
	$$(call flow_stamp,$(2) flow/lane/$(1).tcl $(LANE_SCRIPTS) $(LANE_SDC_FILES) $(4) $(PNR_HOOKS),$(LANE_ENV) $$(PNR_VERSION))

$(3): $(LANE_DIR)/stamps/$(1).hash
	@mkdir -p $(LANE_DIR)/logs $(LANE_DIR)/reports
	@echo "flow: lane $(1)"
	@start=$$$$(date +%s); \
	if $(LANE_ENV) FLOW_STAGE=$(1) FLOW_INPUT=$(2) $$(PNR_RUN) flow/lane/$(1).tcl > $(LANE_DIR)/logs/$(1).log 2>&1; then \
	  echo $$$$(( $$$$(date +%s) - start )) > $(LANE_DIR)/logs/$(1).seconds; \
	  grep '^flow:' $(LANE_DIR)/logs/$(1).log; \
	  echo "flow: lane $(1) took $$$$(cat $(LANE_DIR)/logs/$(1).seconds) s"; \
	else \
	  tail -30 $(LANE_DIR)/logs/$(1).log; rm -f $$@; exit 1; \
	fi
endef

$(eval $(call lane_stage,floorplan,$(LANE_DIR)/synth.v,$(LANE_DIR)/floorplan.odb,flow/common/floorplan.tcl))
$(eval $(call lane_stage,macro,$(LANE_DIR)/floorplan.odb,$(LANE_DIR)/macro.odb,flow/common/floorplan.tcl))
$(eval $(call lane_stage,scan_swap,$(LANE_DIR)/macro.odb,$(LANE_DIR)/scan_swap.odb,flow/common/scan_swap.tcl flow/common/scan.tcl))
$(eval $(call lane_stage,grid,$(LANE_DIR)/scan_swap.odb,$(LANE_DIR)/grid.odb,flow/common/floorplan.tcl))
$(eval $(call lane_stage,global_place,$(LANE_DIR)/grid.odb,$(LANE_DIR)/global_place.odb,flow/common/place.tcl))
$(eval $(call lane_stage,scan_stitch,$(LANE_DIR)/global_place.odb,$(LANE_DIR)/scan_stitch.odb,flow/common/scan.tcl flow/common/spares.tcl))
$(eval $(call lane_stage,detail_place,$(LANE_DIR)/scan_stitch.odb,$(LANE_DIR)/detail_place.odb,flow/common/detail_place.tcl flow/common/place.tcl flow/common/floorplan.tcl))
$(eval $(call lane_stage,timing,$(LANE_DIR)/detail_place.odb,$(LANE_DIR)/reports/timing.rpt,flow/common/timing.tcl))
LANE_CORNER_SCRIPTS := flow/lane/corners.tcl flow/common/corners.tcl
$(eval $(call lane_stage,clock_tree,$(LANE_DIR)/detail_place.odb,$(LANE_DIR)/clock_tree.odb,$(LANE_CORNER_SCRIPTS)))
$(eval $(call lane_stage,shift_hold,$(LANE_DIR)/clock_tree.odb,$(LANE_DIR)/shift_hold.odb,flow/common/shift_hold.tcl flow/common/corners.tcl $(LANE_SHIFT_SDC)))
$(eval $(call lane_stage,global_route,$(LANE_DIR)/shift_hold.odb,$(LANE_DIR)/global_route.odb,$(LANE_CORNER_SCRIPTS)))
$(eval $(call lane_stage,detail_route,$(LANE_DIR)/global_route.odb,$(LANE_DIR)/detail_route.odb,$(LANE_CORNER_SCRIPTS)))

$(eval $(call lane_stage,final,$(LANE_DIR)/detail_route.odb,$(LANE_DIR)/final.odb,$(LANE_CORNER_SCRIPTS)))

# Lane GDS
# KLayout streams the routed DEF with the cells' and the SRAM's own layouts.
LANE_CELL_GDS := $(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(FLOW_KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
KLAYOUT_RUN = klayout -zz -r

$(LANE_DIR)/final.gds: $(LANE_DIR)/final.odb flow/common/stream.py
	@echo "flow: lane GDS"
	@if $(LANE_ENV) STREAM_DEF=$(LANE_DIR)/final.def STREAM_GDS=$(LANE_DIR)/final.part.gds STREAM_CELL_GDS="$(LANE_CELL_GDS)" \
	  STREAM_MAP=$(FLOW_PLATFORM)/sg13g2.map STREAM_PORTS=$$(awk '/^PINS /{print $$2}' $(LANE_DIR)/final.def) \
	  $(KLAYOUT_RUN) flow/common/stream.py > $(LANE_DIR)/logs/stream.log 2>&1; then \
	  mv -f $(LANE_DIR)/final.part.gds $@; grep '^stream:' $(LANE_DIR)/logs/stream.log; \
	else \
	  tail -30 $(LANE_DIR)/logs/stream.log; rm -f $(LANE_DIR)/final.part.gds; exit 1; \
	fi

# Pictures of the lane
OPENROAD_RUN = openroad -threads $(TOOL_THREADS) -no_splash -exit

$(LANE_DIR)/place.png: $(LANE_DIR)/detail_place.odb flow/lane/picture.tcl
	@echo "flow: lane picture"
	@if $(LANE_ENV) FLOW_INPUT=$(LANE_DIR)/detail_place.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) flow/lane/picture.tcl > $(LANE_DIR)/logs/picture.log 2>&1; then \
	  echo "flow: wrote $@"; \
	else \
	  tail -30 $(LANE_DIR)/logs/picture.log; rm -f $@; exit 1; \
	fi

$(LANE_DIR)/final.png: $(LANE_DIR)/final.odb flow/lane/picture.tcl
	@echo "flow: lane routed picture"
	@if $(LANE_ENV) FLOW_INPUT=$(LANE_DIR)/final.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) flow/lane/picture.tcl > $(LANE_DIR)/logs/final_picture.log 2>&1; then \
	  echo "flow: wrote $@"; \
	else \
	  tail -30 $(LANE_DIR)/logs/final_picture.log; rm -f $@; exit 1; \
	fi

# Lane sign-off
# SIGNOFF_FLAGS passes options to both levels' runs, such as --release --record for a release.
LANE_SIGNOFF_DIR := $(LANE_DIR)/signoff
SIGNOFF_FLAGS ?=

.PHONY: lane-synth lane-floorplan lane-place lane-route lane-signoff ci-lane
lane-synth: $(LANE_DIR)/synth.v
lane-floorplan: $(LANE_DIR)/grid.odb
lane-place: $(LANE_DIR)/reports/timing.rpt $(LANE_DIR)/place.png
lane-route: $(LANE_DIR)/final.gds $(LANE_DIR)/final.png
lane-signoff: lane-route
	$(SIGNOFF) run $(LANE_CONFIG) -j $(TOOL_THREADS) --out $(LANE_SIGNOFF_DIR) $(SIGNOFF_FLAGS)
ci-lane: $(LANE_DIR)/scan_stitch.odb
