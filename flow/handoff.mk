# Hand-off views of the block

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CHECK := $(HANDOFF_DIR)/check
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift

# Parasitic corners
# The kit's extraction rules hold one nominal model. The slow corner takes 12% more capacitance and the fast
# corner 12% less, the spread of sign-off's own parasitic corners.
HANDOFF_SPEF_SCALES := slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88

# Extractor
# The router's extraction gave the lane's nets 3 to 4% more capacitance than sign-off's extractor, which
# moved the longest path by 91 ps. The hand-off parasitics therefore come from OpenROAD with the kit's rules,
# as sign-off extracts them, and the router's extraction only checks the wires for shorts and opens.
HANDOFF_EXTRACT_RUN ?= openroad -no_splash -threads 4 -exit

# Timer for the constraints and the read-back
# The views are timed by OpenSTA, as sign-off times them. On output checks the layout tool's timer takes the
# early arrival of a budget's reference pin where OpenSTA takes the late one, and the reverse for hold, which
# put it 70 to 80 ps apart from sign-off on the lane's ports.
HANDOFF_TIMER ?= sta -no_splash -threads 4 -exit

# Timer for the port-budget references
# The constraints are written in OpenROAD, which sign-off times in. The mean clock arrival leaves the lanes
# and SRAMs out only where they are blocks of a layout database. In OpenSTA alone the four lane clock pins
# counted and moved the mean by 1.4 to 3.1 ps, enough to pick another pin across a gap around the mean.
HANDOFF_SDC_RUN ?= openroad -no_splash -threads 4 -exit
SIGNOFF ?= signoff
HANDOFF_SIGNOFF_CORES ?= 4

# Agreement with sign-off
# The views and sign-off extract and time alike, and each corner's constraints count the budgets from the
# register that sign-off takes at that corner.
HANDOFF_TOLERANCE_NS := 0.005

# Libraries of a level at a corner
# $(1): level, $(2): corner
handoff_libs = $(call corner_libs,$(2)) $(if $(filter lsync_top,$(1)),$(LANE_DIR)/lsync_lane_$(2).lib)

# Run one step into its log, and show the log's end when it fails
# $(1): log, $(2): command
handoff_run = $(2) > $(1) 2>&1 || { tail -30 $(1); exit 1; }

