# Functional ECOs on a routed top

# Each ECO is a set of variables under its own key, and eco_procedure makes its stages, targets and checks
# from them. The key's variables are:
#   DIR        the ECO's build folder
#   START_DIR  the routed top that it starts from, read as it is and never rebuilt
#   LANE_DIR   the lane views that the start was built with
#   RTL        the patched sources, and SOURCE the target that writes them
#   PREFIX     the name prefix of the cells and nets that it adds
#   CONFIG     its sign-off configuration
#   SETTINGS   a file of its own settings, read after flow/eco/settings.tcl, or nothing
# The grade's constraints and settings come with GRADE, as for the release's own stages.
ECO_SCRIPTS := flow/eco/common.tcl flow/common/routed.tcl flow/eco/settings.tcl flow/common/stage.tcl flow/top/settings.tcl \
  flow/top/corners.tcl flow/common/corners.tcl flow/common/scan.tcl tools/top_hooks.tcl $(call grade_settings,top)
ECO_START_FILES := final.odb final.def final.v synth.v
TRIAL_HOOKS := tools/trial_hooks.tcl
SPARE_SCRIPTS := flow/eco/spares.tcl flow/eco/common.tcl flow/common/routed.tcl flow/common/stage.tcl flow/top/settings.tcl \
  flow/top/corners.tcl flow/common/corners.tcl tools/top_hooks.tcl $(TRIAL_HOOKS) $(call grade_settings,top)

-include tools/eco.mk

# $(1): key, $(2): target stem
# Patch a copy of sources. No fuzz is allowed, so a hunk whose context has moved fails instead of landing
# somewhere else.
# $(1): the copy, $(2): patches, $(3): the target that reports a failure, $(4): what the patches apply to
define eco_apply_patches
	@for patch in $(2); do \
	  echo "applying $$patch to $(1)"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- -d $(1) < $$patch \
	    || { echo "$(3): $$patch does not apply to $(4)"; exit 1; }; \
	done
endef

# Copy folders of an earlier patched copy and patch them, in a rule whose target is the copy's stamp
# $(1): the copy, $(2): the folder copied from, $(3): its subfolders, $(4): patches, $(5): the target that reports
# a failure, $(6): what the patches apply to
define eco_patch_copy
	@rm -rf $(addprefix $(1)/,$(3)) $@
	@mkdir -p $(1)
	@cp -r $(addprefix $(2)/,$(3)) $(1)/
	$(call eco_apply_patches,$(1),$(4),$(5),$(6))
	@touch $@
endef

# Views, start and synthesis of an ECO on a routed top
define eco_start
$(1)_LANE_LEF = $$($(1)_LANE_DIR)/lsync_lane.lef
$(1)_LANE_SLOW_LIB = $$($(1)_LANE_DIR)/lsync_lane_slow_1p08V_125C.lib
$(1)_LANE_FAST_LIB = $$($(1)_LANE_DIR)/lsync_lane_fast_1p32V_m40C.lib
$(1)_VIEWS = $$($(1)_LANE_LEF) $$($(1)_LANE_SLOW_LIB) $$($(1)_LANE_FAST_LIB) $$(TOP_SDC) $$(TOP_SHIFT_SDC) \
  constraints/lsync_common.sdc $$($(1)_SETTINGS)
$(1)_BASE_ENV = FLOW_TOP=lsync_top FLOW_DIR=$$($(1)_DIR) FLOW_SDC=$$(TOP_SDC) SHIFT_SDC=$$(TOP_SHIFT_SDC) \
  PLATFORM_DIR=$$(FLOW_PLATFORM) TECH_LEF=$$(FLOW_TECH_LEF) CELL_LEF=$$(FLOW_CELL_LEF) \
  MACRO_LEFS="$$(FLOW_MACRO_LEFS) $$($(1)_LANE_LEF)" SLOW_LIBS="$$(TOP_SLOW_LIBS) $$($(1)_LANE_SLOW_LIB)" \
  FAST_LIBS="$$(TOP_FAST_LIBS) $$($(1)_LANE_FAST_LIB)"
