# Spare cell spacing check

SPARE_DEF ?=
SPARE_SPACING ?=
SPARE_KINDS ?=
CHECKS_DIR ?= $(BUILD)/checks
SPARE_DIR ?= $(CHECKS_DIR)/spares
SPARE_BAD_DIR ?= $(CHECKS_DIR)/spares_bad
SPARE_LEVEL = $(notdir $(patsubst %/,%,$(dir $(SPARE_DEF))))
SPARE_LEFS = $(FLOW_TECH_LEF) $(FLOW_CELL_LEF)
spare_check = python3 scripts/spare_spacing.py --def $(1) --lef $(SPARE_LEFS) --kinds $(SPARE_KINDS) \
  --spacing $(SPARE_SPACING)

.PHONY: check-spares check-spares-bad spare-settings

# Check the caller's settings
spare-settings:
	@test -n "$(SPARE_DEF)" || { echo "spare spacing: give SPARE_DEF, the routed DEF to check"; exit 1; }
	@test -n "$(SPARE_SPACING)" || { echo "spare spacing: give SPARE_SPACING, the largest distance in um"; exit 1; }
	@test -n "$(SPARE_KINDS)" || { echo "spare spacing: give SPARE_KINDS, the spare kinds separated by commas"; exit 1; }
	@test -f "$(SPARE_DEF)" || { echo "spare spacing: $(SPARE_DEF) does not exist"; exit 1; }

check-spares: spare-settings
	@mkdir -p $(SPARE_DIR)
	@$(call spare_check,$(SPARE_DEF)) --report $(SPARE_DIR)/$(SPARE_LEVEL).rpt

# Remove one spare group and expect a failure
# The group removed is the one whose loss leaves some logic cell farthest from the nearest remaining spare of
# a kind, with ties going to the first group in name order. A limit loose enough to pass without it makes
# this target fail, because then that group is not needed to meet the limit.
check-spares-bad: spare-settings
	@rm -rf $(SPARE_BAD_DIR) && mkdir -p $(SPARE_BAD_DIR)
	@$(call spare_check,$(SPARE_DEF)) --write-without-group $(SPARE_BAD_DIR)/$(SPARE_LEVEL).def
	@echo "spare spacing: checking the copy without that group, expected to fail"
	@if $(call spare_check,$(SPARE_BAD_DIR)/$(SPARE_LEVEL).def) --report $(SPARE_BAD_DIR)/$(SPARE_LEVEL).rpt \
	  > $(SPARE_BAD_DIR)/$(SPARE_LEVEL).log 2>&1; then \
	  cat $(SPARE_BAD_DIR)/$(SPARE_LEVEL).log; echo "spare spacing: the copy without a group passed"; exit 1; \
	fi
	@grep 'spare spacing: FAIL kind .* over' $(SPARE_BAD_DIR)/$(SPARE_LEVEL).log || \
	  { cat $(SPARE_BAD_DIR)/$(SPARE_LEVEL).log; echo "spare spacing: the copy failed, but not on spacing"; exit 1; }
	@echo "spare spacing: the copy without a group is rejected, as it must be"

# Both levels of a respin
# The kinds are the parts of each level's spare_cells and its flop, with the two inverters as one kind, and
# the spacing is the level's own.
SPARE_RESPIN_KINDS := inv,buf,nand2,nor2,aoi21,mux2,flop
# Release 2.1 reads release 2.0's spare settings.
spare_setting = $(shell awk '$$1 == "set" && $$2 == "spare_spacing" { print $$3 }' flow/$(1)/respin_$(if $(filter r21,$(RESPIN)),r2,$(RESPIN)).tcl)

.PHONY: spare-checks
spare-checks:
	@test -n "$(RESPIN)" || { echo "spare-checks: give RESPIN"; exit 1; }
	$(call run_checks,spare checks,check-spares-lane check-spares-lane-bad check-spares-top check-spares-top-bad)

.PHONY: check-spares-lane check-spares-lane-bad check-spares-top check-spares-top-bad
check-spares-lane check-spares-lane-bad: SPARE_LEVEL_DIR = $(LANE_DIR)
check-spares-lane check-spares-lane-bad: SPARE_LEVEL_NAME = lane
check-spares-top check-spares-top-bad: SPARE_LEVEL_DIR = $(TOP_DIR)
check-spares-top check-spares-top-bad: SPARE_LEVEL_NAME = top
check-spares-lane check-spares-top:
	@$(MAKE) --no-print-directory check-spares SPARE_DEF=$(SPARE_LEVEL_DIR)/final.def \
	  SPARE_SPACING=$(call spare_setting,$(SPARE_LEVEL_NAME)) SPARE_KINDS=$(SPARE_RESPIN_KINDS)
check-spares-lane-bad check-spares-top-bad:
	@$(MAKE) --no-print-directory check-spares-bad SPARE_DEF=$(SPARE_LEVEL_DIR)/final.def \
	  SPARE_SPACING=$(call spare_setting,$(SPARE_LEVEL_NAME)) SPARE_KINDS=$(SPARE_RESPIN_KINDS)
