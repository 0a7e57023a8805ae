# Speed grade checks

-include tools/eco_verify.mk

GRADE_CHECK_TARGETS := grade-checks grade-checks-bad grade-equivalence grade-equivalence-bad grade-equivalence-lane \
  grade-equivalence-lane-bad grade-equivalence-top grade-equivalence-top-bad grade-bringups grade-bringups-bad
.PHONY: $(GRADE_CHECK_TARGETS)

# The checks serve a speed grade or a respin, or any routed top that GRADE_CHECKS_TOP_DIR names with
# GRADE_CHECKS_TOP_RTL and GRADE_CHECKS_SOURCE_STAMP, such as an ECO'd top.
ifeq ($(GRADE)$(RESPIN)$(GRADE_CHECKS_TOP_DIR),)

$(GRADE_CHECK_TARGETS):
	@echo "grade checks: $@ checks a speed grade, run it as make GRADE=200 $@"; exit 1

else

GRADE_CHECKS_BUILD ?= $(BUILD)/grade_checks
GRADE_CHECKS_TOP_DIR ?= $(TOP_DIR)
GRADE_CHECKS_TOP_RTL ?= $(TOP_RTL)
GRADE_CHECKS_SOURCE_STAMP ?= $(if $(RESPIN),$(RESPIN_SOURCE_STAMP),$(ECO_SYSREF_STAMP))
GRADE_CHECKS_COPY := $(GRADE_CHECKS_BUILD)/netlists

# A bring-up keeps release 1.1's latency at every grade.
GRADE_LATENCY := 72

# Copy the routed netlists
# The layout may be rebuilt while the checks go on, so every check reads a copy. A file that changed while it
# was copied fails the copy.
# $(1): copy folder, $(2): files, $(3): synthesis stages
define grade_copy
$(1)/copied: $(2)
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp $(2) $(1)/
	@cp -r $(3) $(1)/stages
	@for source in $(2); do \
	  copy=$(1)/$$$$(basename $$$$source); \
	  cmp -s $$$$source $$$$copy || { echo "grade checks: $$$$source changed while it was copied"; rm -rf $(1); exit 1; }; \
	  echo "$$$$copy from $$$$source $$$$(md5sum < $$$$source | cut -c1-12) $$$$(date -u -r $$$$source '+%Y-%m-%d %H:%M UTC')" \
	    >> $(1)/sources.txt; \
	done
	@sed 's/^/grade checks: /' $(1)/sources.txt
	@touch $$@
endef

GRADE_LANE_COPY := $(GRADE_CHECKS_COPY)/lsync_lane
GRADE_TOP_COPY := $(GRADE_CHECKS_COPY)/lsync_top
$(eval $(call grade_copy,$(GRADE_LANE_COPY),$(LANE_DIR)/final.v,$(LANE_DIR)/stages))
$(eval $(call grade_copy,$(GRADE_TOP_COPY),$(GRADE_CHECKS_TOP_DIR)/final.v $(LANE_SLOW_LIB),$(GRADE_CHECKS_TOP_DIR)/stages))

# Change one gate of a netlist
# The first two-input NAND becomes a NOR, which differs whenever its inputs differ.
# $(1): netlist, $(2): changed copy
define grade_change_gate
	@awk '!done && sub(/^ sg13g2_nand2_1 /, " sg13g2_nor2_1 ") { done = 1; print "grade checks: " $$2 " is now a NOR" > "/dev/stderr" } \
	  { print } END { exit !done }' $(1) > $(2) || { echo "grade checks: $(1) has no two-input NAND"; exit 1; }
endef

# Judge a netlist that must differ from its RTL
# $(1): log, $(2): work folder
define grade_must_differ
	@grep -F '$(ECO_EQUIV_DIFFERENCE)' $(1) || { echo "grade checks: the check gave no answer instead of a difference"; exit 1; }
	@$(call eco_equivalence_output,$(2)) || { echo "grade checks: the check names no output that differs"; exit 1; }
endef

# Lane equivalence with the RTL
grade-equivalence-lane: $(GRADE_LANE_COPY)/copied
	@echo "grade checks: proving $(GRADE_LANE_COPY)/final.v against the RTL that the lane was synthesized from, log in $(GRADE_CHECKS_BUILD)/equivalence_lane.log"
	@$(call lane_equivalence,$(GRADE_LANE_COPY)/final.v,$(GRADE_CHECKS_BUILD)/equivalence_lane,$(GRADE_LANE_COPY)/stages) \
	  > $(GRADE_CHECKS_BUILD)/equivalence_lane.log 2>&1; status=$$?; \
	$(call eco_equivalence_verdict,$(GRADE_CHECKS_BUILD)/equivalence_lane.log); \
	exit $$status