$(1)_ENV = $$($(1)_BASE_ENV)$$(if $$(GRADE)$$(RESPIN), $$(call grade_settings_env,top))

# Copy the start
# The start is copied once, so that a rebuild of the release leaves this ECO's start as it was until the
# release's files change.
$$($(1)_DIR)/stamps/start.hash: FORCE
	$$(call flow_stamp,$$(addprefix $$($(1)_START_DIR)/,$$(ECO_START_FILES)),$$($(1)_START_DIR))

$$($(1)_DIR)/start.odb: $$($(1)_DIR)/stamps/start.hash
	@mkdir -p $$($(1)_DIR)/logs $$($(1)_DIR)/reports
	@echo "flow: ECO start from $$($(1)_START_DIR)"
	@cp -f $$($(1)_START_DIR)/synth.v $$($(1)_DIR)/start_synth.v
	@cp -f $$($(1)_START_DIR)/final.v $$($(1)_DIR)/start.v
	@cp -f $$($(1)_START_DIR)/final.def $$($(1)_DIR)/start.def
	@cp -f $$($(1)_START_DIR)/final.odb $$@.part && mv -f $$@.part $$@

# Synthesize the patched top
$$($(1)_DIR)/stamps/synth.hash: $$($(1)_SOURCE) $$($(1)_LANE_SLOW_LIB) FORCE
	$$(call flow_stamp,$$($(1)_RTL) $$(TOP_SDC) constraints/lsync_common.sdc $$($(1)_LANE_SLOW_LIB) $$(SYNTH_SCRIPT),$$(call eco_synth_env,$(1)) $$(SYNTH_VERSION))

$$(eval $$(call eco_synthesis,$(1)))
endef

# GDS, change list, sign-off and picture of an ECO on a routed top
define eco_finish
# GDS merge
$(1)_CELL_GDS = $$(filter-out $$(LANE_DIR)/final.gds,$$(TOP_CELL_GDS)) $$($(1)_LANE_DIR)/final.gds

$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.odb flow/common/stream.py
	@echo "flow: ECO GDS"
	@if $$($(1)_ENV) STREAM_DEF=$$($(1)_DIR)/final.def STREAM_GDS=$$($(1)_DIR)/final.part.gds STREAM_CELL_GDS="$$($(1)_CELL_GDS)" \
	  STREAM_MAP=$$(FLOW_PLATFORM)/sg13g2.map STREAM_PORTS=$$$$(awk '/^PINS /{print $$$$2}' $$($(1)_DIR)/final.def) \
	  klayout -zz -r flow/common/stream.py > $$($(1)_DIR)/logs/stream.log 2>&1; then \
	  mv -f $$($(1)_DIR)/final.part.gds $$@; grep '^stream:' $$($(1)_DIR)/logs/stream.log; \
	else \
	  tail -30 $$($(1)_DIR)/logs/stream.log; rm -f $$($(1)_DIR)/final.part.gds; exit 1; \
	fi

# List the changes
# The list fails on a moved start cell or on a change that no stage gave a reason for.
$$($(1)_DIR)/reports/eco_changes.rpt: $$($(1)_DIR)/final.odb $$($(1)_DIR)/start.odb flow/eco/changes.py
	@echo "flow: ECO change list"
	@python3 flow/eco/changes.py --start $$($(1)_DIR)/start.def --final $$($(1)_DIR)/final.def \
	  --reports $$($(1)_DIR)/reports --report $$@

# Sign-off of the ECO
# Own checks and hand-off views of the ECO'd top read sign-off's files from the ECO's signoff folder.
.PHONY: $(2)-count $(2)-signoff $(2)-picture
$(2)-count: $$($(1)_DIR)/final.gds $$($(1)_DIR)/reports/eco_changes.rpt

# The typical lane view is needed by sign-off alone, so the top's layout stages do not make it.
$(2)-signoff: $(2)-count $$(LANE_LIBS)
	$$(SIGNOFF) run $$($(1)_CONFIG) -j $$(TOOL_THREADS) --out $$($(1)_DIR)/signoff $$(SIGNOFF_FLAGS) \
	  $$(if $$(ECO_SIGNOFF_ONLY),--only $$(ECO_SIGNOFF_ONLY))

