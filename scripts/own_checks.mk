# Project sign-off scripts

include tools/checks.mk

FLOW_HOME ?= /opt/orfs/flow
# The checks read the released top unless CHECK_TOP names another, such as the ECO'd top, whose results
# then go to a CHECKS_DIR of its own.
CHECKS_DIR ?= $(BUILD)/checks
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_LANE := $(BUILD)/lsync_lane
CHECK_TOP ?= $(BUILD)/lsync_top
CHECK_CORNERS := slow_1p08V_125C fast_1p32V_m40C
CHECK_MODES := func shift
comma := ,
space := $(subst x, ,x)

# Views of one corner
# They are the flow's and sign-off's, so that flat timing and sign-off agree inside a level.
check_libs = $(call flow_libs,$(1))

# Data of each level
# Sign-off writes a level's final netlist and its extracted parasitics for each corner. A level without them
# is read from its latest layout stage, with a netlist written from that stage's DEF and parasitics
# estimated from its placement. Clocks are propagated once both levels have a clock tree.
CHECK_STAGES := final detail_route global_route shift_hold clock_tree detail_place
CHECK_TREE_STAGES := signoff final detail_route global_route shift_hold clock_tree
check_signoff_files = $(1)/signoff/layout/final.v $(foreach corner,$(CHECK_CORNERS),$(1)/signoff/parasitics/$(corner).spef)
check_routed = $(if $(filter-out $(wildcard $(call check_signoff_files,$(1))),$(call check_signoff_files,$(1))),,yes)
check_latest = $(firstword $(foreach stage,$(CHECK_STAGES),$(if $(wildcard $(1)/$(stage).def),$(stage))) detail_place)
check_source = $(if $(call check_routed,$(1)),signoff,$(call check_latest,$(1)))

CHECK_LANE_SOURCE ?= $(call check_source,$(CHECK_LANE))
CHECK_TOP_SOURCE ?= $(call check_source,$(CHECK_TOP))
CHECK_DATA := lane:$(CHECK_LANE_SOURCE),top:$(CHECK_TOP_SOURCE)
CHECK_PARASITICS := lane:$(if $(filter signoff,$(CHECK_LANE_SOURCE)),extracted,estimated),top:$(if \
  $(filter signoff,$(CHECK_TOP_SOURCE)),extracted,estimated)
CHECK_PROPAGATED := $(if $(filter-out $(CHECK_TREE_STAGES),$(CHECK_LANE_SOURCE) $(CHECK_TOP_SOURCE)),0,1)

# $(1): level folder, $(2): its source
check_netlist = $(if $(filter signoff,$(2)),$(1)/signoff/layout/final.v,$(CHECKS_DIR)/estimated/$(notdir $(1)).v)
CHECK_LANE_NETLIST := $(call check_netlist,$(CHECK_LANE),$(CHECK_LANE_SOURCE))
CHECK_TOP_NETLIST := $(call check_netlist,$(CHECK_TOP),$(CHECK_TOP_SOURCE))

# $(1): level folder, $(2): corner, $(3): its source
check_spef = $(if $(filter signoff,$(3)),$(1)/signoff/parasitics/$(2).spef,$(CHECKS_DIR)/estimated/$(notdir $(1)).spef)

# $(1): corner, $(2): SDC
check_env = CHECK_CORNER=$(1) CHECK_SDC=$(2) CHECK_LIBS="$(call check_libs,$(1))" \
  CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_PROPAGATED=$(CHECK_PROPAGATED) \
  CHECK_LANE_NETLIST=$(CHECK_LANE_NETLIST) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  CHECK_LANE_SPEF=$(call check_spef,$(CHECK_LANE),$(1),$(CHECK_LANE_SOURCE)) \
  CHECK_TOP_SPEF=$(call check_spef,$(CHECK_TOP),$(1),$(CHECK_TOP_SOURCE))

.PHONY: own-checks check-data check-flat-timing check-flat-timing-bad check-flat-timing-spef-bad check-clocks \
  check-clocks-bad check-ir check-ir-bad check-scan check-scan-bad check-channels check-channels-bad

# Say which data the checks read
check-data:
	@mkdir -p $(CHECKS_DIR)
	@echo "checks: lane from $(CHECK_LANE_SOURCE), top from $(CHECK_TOP_SOURCE), parasitics $(CHECK_PARASITICS)"
	@if [ $(CHECK_PROPAGATED) = 0 ]; then echo "checks: a level has no clock tree yet, so clocks stay ideal"; fi
	@for file in $(call check_signoff_files,$(CHECK_LANE)) $(call check_signoff_files,$(CHECK_TOP)); do \
	  test -f $$file || echo "checks: no sign-off file $$file"; \
	done