# $(1): level, $(2): its layout folder, $(3): its settings, $(4): macro LEFs, $(5): clocks and periods,
# $(6): layers that its LEF must block, $(7): its sign-off configuration
define handoff_level
.PHONY: handoff-$(1) handoff-check-$(1)
handoff-$(1):
	@for file in $(2)/final.odb $(2)/final.def $(2)/final.gds \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(1),$(corner))); do \
	  test -f $$$$file || { echo "handoff: $$$$file is missing, so $(1) is not built yet"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)/logs
	@sha256sum $(2)/final.odb $(2)/final.def $(2)/final.gds > $(HANDOFF_WORK)/$(1)/source.sha256
	@echo "handoff: $(1) netlist"
	@$$(call handoff_run,$(HANDOFF_WORK)/$(1)/logs/netlist.log,FLOW_TOP=$(1) FLOW_INPUT=$(2)/final.odb \
	  FLOW_SETTINGS=$(3) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) PLATFORM_DIR=$(FLOW_PLATFORM) $$(PNR_RUN) flow/handoff.tcl)
	@grep '^flow:' $(HANDOFF_WORK)/$(1)/logs/netlist.log
	@echo "handoff: $(1) parasitics"
	@$$(call handoff_run,$(HANDOFF_WORK)/$(1)/logs/parasitics.log,FLOW_TOP=$(1) HANDOFF_DEF=$(2)/final.def \
	  HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) TECH_LEF=$(FLOW_TECH_LEF) \
	  CELL_LEF=$(FLOW_CELL_LEF) MACRO_LEFS="$(4)" PLATFORM_DIR=$(FLOW_PLATFORM) \
	  HANDOFF_SPEF_SCALES="$(HANDOFF_SPEF_SCALES)" $$(HANDOFF_EXTRACT_RUN) flow/handoff_extract.tcl)
	@grep '^flow:' $(HANDOFF_WORK)/$(1)/logs/parasitics.log
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
	@echo "handoff: $(1) $(mode) constraints at $(corner)"
	@$$(call handoff_run,$(HANDOFF_WORK)/$(1)/logs/sdc_$(mode)_$(corner).log,FLOW_TOP=$(1) HANDOFF_CORNER=$(corner) \
	  HANDOFF_MODE_SDC=constraints/$(1)$(GRADE_SUFFIX).$(mode).sdc HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1).$(mode).$(corner).sdc \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_LIBS="$(call handoff_libs,$(1),$(corner))" \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).$(corner).spef TECH_LEF=$(FLOW_TECH_LEF) CELL_LEF=$(FLOW_CELL_LEF) \
	  MACRO_LEFS="$(4)" $$(HANDOFF_SDC_RUN) flow/handoff_sdc.tcl)
	@grep '^flow:' $(HANDOFF_WORK)/$(1)/logs/sdc_$(mode)_$(corner).log))
	@echo "handoff: $(1) LEF"
	@$$(call handoff_run,$(HANDOFF_WORK)/$(1)/logs/lef.log,FLOW_TOP=$(1) FLOW_INPUT=$(2)/final.odb \
	  ABSTRACT_DIR=$(HANDOFF_DIR)/$(1) ABSTRACT_VIEW=lef TECH_LEF=$(FLOW_TECH_LEF) CELL_LEF=$(FLOW_CELL_LEF) \
	  MACRO_LEFS="$(4)" $$(PNR_RUN) flow/top/abstract.tcl)
	@grep '^flow:' $(HANDOFF_WORK)/$(1)/logs/lef.log
	$(foreach corner,$(HANDOFF_CORNERS),
	@echo "handoff: $(1) Liberty at $(corner)"
	@$$(call handoff_run,$(HANDOFF_WORK)/$(1)/logs/liberty_$(corner).log,FLOW_TOP=$(1) HANDOFF_CORNER=$(corner) \
	  HANDOFF_LIBS="$(call handoff_libs,$(1),$(corner))" HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).$(corner).spef HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1).func.$(corner).sdc \
	  HANDOFF_LIBERTY=$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib $$(PNR_RUN) flow/handoff_liberty.tcl)
	@grep '^flow:' $(HANDOFF_WORK)/$(1)/logs/liberty_$(corner).log)
	@cp $(2)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	@sha256sum --quiet -c $(HANDOFF_WORK)/$(1)/source.sha256 \
	  || { echo "handoff: the layout of $(1) changed while its views were written"; exit 1; }
	@echo "handoff: $(1) views in $(HANDOFF_DIR)/$(1)"
	@ls $(HANDOFF_DIR)/$(1)

