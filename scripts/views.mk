# Lane timing view checks

VIEWS_TIMER ?= sta -no_splash -threads 4 -exit
VIEWS_CHECKS ?= $(CHECKS_DIR)
VIEWS_LANE := $(BUILD)/lsync_lane
VIEWS_TOP ?= $(CHECK_TOP)
VIEWS_MODES := func shift
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_BOUNDARY_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEWS_PORT_TOLERANCE_PS := 5
VIEWS_BOUNDARY_TOLERANCE_PS := 10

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

.PHONY: check-lane-views check-lane-views-bad check-lane-boundary check-lane-boundary-bad

# Lane view against the lane netlist
# Each mode and corner is timed in sessions of its own, the netlist with its parasitics and a wrapper that
# holds the lane as its view, both under the lane's SDC as the view was written.
LANE_VIEWS_WORK := $(VIEWS_CHECKS)/lane_views
LANE_VIEWS_REPORT := $(VIEWS_CHECKS)/lane_views.txt

# $(1): work folder, $(2): mode, $(3): corner, $(4): view library
define lane_views_run
	$(call views_libs_guard,lane_views,$(call flow_libs,$(3)) $(strip $(4))) \
	echo "lane_views: $(2) at $(3)"; \
	$(call views_session,lane_views,$(1)/netlist.$(2).$(3).log,VIEWS_SIDE=netlist VIEWS_MODE=$(2) VIEWS_CORNER=$(3) \
	  VIEWS_LIBS="$(call flow_libs,$(3))" VIEWS_NETLIST=$$lane_data/layout/final.v \
	  VIEWS_SPEF=$$lane_data/parasitics/$(3).spef VIEWS_SDC=constraints/lsync_lane$(GRADE_SUFFIX).$(2).sdc \
	  VIEWS_FIGURES=$(1)/netlist.$(2).$(3).tsv,scripts/lane_views.tcl) \
	$(call views_session,lane_views,$(1)/view.$(2).$(3).log,VIEWS_SIDE=view VIEWS_MODE=$(2) VIEWS_CORNER=$(3) \
	  VIEWS_LIBS="$(call flow_cell_lib,$(3)) $(strip $(4))" VIEWS_NETLIST=$(1)/wrapper.v VIEWS_WRAPPER_TOP=handoff_wrapper \
	  VIEWS_SDC=constraints/lsync_lane$(GRADE_SUFFIX).$(2).sdc VIEWS_FIGURES=$(1)/view.$(2).$(3).tsv,scripts/lane_views.tcl)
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
	  VIEWS_SDC=$(LANE_SDC) VIEWS_FIGURES=$(LANE_VIEWS_BAD)/written/view.func.slow_1p08V_125C.tsv,scripts/lane_views.tcl) \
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

# Top stand-alone against flat timing at the lane boundary
# Each mode and corner is timed stand-alone, with the lanes as their view, and then flat, with the lanes'
# netlists and parasitics, under the top's own SDC. The flat session counts port budgets from the
# reference pins that the stand-alone one chose.
LANE_BOUNDARY_WORK := $(VIEWS_CHECKS)/lane_boundary
LANE_BOUNDARY_REPORT := $(VIEWS_CHECKS)/lane_boundary.txt

# $(1): work folder, $(2): mode, $(3): corner, $(4): view library, $(5): sides
define lane_boundary_run
	$(call views_libs_guard,lane_boundary,$(call flow_libs,$(3)) $(strip $(4))) \
	for file in $(VIEWS_TOP)/signoff/layout/final.v $(VIEWS_TOP)/signoff/parasitics/$(3).spef; do \
	  test -f $$file || { echo "lane_boundary: $$file is missing"; exit 1; }; \
	done; \
	echo "lane_boundary: $(2) at $(3)"; \
	$(foreach side,$(5),$(call views_session,lane_boundary,$(1)/$(side).$(2).$(3).log,VIEWS_SIDE=$(side) \
	  VIEWS_MODE=$(2) VIEWS_CORNER=$(3) CHECK_LIBS="$(call flow_libs,$(3))" VIEWS_LANE_LIB=$(strip $(4)) \
	  CHECK_TOP_NETLIST=$(VIEWS_TOP)/signoff/layout/final.v CHECK_TOP_SPEF=$(VIEWS_TOP)/signoff/parasitics/$(3).spef \
	  CHECK_LANE_NETLIST=$$lane_data/layout/final.v CHECK_LANE_SPEF=$$lane_data/parasitics/$(3).spef \
	  CHECK_PARASITICS=extracted CHECK_PROPAGATED=1 CHECK_SDC=constraints/lsync_top$(GRADE_SUFFIX).$(2).sdc \
	  VIEWS_REFERENCES=$(1)/references.$(2).$(3).txt VIEWS_FIGURES=$(1)/$(side).$(2).$(3).tsv,scripts/lane_boundary.tcl))
endef