grade-equivalence-lane-bad: $(GRADE_LANE_COPY)/copied
	@mkdir -p $(GRADE_CHECKS_BUILD)/bad
	$(call grade_change_gate,$(GRADE_LANE_COPY)/final.v,$(GRADE_CHECKS_BUILD)/bad/lsync_lane.v)
	@echo "grade checks: proving the lane with one gate changed against the RTL that the lane was synthesized from, expected to fail"
	@if $(call lane_equivalence,$(GRADE_CHECKS_BUILD)/bad/lsync_lane.v,$(GRADE_CHECKS_BUILD)/equivalence_lane_bad,$(GRADE_LANE_COPY)/stages) \
	  > $(GRADE_CHECKS_BUILD)/equivalence_lane_bad.log 2>&1; then \
	  echo "grade checks: the changed lane passed"; exit 1; \
	fi
	$(call grade_must_differ,$(GRADE_CHECKS_BUILD)/equivalence_lane_bad.log,$(GRADE_CHECKS_BUILD)/equivalence_lane_bad)
	@echo "grade checks: the changed lane is rejected, as it must be"

# Top equivalence with the patched RTL
# The lanes are compared at their pins through the grade's own slow lane view.
GRADE_TOP_LIBS = $(TOP_SLOW_LIBS) $(GRADE_TOP_COPY)/$(notdir $(LANE_SLOW_LIB))

grade-equivalence-top: $(GRADE_TOP_COPY)/copied $(GRADE_CHECKS_SOURCE_STAMP)
	@echo "grade checks: proving $(GRADE_TOP_COPY)/final.v against $(dir $(firstword $(GRADE_CHECKS_TOP_RTL))), log in $(GRADE_CHECKS_BUILD)/equivalence_top.log"
	@$(call eco_equivalence,$(GRADE_TOP_COPY)/final.v,$(GRADE_CHECKS_BUILD)/equivalence_top,$(GRADE_CHECKS_TOP_RTL),$(GRADE_TOP_LIBS),$(GRADE_TOP_COPY)/stages) \
	  > $(GRADE_CHECKS_BUILD)/equivalence_top.log 2>&1; status=$$?; \
	$(call eco_equivalence_verdict,$(GRADE_CHECKS_BUILD)/equivalence_top.log); \
	exit $$status

grade-equivalence-top-bad: $(GRADE_TOP_COPY)/copied $(GRADE_CHECKS_SOURCE_STAMP)
	@mkdir -p $(GRADE_CHECKS_BUILD)/bad
	$(call grade_change_gate,$(GRADE_TOP_COPY)/final.v,$(GRADE_CHECKS_BUILD)/bad/lsync_top.v)
	@echo "grade checks: proving the top with one gate changed against the patched RTL, expected to fail"
	@if $(call eco_equivalence,$(GRADE_CHECKS_BUILD)/bad/lsync_top.v,$(GRADE_CHECKS_BUILD)/equivalence_top_bad,$(GRADE_CHECKS_TOP_RTL),$(GRADE_TOP_LIBS),$(GRADE_TOP_COPY)/stages) \
	  > $(GRADE_CHECKS_BUILD)/equivalence_top_bad.log 2>&1; then \
	  echo "grade checks: the changed top passed"; exit 1; \
	fi
	$(call grade_must_differ,$(GRADE_CHECKS_BUILD)/equivalence_top_bad.log,$(GRADE_CHECKS_BUILD)/equivalence_top_bad)
	@echo "grade checks: the changed top is rejected, as it must be"

grade-equivalence: grade-equivalence-lane grade-equivalence-top
grade-equivalence-bad: grade-equivalence-lane-bad grade-equivalence-top-bad

# Bring-ups of the grade
# Every configuration runs its 16 bring-ups and the table goes to doc/. The table script fails on any problem,
# and the latency must also be release 1.1's.
grade-bringups:
	@mkdir -p $(GRADE_CHECKS_BUILD)
	@{ $(MAKE) --no-print-directory bringups 2>&1; echo $$? > $(GRADE_CHECKS_BUILD)/bringups.status; } \
	  | tee $(GRADE_CHECKS_BUILD)/bringups.log
	@test "$$(cat $(GRADE_CHECKS_BUILD)/bringups.status)" = 0
	@grep -q '^bringups: PASS, 16 bring-ups in $(words $(BRINGUP_CONFIGS)) configurations, latency $(GRADE_LATENCY) cycles$$' \
	  $(GRADE_CHECKS_BUILD)/bringups.log || \
	  { echo "grade checks: the bring-ups did not give 16 results at $(GRADE_LATENCY) cycles in every configuration"; exit 1; }
	@echo "grade checks: 16 bring-ups at $(GRADE_LATENCY) cycles in $(BRINGUP_CONFIGS), table in $(BRINGUP_TABLE)"

grade-bringups-bad:
	@$(MAKE) --no-print-directory bringups-bad

# All checks, and their bad twins
grade-checks:
	$(call run_checks,grade checks,grade-equivalence-lane grade-equivalence-top grade-bringups)

grade-checks-bad:
	$(call run_checks,grade checks,grade-equivalence-lane-bad grade-equivalence-top-bad grade-bringups-bad)

endif
