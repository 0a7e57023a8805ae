# SYSREF edge counter ECO

# ECO_START_DIR holds the released top whose routed database the ECO starts from, and ECO_LANE_DIR the lane
# views that it was built with. The ECO reads both as they are and never rebuilds them.
ECO_START_DIR ?= $(TOP_DIR)
ECO_LANE_DIR ?= $(LANE_DIR)
ECO_LANE_LEF = $(ECO_LANE_DIR)/lsync_lane.lef
ECO_LANE_SLOW_LIB = $(ECO_LANE_DIR)/lsync_lane_slow_1p08V_125C.lib
ECO_LANE_FAST_LIB = $(ECO_LANE_DIR)/lsync_lane_fast_1p32V_m40C.lib
ECO_DIR := $(BUILD)/lsync_top_eco
ECO_NAME := sysref_count
ECO_PREFIX := eco_sysref
ECO_SOURCE ?= eco-sysref-source
ECO_RTL_DIR ?= $(BUILD)/eco/$(ECO_NAME)/rtl
ECO_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(TOP_RTL))
ECO_SCRIPTS := flow/eco/common.tcl flow/common/routed.tcl flow/eco/settings.tcl flow/common/stage.tcl flow/top/settings.tcl flow/top/corners.tcl flow/common/corners.tcl \
  flow/common/scan.tcl tools/top_hooks.tcl
ECO_VIEWS = $(ECO_LANE_LEF) $(ECO_LANE_SLOW_LIB) $(ECO_LANE_FAST_LIB) $(TOP_SDC) constraints/lsync_top.shift.sdc \
  constraints/lsync_common.sdc

-include tools/eco.mk

# Copy the start
# The start is copied once, so that a rebuild of the release leaves this ECO's start as it was until the
# release's files change.
ECO_START_FILES := final.odb final.def final.v synth.v

$(ECO_DIR)/stamps/start.hash: FORCE
	$(call flow_stamp,$(addprefix $(ECO_START_DIR)/,$(ECO_START_FILES)),$(ECO_START_DIR))

$(ECO_DIR)/start.odb: $(ECO_DIR)/stamps/start.hash
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "flow: ECO start from $(ECO_START_DIR)"
	@cp -f $(ECO_START_DIR)/synth.v $(ECO_DIR)/start_synth.v
	@cp -f $(ECO_START_DIR)/final.v $(ECO_DIR)/start.v
	@cp -f $(ECO_START_DIR)/final.def $(ECO_DIR)/start.def
	@cp -f $(ECO_START_DIR)/final.odb $@.part && mv -f $@.part $@

# Synthesize the patched top
$(ECO_DIR)/stamps/synth.hash: $(ECO_SOURCE) FORCE
	$(call flow_stamp,$(ECO_RTL) $(TOP_SDC) constraints/lsync_common.sdc $(ECO_LANE_SLOW_LIB) $(SYNTH_SCRIPT),$(ECO_SYNTH_ENV) $(SYNTH_VERSION))

# Find the changed logic
ECO_CONES_INPUTS = $(ECO_DIR)/synth.v $(ECO_DIR)/start_synth.v $(ECO_DIR)/start.v flow/eco/cones.py \
  $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS) $(ECO_LANE_LEF) $(call flow_cell_lib,slow_1p08V_125C)

$(ECO_DIR)/stamps/cones.hash: $(ECO_DIR)/synth.v $(ECO_DIR)/start.odb FORCE
	$(call flow_stamp,$(ECO_CONES_INPUTS),$(ECO_PREFIX) $(ECO_SOLVER))

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/stamps/cones.hash
	@echo "flow: ECO changed logic"
	@start=$$(date +%s); \
	if python3 flow/eco/cones.py --old $(ECO_DIR)/start_synth.v --new $(ECO_DIR)/synth.v --routed $(ECO_DIR)/start.v \
	  --lef $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS) $(ECO_LANE_LEF) --liberty $(call flow_cell_lib,slow_1p08V_125C) \
	  --prefix $(ECO_PREFIX) --solver "$(ECO_SOLVER)" --patch $@.part --report $(ECO_DIR)/reports/eco_cones.rpt \
	  > $(ECO_DIR)/logs/cones.log 2>&1; then \
	  mv -f $@.part $@; echo $$(( $$(date +%s) - start )) > $(ECO_DIR)/logs/cones.seconds; \
	  grep '^eco:' $(ECO_DIR)/logs/cones.log; \
	  echo "flow: ECO changed logic took $$(cat $(ECO_DIR)/logs/cones.seconds) s"; \
	else \
	  tail -30 $(ECO_DIR)/logs/cones.log; rm -f $@.part; exit 1; \
	fi