# Read the views back and hold their timing to sign-off's
handoff-check-$(1): handoff-$(1)
	@rm -rf $(HANDOFF_CHECK)/$(1)
	@mkdir -p $(HANDOFF_CHECK)/$(1)/logs
	@python3 flow/handoff_wrapper.py --netlist $(HANDOFF_DIR)/$(1)/$(1).v --top $(1) \
	  --out $(HANDOFF_CHECK)/$(1)/wrapper.v
	@echo "handoff: $(1) LEF into the placer"
	@$$(call handoff_run,$(HANDOFF_CHECK)/$(1)/logs/lef.log,FLOW_TOP=$(1) TECH_LEF=$(FLOW_TECH_LEF) \
	  CELL_LEF=$(FLOW_CELL_LEF) MACRO_LEFS="$(4)" HANDOFF_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef HANDOFF_DEF=$(2)/final.def \
	  HANDOFF_WRAPPER=$(HANDOFF_CHECK)/$(1)/wrapper.v HANDOFF_BLOCKED_LAYERS="$(6)" \
	  HANDOFF_PIN_REPORT=$(HANDOFF_CHECK)/$(1)/pins.txt $$(PNR_RUN) flow/handoff_lef_check.tcl)
	@grep '^flow:' $(HANDOFF_CHECK)/$(1)/logs/lef.log
	@echo "handoff: $(1) Liberty into the timer"
	@$$(call handoff_run,$(HANDOFF_CHECK)/$(1)/logs/liberty.log,FLOW_TOP=$(1) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_WRAPPER=$(HANDOFF_CHECK)/$(1)/wrapper.v HANDOFF_CLOCKS="$(5)" \
	  HANDOFF_LIBERTY_REPORT=$(HANDOFF_CHECK)/$(1)/liberty.txt $$(HANDOFF_TIMER) flow/handoff_liberty_check.tcl)
	@grep '^liberty:' $(HANDOFF_CHECK)/$(1)/logs/liberty.log
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
	@echo "handoff: $(1) netlist, parasitics and constraints into the timer, $(mode) at $(corner)"
	@$$(call handoff_run,$(HANDOFF_CHECK)/$(1)/logs/timing_$(mode)_$(corner).log,FLOW_TOP=$(1) HANDOFF_MODE=$(mode) \
	  HANDOFF_CORNER=$(corner) HANDOFF_LIBS="$(call handoff_libs,$(1),$(corner))" \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).$(corner).spef \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1).$(mode).$(corner).sdc HANDOFF_FIGURES=$(HANDOFF_CHECK)/$(1)/timing_$(mode)_$(corner).tsv \
	  HANDOFF_INSERTION=$(HANDOFF_CHECK)/$(1)/insertion_$(mode)_$(corner).tsv $$(HANDOFF_TIMER) flow/handoff_timing.tcl)
	@grep '^flow: \($(mode) \|insertion\)' $(HANDOFF_CHECK)/$(1)/logs/timing_$(mode)_$(corner).log))
	@sha256sum --quiet -c $(HANDOFF_WORK)/$(1)/source.sha256 \
	  || { echo "handoff: the layout of $(1) changed after its views were written"; exit 1; }
	@echo "handoff: $(1) slack by sign-off"
	@$$(SIGNOFF) run $(7) --only slack -j $$(HANDOFF_SIGNOFF_CORES) --out $(HANDOFF_CHECK)/$(1)/signoff \
	  > $(HANDOFF_CHECK)/$(1)/logs/signoff.log 2>&1; tail -3 $(HANDOFF_CHECK)/$(1)/logs/signoff.log
	@python3 flow/handoff_compare.py --report $(HANDOFF_CHECK)/$(1)/signoff/report.json \
	  --figures $(HANDOFF_CHECK)/$(1)/timing_*.tsv --inputs $(2)/final.def constraints/$(1)$(GRADE_SUFFIX).func.sdc \
	  constraints/$(1)$(GRADE_SUFFIX).shift.sdc --tolerance $(HANDOFF_TOLERANCE_NS) --out $(HANDOFF_CHECK)/$(1)/agreement.txt
	@echo "handoff: $(1) views read back and agree with sign-off"
endef

# The top's views come from the released top unless HANDOFF_TOP_DIR and HANDOFF_TOP_CONFIG name an ECO'd
# top and its sign-off configuration.
HANDOFF_TOP_DIR ?= $(TOP_DIR)
HANDOFF_TOP_CONFIG ?= $(TOP_CONFIG)

$(eval $(call handoff_level,lsync_lane,$(LANE_DIR),flow/lane/settings.tcl,$(FLOW_MACRO_LEFS),clk_dev $(CLK_DEV_PERIOD),Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1,$(LANE_CONFIG)))
$(eval $(call handoff_level,lsync_top,$(HANDOFF_TOP_DIR),flow/top/settings.tcl,$(FLOW_MACRO_LEFS) $(LANE_LEF),clk_dev $(CLK_DEV_PERIOD) clk_mgmt 20.0 scan_clk 40.0,Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2,$(HANDOFF_TOP_CONFIG)))

.PHONY: handoff handoff-check
handoff: handoff-lsync_lane handoff-lsync_top
handoff-check: handoff-check-lsync_lane handoff-check-lsync_top