check-lane-boundary:
	@rm -rf $(LANE_BOUNDARY_WORK) && mkdir -p $(LANE_BOUNDARY_WORK)
	@start=$$(date +%s); failed=0; \
	$(call views_lane_data,lane_boundary) \
	$(foreach corner,$(VIEWS_BOUNDARY_CORNERS),$(foreach mode,$(VIEWS_MODES), \
	  $(call lane_boundary_run,$(LANE_BOUNDARY_WORK),$(mode),$(corner),$(call views_lane_lib,$(corner)),standalone flat))) \
	python3 scripts/views_compare.py --check lane_boundary --model stand-alone --reference flat \
	  --title "Top timing at the lane boundary, stand-alone with the lane views against flat" \
	  --note "Both sides read the top's SDC, and port budgets count from the stand-alone timing's reference pins." \
	  --tolerance-ps $(VIEWS_BOUNDARY_TOLERANCE_PS) --report $(LANE_BOUNDARY_REPORT) \
	  --source $(VIEWS_TOP)/signoff/layout/final.v $(foreach corner,$(VIEWS_BOUNDARY_CORNERS), \
	    $(VIEWS_TOP)/signoff/parasitics/$(corner).spef $(call views_lane_lib,$(corner))) $$lane_data/layout/final.v \
	    $(foreach corner,$(VIEWS_BOUNDARY_CORNERS),$$lane_data/parasitics/$(corner).spef) \
	  $(foreach corner,$(VIEWS_BOUNDARY_CORNERS),$(foreach mode,$(VIEWS_MODES),--pair $(mode) $(corner) \
	    $(LANE_BOUNDARY_WORK)/standalone.$(mode).$(corner).tsv $(LANE_BOUNDARY_WORK)/flat.$(mode).$(corner).tsv)) \
	  || failed=1; \
	echo "lane_boundary: took $$(( $$(date +%s) - start )) s"; \
	exit $$failed

# A slow view with every clock-to-output arc 20 ps late must fail against flat timing, and against the view as
# written it must miss on the paths out of every lane.
LANE_BOUNDARY_BAD := $(VIEWS_CHECKS)/bad/lane_boundary
check-lane-boundary-bad:
	@rm -rf $(LANE_BOUNDARY_BAD) && mkdir -p $(LANE_BOUNDARY_BAD)/late $(LANE_BOUNDARY_BAD)/written
	@python3 scripts/lane_view_shift.py --liberty $(call views_lane_lib,slow_1p08V_125C) --ps 20 \
	  --out $(LANE_BOUNDARY_BAD)/late/lsync_lane_slow_1p08V_125C.lib
	@failed=0; \
	$(call views_lane_data,lane_boundary) \
	$(call lane_boundary_run,$(LANE_BOUNDARY_BAD)/late,func,slow_1p08V_125C, \
	  $(LANE_BOUNDARY_BAD)/late/lsync_lane_slow_1p08V_125C.lib,standalone flat) \
	$(call lane_boundary_run,$(LANE_BOUNDARY_BAD)/written,func,slow_1p08V_125C, \
	  $(call views_lane_lib,slow_1p08V_125C),standalone) \
	test $$failed -eq 0 || exit 1; \
	echo "lane_boundary: the late view against flat timing, expected to fail"; \
	if python3 scripts/views_compare.py --check lane_boundary --model late --reference flat --title "Late view" \
	  --tolerance-ps $(VIEWS_BOUNDARY_TOLERANCE_PS) --report $(LANE_BOUNDARY_BAD)/against_flat.txt \
	  --pair func slow_1p08V_125C $(LANE_BOUNDARY_BAD)/late/standalone.func.slow_1p08V_125C.tsv \
	  $(LANE_BOUNDARY_BAD)/late/flat.func.slow_1p08V_125C.tsv; then \
	  echo "lane_boundary: a view with late arcs passed"; exit 1; \
	fi; \
	echo "lane_boundary: the late view against the view as written, expected to miss out of every lane"; \
	python3 scripts/views_compare.py --check lane_boundary --model late --reference written --title "Late view" \
	  --tolerance-ps $(VIEWS_BOUNDARY_TOLERANCE_PS) --report $(LANE_BOUNDARY_BAD)/against_written.txt \
	  --pair func slow_1p08V_125C $(LANE_BOUNDARY_BAD)/late/standalone.func.slow_1p08V_125C.tsv \
	  $(LANE_BOUNDARY_BAD)/written/standalone.func.slow_1p08V_125C.tsv > /dev/null; \
	for lane in 0 1 2 3; do \
	  grep -E "^u_lane$$lane +out +func +slow_1p08V_125C +setup .* MISS" $(LANE_BOUNDARY_BAD)/against_written.txt \
	    || { echo "lane_boundary: the late arcs out of u_lane$$lane were not found"; exit 1; }; \
	done; \
	echo "lane_boundary: the late arcs are found, as they must be"