# Stages on the routed database
ECO_ENV = FLOW_TOP=lsync_top FLOW_DIR=$(ECO_DIR) FLOW_SDC=$(TOP_SDC) SHIFT_SDC=constraints/lsync_top.shift.sdc \
  PLATFORM_DIR=$(FLOW_PLATFORM) TECH_LEF=$(FLOW_TECH_LEF) CELL_LEF=$(FLOW_CELL_LEF) \
  MACRO_LEFS="$(FLOW_MACRO_LEFS) $(ECO_LANE_LEF)" SLOW_LIBS="$(TOP_SLOW_LIBS) $(ECO_LANE_SLOW_LIB)" \
  FAST_LIBS="$(TOP_FAST_LIBS) $(ECO_LANE_FAST_LIB)" ECO_PATCH=$(ECO_DIR)/patch.tcl \
  ECO_START_CELLS=$(ECO_DIR)/start_cells.txt ECO_START_FILL=$(ECO_DIR)/start_fill.txt

# $(1): stage, $(2): its input, $(3): its result, $(4): other files that it reads
define eco_stage
$(ECO_DIR)/stamps/$(1).hash: $(2) $(4) FORCE
	$$(call flow_stamp,$(2) $(4) flow/eco/$(1).tcl $(ECO_SCRIPTS) $(ECO_VIEWS),$(ECO_ENV) $$(PNR_VERSION))

$(3): $(ECO_DIR)/stamps/$(1).hash
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "flow: ECO $(1)"
	@start=$$$$(date +%s); \
	if $(ECO_ENV) FLOW_STAGE=$(1) FLOW_INPUT=$(2) $$(TOP_PNR_RUN) flow/eco/$(1).tcl > $(ECO_DIR)/logs/$(1).log 2>&1; then \
	  echo $$$$(( $$$$(date +%s) - start )) > $(ECO_DIR)/logs/$(1).seconds; \
	  grep '^flow:' $(ECO_DIR)/logs/$(1).log; \
	  echo "flow: ECO $(1) took $$$$(cat $(ECO_DIR)/logs/$(1).seconds) s"; \
	else \
	  tail -30 $(ECO_DIR)/logs/$(1).log; rm -f $$@; exit 1; \
	fi
endef

$(eval $(call eco_stage,insert,$(ECO_DIR)/start.odb,$(ECO_DIR)/insert.odb,$(ECO_DIR)/patch.tcl))
$(eval $(call eco_stage,route,$(ECO_DIR)/insert.odb,$(ECO_DIR)/route.odb))
$(eval $(call eco_stage,repair,$(ECO_DIR)/route.odb,$(ECO_DIR)/repair.odb))
$(eval $(call eco_stage,final,$(ECO_DIR)/repair.odb,$(ECO_DIR)/final.odb))

# GDS merge
ECO_CELL_GDS = $(filter-out $(LANE_DIR)/final.gds,$(TOP_CELL_GDS)) $(ECO_LANE_DIR)/final.gds

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/common/stream.py
	@echo "flow: ECO GDS"
	@if $(ECO_ENV) STREAM_DEF=$(ECO_DIR)/final.def STREAM_GDS=$(ECO_DIR)/final.part.gds STREAM_CELL_GDS="$(ECO_CELL_GDS)" \
	  STREAM_MAP=$(FLOW_PLATFORM)/sg13g2.map STREAM_PORTS=$$(awk '/^PINS /{print $$2}' $(ECO_DIR)/final.def) \
	  klayout -zz -r flow/common/stream.py > $(ECO_DIR)/logs/stream.log 2>&1; then \
	  mv -f $(ECO_DIR)/final.part.gds $@; grep '^stream:' $(ECO_DIR)/logs/stream.log; \
	else \
	  tail -30 $(ECO_DIR)/logs/stream.log; rm -f $(ECO_DIR)/final.part.gds; exit 1; \
	fi

