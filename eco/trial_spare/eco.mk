# Metal-only trial of release 2.0

# The trial changes release 2.0's routed top with its spare cells alone, and its patch applies to a copy of
# release 1.3's patched sources. It is no part of make signoff and is not shipped.
TRIAL := eco/trial_spare
TRIAL_LEVEL := lsync_top_r2_trial
TRIAL_CONFIG := signoff/$(TRIAL_LEVEL).toml
TRIAL_TARGETS := eco-trial eco-trial-source eco-trial-signoff eco-trial-checks eco-trial-checks-run
.PHONY: $(TRIAL_TARGETS)

ifneq ($(RESPIN),r2)

$(TRIAL_TARGETS):
	@echo "trial: $@ changes the routed top of release 2.0, run it as make RESPIN=r2 $@"; exit 1

else

TRIAL_BUILD := $(BUILD)/eco/trial_spare
TRIAL_STAMP := $(TRIAL_BUILD)/patched
TRIAL_DIR := $(BUILD)/$(TRIAL_LEVEL)
TRIAL_START_DIR ?= $(TOP_DIR)
TRIAL_RTL = $(foreach file,$(TOP_RTL),$(TRIAL_BUILD)/rtl/$(notdir $(file)))
TRIAL_LANE_SLOW_LIB = $(LANE_SLOW_LIB)

eco-trial-source: $(TRIAL_STAMP)