# Estimated parasitics of a level without sign-off data
# The layout files are not prerequisites, so that a check never starts a layout stage. The netlist and the
# estimate are written again whenever the stage or its DEF changes.
# $(1): level folder, $(2): its source, $(3): LEFs, $(4): extra libraries, $(5): routing layers
define estimate_level
	@mkdir -p $(CHECKS_DIR)/estimated
	@def=$(1)/$(2).def; stem=$(CHECKS_DIR)/estimated/$(notdir $(1)); \
	test -f $$def || { echo "checks: $$def does not exist"; exit 1; }; \
	if [ ! -f $$stem.spef ] || [ ! -f $$stem.v ] || [ $$def -nt $$stem.spef ] || \
	   [ "$$(cat $$stem.source 2>/dev/null)" != "$$def" ]; then \
	  echo "checks: writing the netlist and estimating parasitics from $$def"; \
	  CHECK_LEFS="$(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef $(3)" \
	  CHECK_LIBS="$(call check_libs,slow_1p08V_125C) $(4)" CHECK_DEF=$$def CHECK_PLATFORM=$(CHECK_PLATFORM) \
	  CHECK_LAYERS=$(5) CHECK_SPEF=$$stem.spef CHECK_NETLIST=$$stem.v \
	  $(CHECK_TIMER_RUN) scripts/flat_timing.parasitics.tcl > $$stem.log 2>&1 || { tail -20 $$stem.log; exit 1; }; \
	  echo $$def > $$stem.source; \
	fi; \
	echo "checks: $$stem.v and $$stem.spef from $$def"
endef