# List the changes
# The list fails on a moved start cell or on a change that no stage gave a reason for.
$(ECO_DIR)/reports/eco_changes.rpt: $(ECO_DIR)/final.odb $(ECO_DIR)/start.odb flow/eco/changes.py
	@echo "flow: ECO change list"
	@python3 flow/eco/changes.py --start $(ECO_DIR)/start.def --final $(ECO_DIR)/final.def \
	  --reports $(ECO_DIR)/reports --report $@

# Frozen list and goals
# The except list and the goals of the sign-off configuration follow from the changed logic report, so a new
# start needs make eco-sysref-frozen and a commit of the result. The check fails on a stale configuration,
# and its bad twin must fail on a copy that lacks one removed cell.
ECO_CONFIG := signoff/lsync_top_eco_sysref.toml
eco_frozen = python3 flow/eco/frozen_config.py --report $(ECO_DIR)/reports/eco_cones.rpt --config $(1)

.PHONY: eco-sysref-frozen eco-sysref-frozen-check eco-sysref-frozen-check-bad
eco-sysref-frozen: $(ECO_DIR)/patch.tcl
	$(call eco_frozen,$(ECO_CONFIG))

eco-sysref-frozen-check: $(ECO_DIR)/patch.tcl
	$(call eco_frozen,$(ECO_CONFIG)) --check

eco-sysref-frozen-check-bad: $(ECO_DIR)/patch.tcl
	@awk '/^  "_/ && !done { done = 1; next } { print }' $(ECO_CONFIG) > $(ECO_DIR)/frozen_bad.toml
	@echo "frozen: checking a configuration without one removed cell, expected to fail"
	@if $(call eco_frozen,$(ECO_DIR)/frozen_bad.toml) --check; then \
	  echo "frozen: a stale except list passed"; exit 1; \
	fi
	@echo "frozen: the stale list is found, as it must be"

# Sign-off of the ECO
# Own checks and hand-off views of the ECO'd top read sign-off's files from ECO_SIGNOFF_DIR.
ECO_SIGNOFF_ONLY ?=
ECO_SIGNOFF_DIR := $(ECO_DIR)/signoff
.PHONY: eco-sysref-count eco-sysref-signoff
eco-sysref-count: $(ECO_DIR)/final.gds $(ECO_DIR)/reports/eco_changes.rpt
# The typical lane view is needed by sign-off alone, so the top's layout stages do not make it.
eco-sysref-signoff: eco-sysref-count $(LANE_LIBS)
	$(SIGNOFF) run $(ECO_CONFIG) -j $(TOOL_THREADS) --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_FLAGS) \
	  $(if $(ECO_SIGNOFF_ONLY),--only $(ECO_SIGNOFF_ONLY))

# Picture of the changed region
# The picture reads the ECO's files as they are and has no prerequisites, so that drawing it never starts the
# ECO stages again. Run make eco-sysref-count first.
ECO_PICTURE ?= $(ECO_DIR)/reports/eco_region.png
ECO_PICTURE_WIDTH ?= 700

.PHONY: eco-sysref-picture
eco-sysref-picture:
	@mkdir -p $(dir $(ECO_PICTURE)) && rm -f $(ECO_PICTURE)
	python3 scripts/eco_picture.py --start $(ECO_DIR)/start.def --final $(ECO_DIR)/final.def \
	  --changes $(ECO_DIR)/reports/eco_changes.rpt --cell-lef $(FLOW_CELL_LEF) \
	  --macro-lef $(FLOW_MACRO_LEFS) $(ECO_LANE_LEF) --width $(ECO_PICTURE_WIDTH) --out $(ECO_PICTURE)
