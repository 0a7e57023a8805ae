# Lane timing view checks

VIEWS_TIMER ?= sta -no_splash -threads 4 -exit
VIEWS_CHECKS := $(BUILD)/checks
VIEWS_LANE := $(BUILD)/lsync_lane
VIEWS_TOP := $(BUILD)/lsync_top
VIEWS_MODES := func shift
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_PORT_TOLERANCE_PS := 5

# Views under test
# A bad twin points these at a changed copy.
VIEWS_LANE_LIB_DIR ?= $(VIEWS_LANE)
views_lane_lib = $(VIEWS_LANE_LIB_DIR)/lsync_lane_$(1).lib

# Lane layout data
# The view must be held to the extraction of the layout that it was written from: sign-off's own run while
# its copy of the DEF equals the lane's final DEF, else the extraction that the views are written from.
define views_lane_data
	lane_data=""; \
	for folder in $(VIEWS_LANE)/signoff $(VIEWS_LANE)/extract; do \
	  if cmp -s $(VIEWS_LANE)/final.def $$folder/layout/final.def; then lane_data=$$folder; break; fi; \
	done; \
	if [ -z "$$lane_data" ]; then \
	  echo "$(1): no extraction of $(VIEWS_LANE)/final.def in $(VIEWS_LANE)/signoff or $(VIEWS_LANE)/extract"; exit 1; \
	fi; \
	echo "$(1): lane netlist and parasitics from $$lane_data";
endef