# Show that the read-back fails on bad views of the lane
# Constraints without their derates must move the timing past the tolerance, clk_half made a clock of its own
# at its gate must fail the insertion, which would leave out the path to the gate, and a fast Liberty view
# that carries the slow corner's delays must break the corner order.
HANDOFF_BAD := $(HANDOFF_CHECK)/bad
HANDOFF_HALF_PERIOD := $(shell echo '2 * $(CLK_DEV_PERIOD)' | bc)
.PHONY: handoff-check-bad
handoff-check-bad:
	@test -f $(HANDOFF_CHECK)/lsync_lane/agreement.txt || { echo "handoff: make handoff-check-lsync_lane must run first"; exit 1; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/views $(HANDOFF_BAD)/figures
	@echo "handoff: lane constraints without derates"
	@sed '/set_timing_derate/d' $(HANDOFF_DIR)/lsync_lane/lsync_lane.func.slow_1p08V_125C.sdc > $(HANDOFF_BAD)/lsync_lane.func.sdc
	@cp $(HANDOFF_CHECK)/lsync_lane/timing_*.tsv $(HANDOFF_BAD)/figures/
	@$(call handoff_run,$(HANDOFF_BAD)/timing.log,FLOW_TOP=lsync_lane HANDOFF_MODE=func HANDOFF_CORNER=slow_1p08V_125C \
	  HANDOFF_LIBS="$(call handoff_libs,lsync_lane,slow_1p08V_125C)" HANDOFF_NETLIST=$(HANDOFF_DIR)/lsync_lane/lsync_lane.v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/lsync_lane/lsync_lane.slow_1p08V_125C.spef HANDOFF_SDC=$(HANDOFF_BAD)/lsync_lane.func.sdc \
	  HANDOFF_FIGURES=$(HANDOFF_BAD)/figures/timing_func_slow_1p08V_125C.tsv \
	  HANDOFF_INSERTION=$(HANDOFF_BAD)/insertion.tsv $(HANDOFF_TIMER) flow/handoff_timing.tcl)
	@if python3 flow/handoff_compare.py --report $(HANDOFF_CHECK)/lsync_lane/signoff/report.json \
	  --figures $(HANDOFF_BAD)/figures/timing_*.tsv --tolerance $(HANDOFF_TOLERANCE_NS) \
	  --out $(HANDOFF_BAD)/agreement.txt > $(HANDOFF_BAD)/compare.log 2>&1; then \
	  cat $(HANDOFF_BAD)/compare.log; echo "handoff: the comparison passed constraints without derates"; exit 1; \
	else \
	  grep 'FAIL\|largest' $(HANDOFF_BAD)/compare.log; echo "handoff: the comparison rejects constraints without derates, as it must"; \
	fi
	@echo "handoff: lane constraints with clk_half made a clock of its own at its gate"
	@sed 's/^create_generated_clock -name clk_half .* -edges {1 2 5} /create_clock -name clk_half -period $(HANDOFF_HALF_PERIOD) /' \
	  $(HANDOFF_DIR)/lsync_lane/lsync_lane.func.slow_1p08V_125C.sdc > $(HANDOFF_BAD)/lsync_lane.half.sdc
	@grep -q '^create_clock -name clk_half ' $(HANDOFF_BAD)/lsync_lane.half.sdc \
	  || { echo "handoff: the lane constraints hold no clk_half generated clock to replace"; exit 1; }
	@if FLOW_TOP=lsync_lane HANDOFF_MODE=func HANDOFF_CORNER=slow_1p08V_125C \
	  HANDOFF_LIBS="$(call handoff_libs,lsync_lane,slow_1p08V_125C)" HANDOFF_NETLIST=$(HANDOFF_DIR)/lsync_lane/lsync_lane.v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/lsync_lane/lsync_lane.slow_1p08V_125C.spef HANDOFF_SDC=$(HANDOFF_BAD)/lsync_lane.half.sdc \
	  HANDOFF_FIGURES=$(HANDOFF_BAD)/half_timing.tsv HANDOFF_INSERTION=$(HANDOFF_BAD)/half_insertion.tsv \
	  $(HANDOFF_TIMER) flow/handoff_timing.tcl > $(HANDOFF_BAD)/half.log 2>&1; then \
	  grep '^flow: insertion' $(HANDOFF_BAD)/half.log; echo "handoff: the insertion passed clk_half without the path to its gate"; exit 1; \
	elif grep 'clk_half starts at .*, which is no port' $(HANDOFF_BAD)/half.log; then \
	  echo "handoff: the insertion rejects clk_half without the path to its gate, as it must"; \
	else \
	  tail -5 $(HANDOFF_BAD)/half.log; echo "handoff: the insertion failed for another reason"; exit 1; \
	fi
	@echo "handoff: lane fast Liberty view with the slow corner's delays"
	@cp $(HANDOFF_DIR)/lsync_lane/lsync_lane_slow_1p08V_125C.lib $(HANDOFF_DIR)/lsync_lane/lsync_lane_typ_1p20V_25C.lib \
	  $(HANDOFF_BAD)/views/
	@sed 's/^library (lsync_lane_slow_1p08V_125C)/library (lsync_lane_fast_1p32V_m40C)/' \
	  $(HANDOFF_DIR)/lsync_lane/lsync_lane_slow_1p08V_125C.lib > $(HANDOFF_BAD)/views/lsync_lane_fast_1p32V_m40C.lib
	@if FLOW_TOP=lsync_lane HANDOFF_DIR=$(HANDOFF_BAD)/views HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_WRAPPER=$(HANDOFF_CHECK)/lsync_lane/wrapper.v HANDOFF_CLOCKS="clk_dev $(CLK_DEV_PERIOD)" \
	  HANDOFF_LIBERTY_REPORT=$(HANDOFF_BAD)/liberty.txt $(HANDOFF_TIMER) flow/handoff_liberty_check.tcl \
	  > $(HANDOFF_BAD)/liberty.log 2>&1; then \
	  grep '^liberty:' $(HANDOFF_BAD)/liberty.log; echo "handoff: the Liberty check passed a fast view with slow delays"; exit 1; \
	else \
	  grep '^liberty:' $(HANDOFF_BAD)/liberty.log; echo "handoff: the Liberty check rejects a fast view with slow delays, as it must"; \
	fi
	@echo "handoff: lane LEF without the sync_req pin"
	@awk '/^  PIN sync_req$$/,/^  END sync_req$$/ {next} {print}' $(HANDOFF_DIR)/lsync_lane/lsync_lane.lef \
	  > $(HANDOFF_BAD)/views/lsync_lane.lef
	@if FLOW_TOP=lsync_lane TECH_LEF=$(FLOW_TECH_LEF) CELL_LEF=$(FLOW_CELL_LEF) MACRO_LEFS="$(FLOW_MACRO_LEFS)" \
	  HANDOFF_LEF=$(HANDOFF_BAD)/views/lsync_lane.lef HANDOFF_DEF=$(LANE_DIR)/final.def \
	  HANDOFF_WRAPPER=$(HANDOFF_CHECK)/lsync_lane/wrapper.v HANDOFF_BLOCKED_LAYERS="Metal1" \
	  HANDOFF_PIN_REPORT=$(HANDOFF_BAD)/pins.txt $(PNR_RUN) flow/handoff_lef_check.tcl > $(HANDOFF_BAD)/lef.log 2>&1; then \
	  grep '^flow:' $(HANDOFF_BAD)/lef.log; echo "handoff: the LEF check passed a view without the sync_req pin"; exit 1; \
	else \
	  grep 'check failed' $(HANDOFF_BAD)/lef.log; echo "handoff: the LEF check rejects a view without the sync_req pin, as it must"; \
	fi

# Write the insertion table of the integration notes
# The table goes into the section Clocks and insertion, from the insertion that make handoff-check measured
# on both levels. HANDOFF_RUN names the run that built the databases (HANDOFF_RUN=009).
HANDOFF_RUN ?=
HANDOFF_TABLE_GENERATOR := flow/handoff.mk flow/handoff_timing.tcl scripts/annotation.tcl flow/handoff_table.py
.PHONY: handoff-table
handoff-table:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run of the databases, for example HANDOFF_RUN=009"; exit 1; }
	@for level in lsync_lane lsync_top; do \
	  test -f $(HANDOFF_WORK)/$$level/source.sha256 || { echo "handoff: $$level has no views, run make handoff-check"; exit 1; }; \
	  sha256sum --quiet -c $(HANDOFF_WORK)/$$level/source.sha256 \
	    || { echo "handoff: the layout of $$level changed after its views were written"; exit 1; }; \
	done
	@commit=$$(git rev-parse --short HEAD); \
	if [ -n "$$(git status --porcelain -- $(HANDOFF_TABLE_GENERATOR))" ]; then commit="$$commit with local changes"; fi; \
	python3 flow/handoff_table.py --run $(HANDOFF_RUN) --commit "$$commit" --levels lsync_lane lsync_top \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --check $(HANDOFF_CHECK) --work $(HANDOFF_WORK) \
	  --doc doc/integration.rst