# Picture of the changed region
# The picture reads the ECO's files as they are and has no prerequisites, so that drawing it never starts the
# ECO stages again. Run make $(2)-count first.
$(2)-picture:
	@mkdir -p $$(dir $$(or $$(ECO_PICTURE),$$($(1)_DIR)/reports/eco_region.png))
	@rm -f $$(or $$(ECO_PICTURE),$$($(1)_DIR)/reports/eco_region.png)
	python3 scripts/eco_picture.py --start $$($(1)_DIR)/start.def --final $$($(1)_DIR)/final.def \
	  --changes $$($(1)_DIR)/reports/eco_changes.rpt --cell-lef $$(FLOW_CELL_LEF) \
	  --macro-lef $$(FLOW_MACRO_LEFS) $$($(1)_LANE_LEF) --width $$(ECO_PICTURE_WIDTH) \
	  --out $$(or $$(ECO_PICTURE),$$($(1)_DIR)/reports/eco_region.png)
endef

define eco_procedure
$$(eval $$(call eco_start,$(1)))

# Find the changed logic
$(1)_CONES_INPUTS = $$($(1)_DIR)/synth.v $$($(1)_DIR)/start_synth.v $$($(1)_DIR)/start.v flow/eco/cones.py \
  $$(FLOW_CELL_LEF) $$(FLOW_MACRO_LEFS) $$($(1)_LANE_LEF) $$(call flow_cell_lib,slow_1p08V_125C)

$$($(1)_DIR)/stamps/cones.hash: $$($(1)_DIR)/synth.v $$($(1)_DIR)/start.odb FORCE
	$$(call flow_stamp,$$($(1)_CONES_INPUTS),$$($(1)_PREFIX) $$(ECO_SOLVER))

$$($(1)_DIR)/patch.tcl: $$($(1)_DIR)/stamps/cones.hash
	@echo "flow: ECO changed logic"
	@start=$$$$(date +%s); \
	if python3 flow/eco/cones.py --old $$($(1)_DIR)/start_synth.v --new $$($(1)_DIR)/synth.v --routed $$($(1)_DIR)/start.v \
	  --lef $$(FLOW_CELL_LEF) $$(FLOW_MACRO_LEFS) $$($(1)_LANE_LEF) --liberty $$(call flow_cell_lib,slow_1p08V_125C) \
	  --prefix $$($(1)_PREFIX) --solver "$$(ECO_SOLVER)" --patch $$@.part --report $$($(1)_DIR)/reports/eco_cones.rpt \
	  > $$($(1)_DIR)/logs/cones.log 2>&1; then \
	  mv -f $$@.part $$@; echo $$$$(( $$$$(date +%s) - start )) > $$($(1)_DIR)/logs/cones.seconds; \
	  grep '^eco:' $$($(1)_DIR)/logs/cones.log; \
	  echo "flow: ECO changed logic took $$$$(cat $$($(1)_DIR)/logs/cones.seconds) s"; \
	else \
	  tail -30 $$($(1)_DIR)/logs/cones.log; rm -f $$@.part; exit 1; \
	fi

# Stages on the routed database
$(1)_STAGE_ENV = $$($(1)_BASE_ENV) ECO_PATCH=$$($(1)_DIR)/patch.tcl ECO_START_CELLS=$$($(1)_DIR)/start_cells.txt \
  ECO_START_FILL=$$($(1)_DIR)/start_fill.txt$$(if $$(GRADE), $$(call grade_settings_env,top))$$(if \
  $$($(1)_SETTINGS), ECO_SETTINGS=$$($(1)_SETTINGS))

$$(eval $$(call eco_stage,$(1),insert,$$($(1)_DIR)/start.odb,$$($(1)_DIR)/insert.odb,$$($(1)_DIR)/patch.tcl))
$$(eval $$(call eco_stage,$(1),route,$$($(1)_DIR)/insert.odb,$$($(1)_DIR)/route.odb))
$$(eval $$(call eco_stage,$(1),repair,$$($(1)_DIR)/route.odb,$$($(1)_DIR)/repair.odb))
$$(eval $$(call eco_stage,$(1),final,$$($(1)_DIR)/repair.odb,$$($(1)_DIR)/final.odb))

