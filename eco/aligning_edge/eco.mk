# Boundary of an ended alignment, releases 2.2 and 1.5

# The patch applies to a copy of the code error run correction's patched sources, so that the corrected tops
# hold every correction. rtl/, model/, tb/ and tests/ stay as they are.
ECO_EDGE := eco/aligning_edge
ECO_EDGE_BUILD := $(BUILD)/eco/aligning_edge
ECO_EDGE_PATCHES := $(wildcard $(addprefix $(ECO_EDGE)/,rtl.patch model.patch tb.patch))
ECO_EDGE_STAMP := $(ECO_EDGE_BUILD)/patched

ECO_EDGE_FULL_RTL = $(addprefix $(ECO_EDGE_BUILD)/,$(shell cat rtl/rtl.f))
ECO_EDGE_RTL = $(foreach file,$(TOP_RTL),$(ECO_EDGE_BUILD)/rtl/$(notdir $(file)))
ECO_EDGE_BENCH_SOURCES = $(addprefix $(ECO_EDGE_BUILD)/,$(BENCH_SOURCES))

.PHONY: eco-edge-source

eco-edge-source: $(ECO_EDGE_STAMP)

# Copy the code error run correction's patched sources and patch the copy
$(ECO_EDGE_STAMP): $(ECO_RUN_STAMP) $(ECO_EDGE_PATCHES)
	$(call eco_patch_copy,$(ECO_EDGE_BUILD),$(ECO_RUN_BUILD),rtl model tb tests,$(ECO_EDGE_PATCHES),eco-edge-source,the code error run correction's patched sources)

-include $(ECO_EDGE)/verify.mk

# Layout
# Release 1.5 changes release 1.4's routed top with new cells. Release 2.2 changes release 2.1's routed top
# with its spare cells alone.
ECO_EDGE_RELEASE := $(if $(filter r14,$(RESPIN)),1.5,$(if $(filter r21,$(RESPIN)),2.2))
ECO_EDGE_LEVEL := $(if $(filter r14,$(RESPIN)),lsync_top_200_r15,lsync_top_r22)
ECO_EDGE_DIR := $(BUILD)/$(ECO_EDGE_LEVEL)
ECO_EDGE_CONFIG := signoff/$(ECO_EDGE_LEVEL).toml

ifeq ($(RESPIN),r14)
ECO_EDGE_START_DIR ?= $(TOP_DIR)
ECO_EDGE_LANE_DIR ?= $(LANE_DIR)
ECO_EDGE_SOURCE ?= eco-edge-source
ECO_EDGE_PREFIX := eco_edge
ECO_EDGE_SETTINGS :=
$(eval $(call eco_procedure,ECO_EDGE,eco-edge))
endif

ifeq ($(RESPIN),r21)
ECO_EDGE_START_DIR ?= $(TOP_DIR)
ECO_EDGE_LANE_DIR ?= $(LANE_DIR)
ECO_EDGE_SOURCE ?= eco-edge-source
ECO_EDGE_SCRIPT := $(ECO_EDGE)/spares.tcl
ECO_EDGE_SETTINGS := $(ECO_EDGE)/settings.tcl
$(eval $(call spare_procedure,ECO_EDGE,eco-edge))

# Free spares
# The placement rule of the spares holds for release 2.1's base layers, which release 2.2 keeps, and
# spare-checks judges it there. What is left for a later metal-only change is reported from a copy of the
# corrected top in which the claimed spares carry another name, so that they count as logic. The report fails
# only when the measurement does not run.
ECO_EDGE_FREE_DIR := $(ECO_EDGE_DIR)/checks/free_spares
ECO_EDGE_FREE_DEF := $(ECO_EDGE_FREE_DIR)/$(ECO_EDGE_LEVEL)/final.def

.PHONY: eco-edge-spares
$(ECO_EDGE_FREE_DEF): $(ECO_EDGE_DIR)/final.odb
	@mkdir -p $(dir $@)
	@claimed=$$(awk '/^Claimed spares/ { on = 1; next } on && /^$$/ { exit } on && $$NF == "um" { print $$(NF - 4) }' \
	  $(ECO_EDGE_DIR)/reports/edge_spares.rpt); \
	test -n "$$claimed" || { echo "free spares: no claimed spare in $(ECO_EDGE_DIR)/reports/edge_spares.rpt"; exit 1; }; \
	script=""; for name in $$claimed; do script="$$script s/ $$name / claimed_$${name#spare_} /;"; done; \
	sed "$$script" $(ECO_EDGE_DIR)/final.def > $@.part; \
	for name in $$claimed; do \
	  grep -q " claimed_$${name#spare_} " $@.part || { echo "free spares: $$name is not in the DEF"; rm -f $@.part; exit 1; }; \
	done; \
	mv -f $@.part $@; echo "free spares: $$claimed counted as logic"

eco-edge-spares: SPARE_KINDS = $(SPARE_RESPIN_KINDS)
eco-edge-spares: SPARE_SPACING = $(call spare_setting,top)
eco-edge-spares: $(ECO_EDGE_FREE_DEF)
	@rm -f $(ECO_EDGE_FREE_DIR)/$(ECO_EDGE_LEVEL).rpt
	@$(call spare_check,$(ECO_EDGE_FREE_DEF)) --report $(ECO_EDGE_FREE_DIR)/$(ECO_EDGE_LEVEL).rpt > $(ECO_EDGE_FREE_DIR)/spares.log 2>&1; \
	sed 's/^spare spacing: /free spares: /' $(ECO_EDGE_FREE_DIR)/spares.log; \
	test -s $(ECO_EDGE_FREE_DIR)/$(ECO_EDGE_LEVEL).rpt || { echo "free spares: the measurement wrote no report"; exit 1; }
endif

# Netlist checks of the corrected top
# The lanes are the release's own.
ECO_EDGE_TABLE = doc/bringup_results_$(subst lsync_top_,,$(ECO_EDGE_LEVEL)).rst
ECO_EDGE_TABLE_NOTE = The RTL and the bench are release $(ECO_EDGE_RELEASE)'s, with the SYSREF edge counter, the register \
  port correction, the code error run correction and the boundary correction patched in, and clk_dev runs at a \
  period of $(BENCH_PERIOD_NS) ns.
$(eval $(call eco_netlist_checks,ECO_EDGE,eco-edge,boundary correction checks))