.PHONY: check-estimates
check-estimates: check-data
ifneq ($(CHECK_LANE_SOURCE),signoff)
	$(call estimate_level,$(CHECK_LANE),$(CHECK_LANE_SOURCE),$(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef,,Metal1-Metal5)
endif
ifneq ($(CHECK_TOP_SOURCE),signoff)
	$(call estimate_level,$(CHECK_TOP),$(CHECK_TOP_SOURCE),$(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  $(CHECK_LANE)/lsync_lane.lef,$(CHECK_LANE)/lsync_lane_slow_1p08V_125C.lib,Metal1-TopMetal2)
endif

# Flat timing
# Every mode is timed at both corners, each in a session of its own, and all four run before the verdict.
# $(1): mode, $(2): corner
define flat_timing_run
	log=$(CHECKS_DIR)/flat_timing/$(1).$(2).log; \
	echo "flat_timing: timing $(1) at $(2), log in $$log"; \
	$(call check_env,$(2),constraints/lsync_top$(GRADE_SUFFIX).$(1).sdc) CHECK_MODE=$(1) \
	  $(CHECK_TIMER_RUN) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	grep -E '^flat_timing: (mode=|parasitics (level=|fault|PASS|FAIL)|PASS|FAIL)' $$log || { tail -5 $$log; failed=1; };
endef

check-flat-timing: check-estimates
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@rm -f $(CHECKS_DIR)/flat_timing/*.log
	@failed=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call flat_timing_run,$(mode),$(corner)))) \
	grep -h '^flat_timing: mode=' $(CHECKS_DIR)/flat_timing/*.log > $(CHECKS_DIR)/flat_timing.txt; \
	grep -h '^flat_timing: parasitics' $(CHECKS_DIR)/flat_timing/func.*.log >> $(CHECKS_DIR)/flat_timing.txt; \
	if [ $$failed -ne 0 ]; then echo "flat_timing: FAIL"; exit 1; fi; \
	echo "flat_timing: PASS on $(CHECK_DATA) data"

# A lane SPEF whose net names match nothing must fail as unmatched parasitics
check-flat-timing-bad: check-estimates
	@mkdir -p $(CHECKS_DIR)/bad
	@sed '/^\*NAME_MAP/,/^\*PORTS/ s/^\(\*[0-9][0-9]* \)/\1lost_/' \
	  $(call check_spef,$(CHECK_LANE),slow_1p08V_125C,$(CHECK_LANE_SOURCE)) > $(CHECKS_DIR)/bad/lane_renamed.spef
	@echo "flat_timing: timing with a lane SPEF whose names match nothing, expected to fail"
	@if $(call check_env,slow_1p08V_125C,$(TOP_SDC)) CHECK_MODE=func \
	  CHECK_LANE_SPEF=$(CHECKS_DIR)/bad/lane_renamed.spef \
	  $(CHECK_TIMER_RUN) scripts/flat_timing.tcl > $(CHECKS_DIR)/bad/flat_timing.log 2>&1; then \
	  echo "flat_timing: a lane without parasitics passed"; exit 1; \
	fi
	@grep -m 1 'do not match its netlist' $(CHECKS_DIR)/bad/flat_timing.log
	@echo "flat_timing: the renamed SPEF is rejected, as it must be"

# A lane SPEF without the section of one loaded net must fail on that net
check-flat-timing-spef-bad: check-estimates
	@mkdir -p $(CHECKS_DIR)/bad
	@net=$$(tclsh scripts/flat_timing.drop_net.tcl $(call check_spef,$(CHECK_LANE),slow_1p08V_125C,$(CHECK_LANE_SOURCE)) \
	  $(CHECKS_DIR)/bad/lane_one_net.spef) || exit 1; \
	echo "flat_timing: timing with a lane SPEF without net $$net, expected to fail"; \
	if $(call check_env,slow_1p08V_125C,$(TOP_SDC)) CHECK_MODE=func \
	  CHECK_LANE_SPEF=$(CHECKS_DIR)/bad/lane_one_net.spef \
	  $(CHECK_TIMER_RUN) scripts/flat_timing.tcl > $(CHECKS_DIR)/bad/flat_timing_spef.log 2>&1; then \
	  echo "flat_timing: a lane net without parasitics passed"; exit 1; \
	fi; \
	grep -F "no parasitics on lane net $$net (" $(CHECKS_DIR)/bad/flat_timing_spef.log || \
	  { echo "flat_timing: the failure does not name net $$net"; exit 1; }; \
	echo "flat_timing: the missing net is found, as it must be"

# Clock report
# Each corner is measured in a session of its own, because a session with both corners loaded can take a
# generated clock's latency from the other corner. A level is read from sign-off's netlist and extracted
# parasitics while sign-off's copy of the DEF equals the level's final DEF, as the flat timing reads it, and
# otherwise from the final netlist and SPEF of the layout flow. A level with neither is read from the data
# of the other checks, and the report is then no result and the check fails. With CLOCK_RUN set
# (CLOCK_RUN=007) the report is also written to runs/ as that run's record, and CLOCK_LANE_COMMIT and
# CLOCK_TOP_COMMIT name the commits that the flow built each level from.
CLOCK_RUN ?=
CLOCK_LANE_COMMIT ?=
CLOCK_TOP_COMMIT ?=
CLOCK_REPORT := $(CHECKS_DIR)/clock_report.txt
CLOCK_SUMMARY := $(CHECKS_DIR)/clock_summary.txt
CLOCK_RECORD := $(if $(CLOCK_RUN),runs/$(CLOCK_RUN)_clock_report.txt)
CLOCK_GENERATOR := scripts/own_checks.mk scripts/clock_report.tcl scripts/flat_timing.load.tcl $(TOP_SDC_FILES)

# $(1): level folder
clock_signoff_current = $(if $(call check_routed,$(1)),$(shell cmp -s $(1)/final.def $(1)/signoff/layout/final.def && echo yes))
clock_flow_final = $(if $(wildcard $(1)/final.v $(1)/final.spef),$(shell test -f $(1)/final.spef && \
  test ! $(1)/final.spef -ot $(1)/final.v && echo yes))
clock_source = $(if $(call clock_signoff_current,$(1)),signoff,$(if $(call clock_flow_final,$(1)),final,$(if \
  $(filter signoff,$(CHECK_$(2)_SOURCE)),outdated,$(CHECK_$(2)_SOURCE))))
CLOCK_LANE_SOURCE := $(call clock_source,$(CHECK_LANE),LANE)
CLOCK_TOP_SOURCE := $(call clock_source,$(CHECK_TOP),TOP)
CLOCK_FINAL := $(if $(filter-out signoff final,$(CLOCK_LANE_SOURCE) $(CLOCK_TOP_SOURCE)),,yes)
CLOCK_PROPAGATED := $(if $(CLOCK_FINAL),1,$(CHECK_PROPAGATED))

# $(1): LANE or TOP, $(2): corner
clock_netlist = $(if $(filter final,$(CLOCK_$(1)_SOURCE)),$(CHECK_$(1))/final.v,$(call check_netlist,$(CHECK_$(1)),$(CLOCK_$(1)_SOURCE)))
clock_spef = $(if $(filter final,$(CLOCK_$(1)_SOURCE)),$(CHECK_$(1))/final.spef,$(call \
  check_spef,$(CHECK_$(1)),$(2),$(CLOCK_$(1)_SOURCE)))
clock_parasitics = $(if $(filter signoff,$(CLOCK_$(1)_SOURCE)),extracted by sign-off,$(if \
  $(filter final,$(CLOCK_$(1)_SOURCE)),extracted by the layout flow,estimated from the placement))
clock_reading = $(if $(filter signoff,$(CLOCK_$(1)_SOURCE)),sign-off's netlist and SPEF of the same DEF,$(if \
  $(filter final,$(CLOCK_$(1)_SOURCE)),the flow's final netlist and SPEF,its $(CLOCK_$(1)_SOURCE) stage))
clock_database = $(if $(filter signoff final,$(CLOCK_$(1)_SOURCE)),$(CHECK_$(1))/final.odb,$(CHECK_$(1))/$(CLOCK_$(1)_SOURCE).def)
CLOCK_LANE_NETLIST := $(call clock_netlist,LANE)
CLOCK_TOP_NETLIST := $(call clock_netlist,TOP)
CLOCK_PARASITICS := lane:$(if $(filter estimated,$(call clock_parasitics,LANE)),estimated,extracted),top:$(if \
  $(filter estimated,$(call clock_parasitics,TOP)),estimated,extracted)
CLOCK_REPORT_DATA = $(CLOCK_TOP_NETLIST) $(CLOCK_LANE_NETLIST) \
  $(foreach corner,$(CHECK_CORNERS),$(call clock_spef,TOP,$(corner)) $(call clock_spef,LANE,$(corner))) \
  $(foreach level,LANE TOP,$(if $(filter signoff final,$(CLOCK_$(level)_SOURCE)),,$(call clock_database,$(level))))

# $(1): corner, $(2): SDC, $(3): section
clock_env = CHECK_CORNER=$(1) CHECK_SDC=$(2) CHECK_LIBS="$(call check_libs,$(1))" \
  CHECK_PARASITICS=$(CLOCK_PARASITICS) CHECK_PROPAGATED=$(CLOCK_PROPAGATED) \
  CHECK_LANE_NETLIST=$(CLOCK_LANE_NETLIST) CHECK_TOP_NETLIST=$(CLOCK_TOP_NETLIST) \
  CHECK_LANE_SPEF=$(call clock_spef,LANE,$(1)) CHECK_TOP_SPEF=$(call clock_spef,TOP,$(1)) CHECK_REPORT=$(3)

# $(1): corner
define clock_report_run
	log=$(CHECKS_DIR)/clock_report/$(1).log; \
	echo "clock_report: measuring $(1) in a session of its own, log in $$log"; \
	$(call clock_env,$(1),$(TOP_SDC),$(CHECKS_DIR)/clock_report/$(1).txt) \
	  $(CHECK_TIMER_RUN) scripts/clock_report.tcl > $$log 2>&1 || failed=1; \
	grep -E '^clock_report: (one scene|corner=|FAIL|PASS)' $$log || { tail -5 $$log; failed=1; }; \
	test -f $(CHECKS_DIR)/clock_report/$(1).txt || { echo "clock_report: $(1) wrote no section"; failed=1; };
endef

# $(1): level name, $(2): LANE or TOP
define clock_level_line
	  database=$(call clock_database,$(2)); \
	  if [ -f $$database ]; then \
	    written=$$(date -u -r $$database '+%Y-%m-%d %H:%M UTC'); \
	    built="after commit $$(git log -1 --format=%h --before=@$$(stat -c %Y $$database))"; \
	    $(if $(CLOCK_$(2)_COMMIT),built="by the flow at commit $(CLOCK_$(2)_COMMIT)";) \
	    echo "$(1): $$database, written $$written $$built, read from $(call clock_reading,$(2))."; \
	  else \
	    echo "$(1): $$database does not exist."; \
	  fi;
endef

check-clocks: check-estimates
	@mkdir -p $(CHECKS_DIR)/clock_report
	@rm -f $(CHECKS_DIR)/clock_report/*
	@if [ "$(filter outdated,$(CLOCK_LANE_SOURCE) $(CLOCK_TOP_SOURCE))" ]; then \
	  echo "clock_report: sign-off data of a level belongs to another DEF (lane $(CLOCK_LANE_SOURCE), top $(CLOCK_TOP_SOURCE))"; \
	  exit 1; \
	fi
	@if [ -n "$(CLOCK_RUN)" ] && [ -z "$(CLOCK_FINAL)" ]; then \
	  echo "clock_report: CLOCK_RUN needs extracted parasitics of both levels' final databases"; exit 1; \
	fi
	@failed=0; \
	$(foreach corner,$(CHECK_CORNERS),$(call clock_report_run,$(corner))) \
	generator=$$(git rev-parse --short HEAD); \
	if [ -n "$$(git status --porcelain -- $(CLOCK_GENERATOR))" ]; then generator="$$generator with local changes"; fi; \
	{ \
	  echo "Generated by make $(if $(GRADE),GRADE=$(GRADE) )$(if $(RESPIN),RESPIN=$(RESPIN) )check-clocks (scripts/clock_report.tcl) at commit $$generator; do not edit."; \
	  echo ""; \
	  echo "Clock insertion and crossing skew of $(or $(CHECK_TOP_LEVEL),$(TOP_LEVEL)), flat, in mode func$(if $(CLOCK_RUN), (run $(CLOCK_RUN)))"; \
	  echo ""; \
	  echo "Written $$(date -u '+%Y-%m-%d %H:%M UTC')."; \
	  $(call clock_level_line,lsync_lane,LANE) \
	  $(call clock_level_line,lsync_top,TOP) \
	  echo "Parasitics: lane $(call clock_parasitics,LANE), top $(call clock_parasitics,TOP)."; \
	  if [ $(CLOCK_PROPAGATED) = 0 ]; then echo "A level has no clock tree yet, so these figures are not a result."; fi; \
	  $(if $(CLOCK_FINAL),,echo "Only extracted parasitics of both final databases give the report's figures.";) \
	  echo "Each corner was measured in a session that held that corner's libraries alone."; \
	  echo "Limits: insertion 5.1 ns to every functional sink, skew 0.6 ns within each domain and on every"; \
	  echo "crossing, and the four lane clock pins within 0.1 ns of each other."; \
	  echo "Sinks are flops and SRAM clock pins. Insertion is the late arrival of the rising edge at the sink,"; \
	  echo "from its clock port, without derates. Skew in a domain is its latest minus its earliest sink, and on"; \
	  echo "a crossing the capture minus the launch."; \
	  echo ""; \
	  echo "Files read:"; \
	  for file in $(CLOCK_REPORT_DATA); do \
	    test -f $$file && echo "  $$file  $$(date -u -r $$file '+%Y-%m-%d %H:%M UTC')"; \
	  done | sort -u; \
	  echo ""; \
	  cat $(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/clock_report/$(corner).txt) 2>/dev/null; \
	} > $(CLOCK_REPORT); \
	grep -h '^clock_report: \(corner=\|FAIL\|PASS\)' $(CHECKS_DIR)/clock_report/*.log > $(CLOCK_SUMMARY); \
	echo "clock_report: wrote $(CLOCK_REPORT) and $(CLOCK_SUMMARY)"; \
	if [ -n "$(CLOCK_RECORD)" ]; then cp $(CLOCK_REPORT) $(CLOCK_RECORD); echo "clock_report: wrote $(CLOCK_RECORD)"; fi; \
	if [ $$failed -ne 0 ]; then echo "clock_report: FAIL"; exit 1; fi; \
	if [ -z "$(CLOCK_FINAL)" ]; then \
	  echo "clock_report: FAIL, lane from $(CLOCK_LANE_SOURCE) and top from $(CLOCK_TOP_SOURCE) give no result"; exit 1; \
	fi; \
	echo "clock_report: PASS on the final data of both levels"

# Two bad inputs must fail: constraints without clk_qtr for the missing domain and crossings, and constraints
# that hold back the driver of u_lane3's clock pin by 0.8 ns for the lane pins' spread and the skews.
CLOCK_BAD_SDC := $(CHECKS_DIR)/bad/clocks
check-clocks-bad: check-estimates
	@mkdir -p $(CLOCK_BAD_SDC)/no_qtr $(CLOCK_BAD_SDC)/late_lane
	@sed '/-name clk_qtr\|get_clocks clk_qtr/d' constraints/lsync_top.func.sdc > $(CLOCK_BAD_SDC)/no_qtr/lsync_top.func.sdc
	@cp constraints/lsync_top.func.sdc $(CLOCK_BAD_SDC)/late_lane/
	@printf '%s\n' '' '# Hold back the driver of u_lane3/clk_dev' \
	  'set late_driver [get_pins -of_objects [get_nets -of_objects [get_pins u_lane3/clk_dev]] -filter "direction == output"]' \
	  'set late_input [get_pins -of_objects [get_cells -of_objects $$late_driver] -filter "direction == input"]' \
	  'set_assigned_delay -cell -from $$late_input -to $$late_driver 0.8' >> $(CLOCK_BAD_SDC)/late_lane/lsync_top.func.sdc
	@cp $(SDC_SHARED) $(CLOCK_BAD_SDC)/no_qtr/
	@cp $(SDC_SHARED) $(CLOCK_BAD_SDC)/late_lane/
	@echo "clock_report: measuring with constraints that lack clk_qtr, expected to fail"
	@if $(call clock_env,slow_1p08V_125C,$(CLOCK_BAD_SDC)/no_qtr/lsync_top.func.sdc,$(CLOCK_BAD_SDC)/no_qtr/report.txt) \
	  $(CHECK_TIMER_RUN) scripts/clock_report.tcl > $(CLOCK_BAD_SDC)/no_qtr/clock_report.log 2>&1; then \
	  echo "clock_report: a design without clk_qtr passed"; exit 1; \
	fi
	@grep -m 1 'domain clk_qtr has no sinks' $(CLOCK_BAD_SDC)/no_qtr/clock_report.log
	@grep -m 1 'no clk_dev to clk_qtr crossing' $(CLOCK_BAD_SDC)/no_qtr/clock_report.log
	@echo "clock_report: measuring with u_lane3's clock 0.8 ns late, expected to fail"
	@if $(call clock_env,slow_1p08V_125C,$(CLOCK_BAD_SDC)/late_lane/lsync_top.func.sdc,$(CLOCK_BAD_SDC)/late_lane/report.txt) \
	  $(CHECK_TIMER_RUN) scripts/clock_report.tcl > $(CLOCK_BAD_SDC)/late_lane/clock_report.log 2>&1; then \
	  echo "clock_report: a lane clock 0.8 ns late passed"; exit 1; \
	fi
	@grep -m 1 'FAIL lane clock pins spread' $(CLOCK_BAD_SDC)/late_lane/clock_report.log
	@grep -m 1 'FAIL clk_dev skew' $(CLOCK_BAD_SDC)/late_lane/clock_report.log
	@grep -m 1 'FAIL clk_dev to clk_qtr skew' $(CLOCK_BAD_SDC)/late_lane/clock_report.log
	@echo "clock_report: the missing domain and the late lane are both reported, as they must be"

# Top channel widths
CHECK_TOP_DEF ?= $(if $(filter signoff,$(CHECK_TOP_SOURCE)),$(CHECK_TOP)/signoff/layout/final.def,$(CHECK_TOP)/$(CHECK_TOP_SOURCE).def)
CHECK_CHANNEL_LEFS := $(CHECK_LANE)/lsync_lane.lef $(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

check-channels:
	@echo "channels: measuring $(CHECK_TOP_DEF)"
	@python3 scripts/channels.py --def $(CHECK_TOP_DEF) --lef $(CHECK_CHANNEL_LEFS)

# A top with u_lane1 moved 15 um east must fail on its 35 um channel
check-channels-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@awk '$$2 == "u_lane1" && $$3 == "lsync_lane" { $$7 += 15000 } { print }' $(CHECK_TOP_DEF) > $(CHECKS_DIR)/bad/lane_moved.def
	@echo "channels: measuring a top with u_lane1 moved 15 um east, expected to fail"
	@if python3 scripts/channels.py --def $(CHECKS_DIR)/bad/lane_moved.def --lef $(CHECK_CHANNEL_LEFS) \
	  > $(CHECKS_DIR)/bad/channels.log 2>&1; then \
	  echo "channels: a 35 um channel passed"; exit 1; \
	fi
	@grep 'FAIL' $(CHECKS_DIR)/bad/channels.log
	@echo "channels: the wide channel is rejected, as it must be"

# IR drop over both levels
check-ir:
	@echo "ir_sum: adding the lane and top drops from their sign-off reports"
	@python3 scripts/ir_sum.py --lane $(CHECK_LANE)/signoff/report.json --top $(CHECK_TOP)/signoff/report.json

# Reports with 1.42% and 1.65% on VDD must fail on that rail
check-ir-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@echo "ir_sum: adding reports whose VDD drops sum to 3.07%, expected to fail"
	@if python3 scripts/ir_sum.py --lane tests/cases/ir_over/lsync_lane.json --top tests/cases/ir_over/lsync_top.json \
	  > $(CHECKS_DIR)/bad/ir_sum.log 2>&1; then \
	  echo "ir_sum: a rail over 3% passed"; exit 1; \
	fi
	@grep 'rail=VDD.*FAIL' $(CHECKS_DIR)/bad/ir_sum.log
	@echo "ir_sum: the VDD rail is rejected, as it must be"

# Scan shift simulation
# Each level runs from the netlist that the timing checks read, and the top takes the same lane netlist in
# all four lane instances.
CHECK_SCAN_LANE ?= $(CHECK_LANE_NETLIST)
CHECK_SCAN_TOP ?= $(CHECK_TOP_NETLIST)
CHECK_SIM_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# $(1): level, $(2): chains, $(3): netlists, $(4): defines, $(5): work folder
define scan_run
	@mkdir -p $(5)
	@echo "scan_shift: tracing the chains of $(1) in $(3)"
	@python3 scripts/scan_shift.py --netlist $(3) --top $(1) --chains $(2) --include $(5)/chains.svh \
	  > $(5)/trace.log 2>&1; status=$$?; cut -c1-160 $(5)/trace.log; exit $$status
	@echo "scan_shift: shifting through $(1), log in $(5)/shift.log"
	@$(call check_simulate,$(5),$(4),$(CHECK_SIM_MODELS) $(3) tb/scan/scan_shift_tb.sv) \
	  > $(5)/shift.log 2>&1; status=$$?; \
	grep -v ': warning: ' $(5)/shift.log | grep -i '^scan_shift: \(chain=\|[0-9]* passed\)\|SCAN\|error'; \
	test $$status -eq 0 && test "$$(grep -v ': warning: ' $(5)/shift.log | tail -1)" = "SCAN PASS"
endef

# Bring-up after shifting
# The bench shifts random data through every chain, leaves scan mode with both resets asserted and brings the
# block up, which must reach its normal latency. Each netlist runs under a copy renamed for its wrapper in tb/gate.
# The lane runs under the RTL top, whose own chains are tied off, so 16 scan outputs carry data there.
# $(1): level, $(2): renamed netlists, $(3): scan outputs that must carry data, $(4): work folder, $(5): plusargs
SCAN_BRINGUP_RTL := $(filter-out rtl/lane_% rtl/lsync_lane.sv rtl/sram_2p_256x32.sv,$(shell cat rtl/rtl.f))
scan_rename = sed 's/^module $(1) (/module $(1)_gates (/' $(2) > $(3)
define scan_bringup_run
	@mkdir -p $(4)
	@echo "scan_shift: bring-up of $(1) after shifting, log in $(4)/bringup.log"
	@$(call sim_bench,$(4)/cache,$(SIM_ZERO_DELAY),$(BENCH_MODELS) $(2) $(BENCH_SOURCES),lsync_tb, \
	  +test=scan_bringup +seed=1 +scan_chains=$(3) +period_ns=$(BENCH_PERIOD_NS) $(5)) > $(4)/bringup.log 2>&1; \
	grep -v ': warning: ' $(4)/bringup.log | grep -e 'shift' -e 'scan mode' -e ' result: ' -e '^BENCH' | head -12; \
	test "$$(grep -v '^- ' $(4)/bringup.log | grep -v ': warning: ' | tail -1)" = "BENCH PASS"
endef

check-scan: check-estimates
	$(call scan_run,lsync_lane,4,$(CHECK_SCAN_LANE),,$(CHECKS_DIR)/scan/lsync_lane)
	$(call scan_run,lsync_top,20,$(CHECK_SCAN_LANE) $(CHECK_SCAN_TOP),SCAN_TOP,$(CHECKS_DIR)/scan/lsync_top)
	@mkdir -p $(CHECKS_DIR)/scan/netlists
	@$(call scan_rename,lsync_lane,$(CHECK_SCAN_LANE),$(CHECKS_DIR)/scan/netlists/lsync_lane_gates.v)
	@$(call scan_rename,lsync_top,$(CHECK_SCAN_TOP),$(CHECKS_DIR)/scan/netlists/lsync_top_gates.v)
	$(call scan_bringup_run,lsync_lane,$(SCAN_BRINGUP_RTL) $(CHECKS_DIR)/scan/netlists/lsync_lane_gates.v \
	  tb/gate/lsync_lane_shim.sv,16,$(CHECKS_DIR)/scan/bringup_lane,)
	$(call scan_bringup_run,lsync_top,rtl/lsync_pkg.sv $(CHECKS_DIR)/scan/netlists/lsync_top_gates.v tb/gate/lsync_top_shim.sv \
	  $(CHECKS_DIR)/scan/netlists/lsync_lane_gates.v tb/gate/lsync_lane_shim.sv,20,$(CHECKS_DIR)/scan/bringup_top,)
	@echo "scan_shift: PASS, every chain of both levels, and a bring-up after shifting at each"

# A lane whose first scan flop has its scan enable tied low must lose the marker on that chain
check-scan-bad: check-estimates
	@mkdir -p $(CHECKS_DIR)/bad
	@sed "0,/\.SCE([^)]*)/s//.SCE(1'b0)/" $(CHECK_SCAN_LANE) > $(CHECKS_DIR)/bad/lane_scan_enable.v
	@echo "scan_shift: shifting through a lane with one scan enable tied low, expected to fail"
	@if $(MAKE) --no-print-directory check-scan-lane-bad > $(CHECKS_DIR)/bad/scan_shift.log 2>&1; then \
	  echo "scan_shift: a broken chain passed"; exit 1; \
	fi
	@grep 'chain=.* of 24 bits ok\|SCAN FAIL' $(CHECKS_DIR)/bad/scan_shift.log
	@echo "scan_shift: the broken chain is found, as it must be"
	@echo "scan_shift: bring-up after shifting ones into a top whose alignment flag has no reset, expected to fail"
	@$(call scan_rename,lsync_lane,$(CHECK_SCAN_LANE),$(CHECKS_DIR)/bad/lsync_lane_gates.v)
	@$(call scan_rename,lsync_top,$(CHECK_SCAN_TOP),$(CHECKS_DIR)/bad/lsync_top_renamed.v)
	@sed "/aligned_once\$$_DFF_PP0_ /,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/" $(CHECKS_DIR)/bad/lsync_top_renamed.v \
	  > $(CHECKS_DIR)/bad/lsync_top_gates.v
	@if cmp -s $(CHECKS_DIR)/bad/lsync_top_renamed.v $(CHECKS_DIR)/bad/lsync_top_gates.v; then \
	  echo "scan_shift: the alignment flag was not found in $(CHECK_SCAN_TOP)"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory check-scan-bringup-bad > $(CHECKS_DIR)/bad/scan_bringup.log 2>&1; then \
	  echo "scan_shift: a bring-up with a stuck alignment flag passed"; exit 1; \
	fi
	@grep -m 3 'BENCH FAIL' $(CHECKS_DIR)/bad/scan_bringup.log
	@echo "scan_shift: the failed bring-up is found, as it must be"

.PHONY: check-scan-lane-bad check-scan-bringup-bad
check-scan-lane-bad:
	$(call scan_run,lsync_lane,4,$(CHECKS_DIR)/bad/lane_scan_enable.v,,$(CHECKS_DIR)/bad/scan)

check-scan-bringup-bad:
	$(call scan_bringup_run,lsync_top,rtl/lsync_pkg.sv $(CHECKS_DIR)/bad/lsync_top_gates.v tb/gate/lsync_top_shim.sv \
	  $(CHECKS_DIR)/bad/lsync_lane_gates.v tb/gate/lsync_lane_shim.sv,0,$(CHECKS_DIR)/bad/scan_bringup,+scan_fill=ones)

# All five checks
# Every check runs even after a failure, and the misses are listed at the end.
own-checks:
	@failed=""; \
	for target in check-flat-timing check-clocks check-ir check-scan sim-fourstate check-channels check-lane-extract \
	  check-lane-views check-lane-boundary check-antenna; do \
	  echo "own checks: $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL$$failed"; exit 1; fi; \
	echo "own checks: PASS"