# Frozen list and goals
# The except list and the goals of the sign-off configuration follow from the changed logic report, so a new
# start needs make $(2)-frozen and a commit of the result. The check fails on a stale configuration, and its
# bad twin must fail on a copy that lacks one removed cell.
.PHONY: $(2)-frozen $(2)-frozen-check $(2)-frozen-check-bad
$(2)-frozen: $$($(1)_DIR)/patch.tcl
	$$(call eco_frozen,$$($(1)_DIR),$$($(1)_CONFIG))

$(2)-frozen-check: $$($(1)_DIR)/patch.tcl
	$$(call eco_frozen,$$($(1)_DIR),$$($(1)_CONFIG)) --check

$(2)-frozen-check-bad: $$($(1)_DIR)/patch.tcl
	@awk '/^  "_/ && !done { done = 1; next } { print }' $$($(1)_CONFIG) > $$($(1)_DIR)/frozen_bad.toml
	@echo "frozen: checking a configuration without one removed cell, expected to fail"
	@if $$(call eco_frozen,$$($(1)_DIR),$$($(1)_DIR)/frozen_bad.toml) --check; then \
	  echo "frozen: a stale except list passed"; exit 1; \
	fi
	@echo "frozen: the stale list is found, as it must be"

$$(eval $$(call eco_finish,$(1),$(2)))
endef

# One stage on the routed database
# $(1): key, $(2): stage, $(3): its input, $(4): its result, $(5): other files that it reads
define eco_stage
$$($(1)_DIR)/stamps/$(2).hash: $(3) $(5) FORCE
	$$(call flow_stamp,$(3) $(5) flow/eco/$(2).tcl $$(ECO_SCRIPTS) $$($(1)_VIEWS),$$($(1)_STAGE_ENV) $$(PNR_VERSION))

$(4): $$($(1)_DIR)/stamps/$(2).hash
	@mkdir -p $$($(1)_DIR)/logs $$($(1)_DIR)/reports
	@echo "flow: ECO $(2)"
	@start=$$$$(date +%s); \
	if $$($(1)_STAGE_ENV) FLOW_STAGE=$(2) FLOW_INPUT=$(3) $$(TOP_PNR_RUN) flow/eco/$(2).tcl > $$($(1)_DIR)/logs/$(2).log 2>&1; then \
	  echo $$$$(( $$$$(date +%s) - start )) > $$($(1)_DIR)/logs/$(2).seconds; \
	  grep '^flow:' $$($(1)_DIR)/logs/$(2).log; \
	  echo "flow: ECO $(2) took $$$$(cat $$($(1)_DIR)/logs/$(2).seconds) s"; \
	else \
	  tail -30 $$($(1)_DIR)/logs/$(2).log; rm -f $$@; exit 1; \
	fi
endef

# A metal-only ECO on a routed top
# The stage claims spare cells, changes wiring alone and routes the changed nets. Its script and settings are
# the key's SCRIPT and SETTINGS.
define spare_procedure
$$(eval $$(call eco_start,$(1)))

$$($(1)_DIR)/stamps/spares.hash: $$($(1)_DIR)/start.odb FORCE
	$$(call flow_stamp,$$($(1)_DIR)/start.odb $$($(1)_SCRIPT) $$(SPARE_SCRIPTS) $$($(1)_VIEWS),$$($(1)_ENV) $$(PNR_VERSION))

