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
TRIAL_LANE_DIR ?= $(LANE_DIR)
TRIAL_RTL = $(foreach file,$(TOP_RTL),$(TRIAL_BUILD)/rtl/$(notdir $(file)))
TRIAL_SOURCE := eco-trial-source
TRIAL_SCRIPT := $(TRIAL)/spares.tcl
TRIAL_SETTINGS := $(TRIAL)/settings.tcl

eco-trial-source: $(TRIAL_STAMP)

# Patch a copy of release 1.3's sources
$(TRIAL_STAMP): $(ECO_PORT_STAMP) $(TRIAL)/rtl.patch
	$(call eco_patch_copy,$(TRIAL_BUILD),$(ECO_PORT_BUILD),rtl,$(TRIAL)/rtl.patch,eco-trial-source,release 1.3's patched sources)

# Change the routed top with spares
# The stage fails on a cell that the trial added, removed, resized or moved, and so does the change list,
# since it logs no reason for any.
$(eval $(call spare_procedure,TRIAL,eco-trial-layout))

eco-trial: eco-trial-layout-count

# Sign-off groups
# The function group is left out, because the locked bench and model hold the released behaviour.
TRIAL_SIGNOFF_GROUPS := logic,timing,layout,decks

eco-trial-signoff:
	@echo "trial sign-off: groups $(TRIAL_SIGNOFF_GROUPS); function is not run, because the locked bench and model hold the released behaviour"
	$(MAKE) --no-print-directory eco-trial-layout-signoff ECO_SIGNOFF_ONLY=$(TRIAL_SIGNOFF_GROUPS)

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