# Patch a copy of release 1.3's sources
$(TRIAL_STAMP): $(ECO_PORT_STAMP) $(TRIAL)/rtl.patch
	$(call eco_patch_copy,$(TRIAL_BUILD),$(ECO_PORT_BUILD),rtl,$(TRIAL)/rtl.patch,eco-trial-source,release 1.3's patched sources)

# Synthesize the patched top
$(TRIAL_DIR)/stamps/synth.hash: $(TRIAL_STAMP) FORCE
	$(call flow_stamp,$(TRIAL_RTL) $(TOP_SDC_FILES) $(TRIAL_LANE_SLOW_LIB) $(SYNTH_SCRIPT),$(call eco_synth_env,TRIAL) $(SYNTH_VERSION))

$(eval $(call eco_synthesis,TRIAL))

# Copy the start by content
# The routed top may be built again with another floorplan. Its files are copied only when their content
# changes, and the copy is what the trial and its frozen check read.
TRIAL_START_COPIES := synth.v:start_synth.v final.v:start.v final.def:start.def final.odb:start.odb

$(TRIAL_DIR)/stamps/start.hash: FORCE
	$(call flow_stamp,$(foreach pair,$(TRIAL_START_COPIES),$(TRIAL_START_DIR)/$(firstword $(subst :, ,$(pair)))),$(TRIAL_START_DIR))

$(TRIAL_DIR)/start.odb: $(TRIAL_DIR)/stamps/start.hash
	@mkdir -p $(TRIAL_DIR)/logs $(TRIAL_DIR)/reports
	@echo "flow: trial start from $(TRIAL_START_DIR)"
	@for pair in $(TRIAL_START_COPIES); do \
	  source=$(TRIAL_START_DIR)/$${pair%%:*}; copy=$(TRIAL_DIR)/$${pair#*:}; \
	  cp -f $$source $$copy.part && cmp -s $$source $$copy.part && mv -f $$copy.part $$copy \
	    || { echo "flow: $$source changed while it was copied"; rm -f $$copy.part $@; exit 1; }; \
	done

# Change the routed top with spares
TRIAL_HOOKS := tools/trial_hooks.tcl
TRIAL_SCRIPTS := $(TRIAL)/spares.tcl $(TRIAL)/settings.tcl flow/eco/common.tcl flow/common/routed.tcl \
  flow/top/corners.tcl flow/common/corners.tcl $(TRIAL_HOOKS)
TRIAL_ENV = $(TOP_ENV) FLOW_DIR=$(TRIAL_DIR) FLOW_STAGE=final FLOW_INPUT=$(TRIAL_DIR)/start.odb \
  TRIAL_HOOKS=$(TRIAL_HOOKS)

$(TRIAL_DIR)/stamps/spares.hash: $(TRIAL_DIR)/start.odb FORCE
	$(call flow_stamp,$(TRIAL_DIR)/start.odb $(TRIAL_SCRIPTS) $(TOP_STAGE_INPUTS),$(TRIAL_ENV) $(PNR_VERSION))

$(TRIAL_DIR)/final.odb: $(TRIAL_DIR)/stamps/spares.hash
	@echo "flow: trial spare change"
	@mkdir -p $(TRIAL_DIR)/logs $(TRIAL_DIR)/reports
	@start=$$(date +%s); \
	$(TRIAL_ENV) $(TOP_PNR_RUN) $(TRIAL)/spares.tcl > $(TRIAL_DIR)/logs/spares.log 2>&1 \
	  || { tail -30 $(TRIAL_DIR)/logs/spares.log; rm -f $@; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(TRIAL_DIR)/logs/spares.seconds; \
	grep '^flow:' $(TRIAL_DIR)/logs/spares.log; \
	echo "flow: trial spare change took $$(cat $(TRIAL_DIR)/logs/spares.seconds) s"

# Stream the GDS
TRIAL_STREAM_ENV = $(TOP_ENV) STREAM_DEF=$(TRIAL_DIR)/final.def STREAM_GDS=$(TRIAL_DIR)/final.part.gds \
  STREAM_CELL_GDS="$(TOP_CELL_GDS)" STREAM_MAP=$(FLOW_PLATFORM)/sg13g2.map

$(TRIAL_DIR)/final.gds: $(TRIAL_DIR)/final.odb flow/common/stream.py
	@echo "flow: trial GDS"
	@$(TRIAL_STREAM_ENV) STREAM_PORTS=$$(awk '/^PINS /{print $$2}' $(TRIAL_DIR)/final.def) \
	  klayout -zz -r flow/common/stream.py > $(TRIAL_DIR)/logs/stream.log 2>&1 \
	  || { tail -30 $(TRIAL_DIR)/logs/stream.log; rm -f $(TRIAL_DIR)/final.part.gds; exit 1; }
	@mv -f $(TRIAL_DIR)/final.part.gds $@
	@grep '^stream:' $(TRIAL_DIR)/logs/stream.log

# List the changes
# The list fails on a cell that the trial added, removed, resized or moved, since it logs no reason for any.
$(TRIAL_DIR)/reports/eco_changes.rpt: $(TRIAL_DIR)/final.odb flow/eco/changes.py
	@echo "flow: trial change list"
	@python3 flow/eco/changes.py --start $(TRIAL_DIR)/start.def --final $(TRIAL_DIR)/final.def \
	  --reports $(TRIAL_DIR)/reports --report $@

eco-trial: $(TRIAL_DIR)/synth.v $(TRIAL_DIR)/final.gds $(TRIAL_DIR)/reports/eco_changes.rpt

# Sign-off groups
# The function group is left out, because the locked bench and model hold the released behaviour.
TRIAL_SIGNOFF_GROUPS := logic,timing,layout,decks

eco-trial-signoff: eco-trial $(LANE_LIBS)
	@echo "trial sign-off: groups $(TRIAL_SIGNOFF_GROUPS); function is not run, because the locked bench and model hold the released behaviour"
	$(SIGNOFF) run $(TRIAL_CONFIG) -j $(TOP_THREADS) --only $(TRIAL_SIGNOFF_GROUPS) --out $(TRIAL_DIR)/signoff $(SIGNOFF_FLAGS)

# Equivalence of the changed top
# The routed netlist is proved against the patched RTL, and its bad twin must fail, by the grade's checks on
# this top.
TRIAL_CHECK_VARS = GRADE_CHECKS_TOP_DIR=$(TRIAL_DIR) GRADE_CHECKS_BUILD=$(TRIAL_DIR)/netlist_checks \
  GRADE_CHECKS_TOP_RTL="$(TRIAL_RTL)" GRADE_CHECKS_SOURCE_STAMP=$(TRIAL_STAMP)

eco-trial-checks: eco-trial
	@$(MAKE) --no-print-directory eco-trial-checks-run $(TRIAL_CHECK_VARS)

eco-trial-checks-run:
	$(call run_checks,trial checks,grade-equivalence-top grade-equivalence-top-bad)

endif