$$($(1)_DIR)/final.odb: $$($(1)_DIR)/stamps/spares.hash
	@mkdir -p $$($(1)_DIR)/logs $$($(1)_DIR)/reports
	@echo "flow: ECO spare change"
	@start=$$$$(date +%s); \
	if $$($(1)_ENV) FLOW_STAGE=final FLOW_INPUT=$$($(1)_DIR)/start.odb TRIAL_HOOKS=$$(TRIAL_HOOKS) \
	  $$(TOP_PNR_RUN) $$($(1)_SCRIPT) > $$($(1)_DIR)/logs/spares.log 2>&1; then \
	  echo $$$$(( $$$$(date +%s) - start )) > $$($(1)_DIR)/logs/spares.seconds; \
	  grep '^flow:' $$($(1)_DIR)/logs/spares.log; \
	  echo "flow: ECO spare change took $$$$(cat $$($(1)_DIR)/logs/spares.seconds) s"; \
	else \
	  tail -30 $$($(1)_DIR)/logs/spares.log; rm -f $$@; exit 1; \
	fi

# Sign-off and the netlist checks read the patched RTL's netlist
$(2)-count: $$($(1)_DIR)/synth.v

$$(eval $$(call eco_finish,$(1),$(2)))
endef

# Netlist checks of an ECO'd top
# Equivalence with the patched RTL and its bad twin, and the 16 bring-ups on the patched RTL and on the ECO'd
# netlist at zero delay and with the slow and fast layout delays, run by the grade's checks on this top. The
# key's TABLE is the bring-up table, and its TABLE_NOTE, when set, the table's note.
# $(1): key, $(2): target stem, $(3): name in the log lines
define eco_netlist_checks
$(1)_CHECK_VARS = GRADE_CHECKS_TOP_DIR=$$($(1)_DIR) GRADE_CHECKS_BUILD=$$($(1)_DIR)/netlist_checks \
  GRADE_CHECKS_TOP_RTL="$$($(1)_RTL)" GRADE_CHECKS_SOURCE_STAMP=$$($(1)_STAMP) \
  BRINGUP_BUILD=$$($(1)_DIR)/bringups BRINGUP_TOP_DIR=$$($(1)_DIR) BRINGUP_CONFIGS="rtl top top_slow top_fast" \
  BRINGUP_RTL="$$($(1)_FULL_RTL)" BRINGUP_BENCH="$$($(1)_BENCH_SOURCES)" SIM_BENCH_INCLUDE=$$($(1)_BUILD)/tb \
  BRINGUP_TABLE=$$($(1)_TABLE) BRINGUP_CROSSINGS_lsync_top=$$($(1)_CONFIG)$$(if $$($(1)_TABLE_NOTE), \
  BRINGUP_TABLE_NOTE="$$($(1)_TABLE_NOTE)")

.PHONY: $(2)-checks $(2)-checks-bad $(2)-checks-run $(2)-checks-bad-run
$(2)-checks: $$($(1)_STAMP)
	@$$(MAKE) --no-print-directory $(2)-checks-run $$($(1)_CHECK_VARS)

$(2)-checks-bad: $$($(1)_STAMP)
	@$$(MAKE) --no-print-directory $(2)-checks-bad-run $$($(1)_CHECK_VARS)

$(2)-checks-run:
	$$(call run_checks,$(3),grade-equivalence-top grade-bringups)

$(2)-checks-bad-run:
	$$(call run_checks,$(3),grade-equivalence-top-bad)
endef

# $(1): ECO folder, $(2): configuration
eco_frozen = python3 flow/eco/frozen_config.py --report $(1)/reports/eco_cones.rpt --config $(2)
ECO_SIGNOFF_ONLY ?=
ECO_PICTURE ?=
ECO_PICTURE_WIDTH ?= 700

# SYSREF edge counter, release 1.1
# The ECO starts from the released top of release 1.0.1.
ECO_DIR := $(BUILD)/lsync_top_eco
ECO_START_DIR ?= $(TOP_DIR)
ECO_LANE_DIR ?= $(LANE_DIR)
ECO_RTL_DIR ?= $(BUILD)/eco/sysref_count/rtl
ECO_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(TOP_RTL))
ECO_SOURCE ?= eco-sysref-source
ECO_PREFIX := eco_sysref
ECO_CONFIG := signoff/lsync_top_eco_sysref.toml
ECO_SIGNOFF_DIR := $(ECO_DIR)/signoff
$(eval $(call eco_procedure,ECO,eco-sysref))