# Every timer reads the platform's cells, never the kit's copy of them
# $(1): check name, $(2): libraries
define views_libs_guard
	for lib in $(2); do \
	  case $$lib in */libs.ref/sg13g2_stdcell/*) echo "$(1): $$lib is the kit's cell Liberty"; exit 1;; esac; \
	  test -f $$lib || { echo "$(1): $$lib is missing"; exit 1; }; \
	done;
endef

# One timing session, its log shown where it fails
# $(1): check name, $(2): log, $(3): environment, $(4): script
define views_session
	if $(3) $(VIEWS_TIMER) $(4) > $(2) 2>&1; then \
	  grep -E '^$(1): .*(timed|budgets count)' $(2); \
	else \
	  tail -15 $(2); echo "$(1): session failed, log in $(2)"; failed=1; \
	fi;
endef

.PHONY: check-lane-views check-lane-views-bad

# Lane view against the lane netlist
# Each mode and corner is timed in sessions of its own, the netlist with its parasitics and a wrapper that
# holds the lane as its view, both under the lane's SDC as the view was written.
LANE_VIEWS_WORK := $(VIEWS_CHECKS)/lane_views
LANE_VIEWS_REPORT := $(VIEWS_CHECKS)/lane_views.txt

# $(1): work folder, $(2): mode, $(3): corner, $(4): view library
define lane_views_run
	$(call views_libs_guard,lane_views,$(call flow_libs,$(3)) $(4)) \
	echo "lane_views: $(2) at $(3)"; \
	$(call views_session,lane_views,$(1)/netlist.$(2).$(3).log,VIEWS_SIDE=netlist VIEWS_MODE=$(2) VIEWS_CORNER=$(3) \
	  VIEWS_LIBS="$(call flow_libs,$(3))" VIEWS_NETLIST=$$lane_data/layout/final.v \
	  VIEWS_SPEF=$$lane_data/parasitics/$(3).spef VIEWS_SDC=constraints/lsync_lane.$(2).sdc \
	  VIEWS_FIGURES=$(1)/netlist.$(2).$(3).tsv,scripts/lane_views.tcl) \
	$(call views_session,lane_views,$(1)/view.$(2).$(3).log,VIEWS_SIDE=view VIEWS_MODE=$(2) VIEWS_CORNER=$(3) \
	  VIEWS_LIBS="$(call flow_cell_lib,$(3)) $(4)" VIEWS_NETLIST=$(1)/wrapper.v VIEWS_WRAPPER_TOP=handoff_wrapper \
	  VIEWS_SDC=constraints/lsync_lane.$(2).sdc VIEWS_FIGURES=$(1)/view.$(2).$(3).tsv,scripts/lane_views.tcl)
endef

# $(1): work folder
define lane_views_wrapper
	python3 flow/handoff_wrapper.py --netlist $$lane_data/layout/final.v --top lsync_lane --out $(1)/wrapper.v || exit 1;
endef

check-lane-views:
	@rm -rf $(LANE_VIEWS_WORK) && mkdir -p $(LANE_VIEWS_WORK)
	@start=$$(date +%s); failed=0; \
	$(call views_lane_data,lane_views) \
	$(call lane_views_wrapper,$(LANE_VIEWS_WORK)) \
	$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES), \
	  $(call lane_views_run,$(LANE_VIEWS_WORK),$(mode),$(corner),$(call views_lane_lib,$(corner))))) \
	python3 scripts/views_compare.py --check lane_views --model view --reference netlist \
	  --title "Lane timing views against the lane netlist, port by port" \
	  --note "Both sides read the lane's SDC without its drivers and case analysis, with budgets from the clk_dev edge at the port." \
	  --tolerance-ps $(VIEWS_PORT_TOLERANCE_PS) --report $(LANE_VIEWS_REPORT) \
	  --source $(foreach corner,$(VIEWS_CORNERS),$(call views_lane_lib,$(corner))) $$lane_data/layout/final.v \
	    $(foreach corner,$(VIEWS_CORNERS),$$lane_data/parasitics/$(corner).spef) \
	  $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),--pair $(mode) $(corner) \
	    $(LANE_VIEWS_WORK)/view.$(mode).$(corner).tsv $(LANE_VIEWS_WORK)/netlist.$(mode).$(corner).tsv)) || failed=1; \
	echo "lane_views: took $$(( $$(date +%s) - start )) s"; \
	exit $$failed

# A slow view whose out_valid clock-to-output is 20 ps late must fail against the netlist, and against the
# view as written it must miss on out_valid's four figures alone.
LANE_VIEWS_BAD := $(VIEWS_CHECKS)/bad/lane_views
check-lane-views-bad:
	@rm -rf $(LANE_VIEWS_BAD) && mkdir -p $(LANE_VIEWS_BAD)/late $(LANE_VIEWS_BAD)/written
	@python3 scripts/lane_view_shift.py --liberty $(call views_lane_lib,slow_1p08V_125C) --ps 20 --pin out_valid \
	  --out $(LANE_VIEWS_BAD)/late/lsync_lane_slow_1p08V_125C.lib
	@failed=0; \
	$(call views_lane_data,lane_views) \
	$(call lane_views_wrapper,$(LANE_VIEWS_BAD)/late) \
	cp $(LANE_VIEWS_BAD)/late/wrapper.v $(LANE_VIEWS_BAD)/written/; \
	$(call lane_views_run,$(LANE_VIEWS_BAD)/late,func,slow_1p08V_125C,$(LANE_VIEWS_BAD)/late/lsync_lane_slow_1p08V_125C.lib) \
	$(call views_session,lane_views,$(LANE_VIEWS_BAD)/written/view.func.slow_1p08V_125C.log,VIEWS_SIDE=view \
	  VIEWS_MODE=func VIEWS_CORNER=slow_1p08V_125C \
	  VIEWS_LIBS="$(call flow_cell_lib,slow_1p08V_125C) $(call views_lane_lib,slow_1p08V_125C)" \
	  VIEWS_NETLIST=$(LANE_VIEWS_BAD)/written/wrapper.v VIEWS_WRAPPER_TOP=handoff_wrapper \
	  VIEWS_SDC=constraints/lsync_lane.func.sdc VIEWS_FIGURES=$(LANE_VIEWS_BAD)/written/view.func.slow_1p08V_125C.tsv,scripts/lane_views.tcl) \
	test $$failed -eq 0 || exit 1; \
	echo "lane_views: the late view against the netlist, expected to fail"; \
	if python3 scripts/views_compare.py --check lane_views --model late --reference netlist --title "Late view" \
	  --tolerance-ps $(VIEWS_PORT_TOLERANCE_PS) --report $(LANE_VIEWS_BAD)/against_netlist.txt \
	  --pair func slow_1p08V_125C $(LANE_VIEWS_BAD)/late/view.func.slow_1p08V_125C.tsv \
	  $(LANE_VIEWS_BAD)/late/netlist.func.slow_1p08V_125C.tsv; then \
	  echo "lane_views: a view with a late arc passed"; exit 1; \
	fi; \
	grep -E '^func +slow_1p08V_125C +out_valid .*MISS' $(LANE_VIEWS_BAD)/against_netlist.txt \
	  || { echo "lane_views: out_valid is not among the misses"; exit 1; }; \
	echo "lane_views: the late view against the view as written, expected to miss on out_valid alone"; \
	python3 scripts/views_compare.py --check lane_views --model late --reference written --title "Late view" \
	  --tolerance-ps $(VIEWS_PORT_TOLERANCE_PS) --report $(LANE_VIEWS_BAD)/against_written.txt \
	  --pair func slow_1p08V_125C $(LANE_VIEWS_BAD)/late/view.func.slow_1p08V_125C.tsv \
	  $(LANE_VIEWS_BAD)/written/view.func.slow_1p08V_125C.tsv > /dev/null; \
	late=$$(awk '/^Misses/,0' $(LANE_VIEWS_BAD)/against_written.txt | \
	  awk '$$3 == "out_valid" && $$8 == "MISS" && $$7 * $$7 >= 18 * 18 && $$7 * $$7 <= 22 * 22' | tee /dev/stderr | wc -l); \
	grep -q '^lane_views: FAIL, 4 misses' $(LANE_VIEWS_BAD)/against_written.txt && test $$late -eq 4 \
	  || { echo "lane_views: the late arc did not give exactly four misses of about 20 ps on out_valid"; exit 1; }; \
	echo "lane_views: the late arc is found, as it must be"
