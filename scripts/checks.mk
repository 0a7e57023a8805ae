# Project checks and continuous integration

CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_LANE_LEFS := $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
CI_DIR := $(BUILD)/ci
SIGNOFF ?= signoff

.PHONY: ci ci-function ci-floorplan ci-floorplan-bad ci-early ci-respin

# Sign-off's function checks on the sources: release 2.1's lane, which release 2.2 keeps, release 2.2's top,
# and the frozen sources' top, side by side. Release 2.2's design is the patched RTL and bench that release 1.5
# shares.
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
ci-function:
	@$(MAKE) --no-print-directory RESPIN=r21 eco-edge-source
	@mkdir -p $(CI_DIR)
	@$(SIGNOFF) run signoff/lsync_lane_r21.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/lane_r21_function \
	  > $(CI_DIR)/lane_r21_function.log 2>&1 & lane=$$!; \
	$(SIGNOFF) run signoff/lsync_top.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/top_function \
	  > $(CI_DIR)/top_function.log 2>&1 & top=$$!; \
	$(SIGNOFF) run signoff/lsync_top_r22.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/top_r22_function \
	  > $(CI_DIR)/top_r22_function.log 2>&1 & respin=$$!; \
	wait $$lane; lane_status=$$?; wait $$top; top_status=$$?; wait $$respin; respin_status=$$?; \
	cat $(CI_DIR)/lane_r21_function.log $(CI_DIR)/top_function.log $(CI_DIR)/top_r22_function.log; \
	test $$lane_status -eq 0 -a $$top_status -eq 0 -a $$respin_status -eq 0

# Hold the placed lane to its floorplan and scan targets
ci-floorplan: ci-lane
	python3 scripts/check_floorplan.py --def $(BUILD)/lsync_lane/scan_stitch.def \
	  --lef $(CHECK_LANE_LEFS) --settings flow/lane/settings.tcl

# Show that the floorplan check fails on a lane whose SRAM is not turned
ci-floorplan-bad: ci-lane
	@mkdir -p $(CI_DIR)
	sed 's/\(RM_IHPSG13_2P_256x32_c2_bm_bist + \(PLACED\|FIXED\) ( [0-9]* [0-9]* )\) W/\1 N/' \
	  $(BUILD)/lsync_lane/scan_stitch.def > $(CI_DIR)/unturned_sram.def
	@if python3 scripts/check_floorplan.py --def $(CI_DIR)/unturned_sram.def \
	  --lef $(CHECK_LANE_LEFS) --settings flow/lane/settings.tcl > $(CI_DIR)/unturned_sram.log; then \
	  echo "ci: the floorplan check passed a lane with an unturned SRAM"; exit 1; \
	else \
	  grep FAIL $(CI_DIR)/unturned_sram.log; echo "ci: the floorplan check rejects an unturned SRAM, as it must"; \
	fi

# Constraints and taps of every level before routing
ci-early: ci-lane lane-views top-synth
	$(SIGNOFF) run signoff/lsync_lane.toml --early $(BUILD)/lsync_lane/scan_stitch.def
	$(SIGNOFF) run signoff/lsync_top.toml --early $(BUILD)/lsync_top/synth.v

# Release 2.1's lane through placement, with its spares, and its constraints and taps before routing
ci-respin:
	$(MAKE) RESPIN=r21 ci-lane
	$(SIGNOFF) run signoff/lsync_lane_r21.toml --early $(BUILD_ROOT)/r21/lsync_lane/scan_stitch.def

ci: ci-function model-test eco-run-model eco-run-model-bad eco-edge-bench-bad fir-cases check-clock-spacing check-clock-spacing-strict ci-lane ci-floorplan ci-floorplan-bad \
  equivalence-lane ci-early ci-respin
	@echo "ci: every check passed"
	@echo "$(words $^) passed, 0 failed"

# Run checks in turn
# Every check runs even after a failure, with its time, and the misses are listed at the end.
# $(1): name in the log lines, $(2): targets
define run_checks
	@failed=""; \
	for target in $(2); do \
	  start=$$(date +%s); \
	  echo "$(1): $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	  echo "$(1): $$target took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): FAIL$$failed"; exit 1; fi; \
	echo "$(1): PASS, $(2)"
endef

# Small layout picture for a run record: make picture PICTURE_DEF=... PICTURE_OUT=... PICTURE_LEFS="..."
# PICTURE_AREA="x0 y0 x1 y1" in um draws an area alone.
PICTURE_WIDTH ?= 600
.PHONY: picture
picture:
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_OUT=$(PICTURE_OUT) PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LEFS="$(PICTURE_LEFS)" \
	  PICTURE_AREA="$(PICTURE_AREA)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl

# Releases from the sources to GDS, then sign-off, the project's own checks and the hand-off views, which
# are read back and compared with sign-off. make signoff builds and signs off the releases that ship,
# release 2.1 at 180 MHz and release 1.4 in the 200 MHz grade, which share no build folder, so make -j2
# signoff runs them side by side. The superseded releases keep their own targets: signoff-2.0 builds release
# 2.0, signoff-180 releases 1.1 and 1.3 at 180 MHz, and signoff-200 releases 1.2 and 1.3 at 200 MHz.
# Release 1.0.1 is the lane and the released top. Release 1.1 adds the SYSREF counter ECO on the released
# top's routed database, and signs off, checks and hands over the ECO'd top in its place. Release 1.2 builds
# the top with the counter from its patched sources and has no ECO stage.
# Each step is a make of its own, so the top reads the lane's routed views once they exist. The top needs
# the lane's sign-off, so a failed lane stops the run, as does a top or an ECO that fails to build. After
# that, every step runs even when one before it failed, and the failed steps are listed at the end.
RELEASE_ECO_VARS = CHECK_TOP=$(ECO_DIR) CHECKS_DIR=$(ECO_DIR)/checks HANDOFF_TOP_DIR=$(ECO_DIR) \
  HANDOFF_TOP_CONFIG=$(ECO_CONFIG) FOURSTATE_BUILD=$(ECO_DIR)/checks/fourstate FOURSTATE_SOURCES="$(ECO_SYSREF_RTL)" \
  FOURSTATE_BENCH="$(ECO_SYSREF_BENCH_SOURCES)" FOURSTATE_INCLUDE=$(ECO_SYSREF_BUILD)/tb

.PHONY: signoff signoff-1.0.1 signoff-1.1 signoff-1.2 signoff-1.3 signoff-180 signoff-200 signoff-2.0 signoff-2.1 \
  signoff-1.4 signoff-2.2 signoff-1.5
signoff: signoff-2.2 signoff-1.5

# Each grade's releases share its build folder, so they run in turn, and the two grades side by side. Every
# release of a grade runs even after another has failed.
# $(1): the grade in the verdict, $(2): its release targets in turn
define grade_releases
	@failed=""; \
	for target in $(2); do \
	  $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: $(1) FAIL in$$failed"; exit 1; fi
endef

signoff-180:
	+$(call grade_releases,180 MHz,signoff-1.1 signoff-1.3-180)

signoff-200:
	+$(call grade_releases,200 MHz,signoff-1.2 signoff-1.3-200)

signoff-1.0.1:
	$(MAKE) lane-signoff
	@failed=""; \
	for target in top-signoff own-checks handoff handoff-check; do \
	  $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: release 1.0.1 FAIL in$$failed"; exit 1; fi; \
	echo "signoff: release 1.0.1, every level, own check and hand-off view passed"

signoff-1.1:
	$(MAKE) lane-signoff
	$(MAKE) top-route
	$(MAKE) eco-sysref-count
	$(MAKE) signoff-1.1-eco

signoff-1.2:
	$(MAKE) GRADE=200 signoff-grade

# Sign-off, own checks and hand-off views of a grade's levels, whose top holds the counter from its sources
GRADE_VARS = FOURSTATE_BUILD=$(CHECKS_DIR)/fourstate FOURSTATE_SOURCES="$(ECO_SYSREF_RTL)" \
  FOURSTATE_BENCH="$(ECO_SYSREF_BENCH_SOURCES)" FOURSTATE_INCLUDE=$(ECO_SYSREF_BUILD)/tb

.PHONY: signoff-grade
signoff-grade:
	@test -n "$(GRADE)" || { echo "signoff-grade: give GRADE"; exit 1; }
	$(MAKE) lane-signoff
	$(MAKE) top-route
	@failed=""; \
	for target in top-signoff own-checks handoff handoff-check; do \
	  $(MAKE) $$target $(GRADE_VARS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: grade $(GRADE) FAIL in$$failed"; exit 1; fi; \
	echo "signoff: grade $(GRADE), both levels, every own check and hand-off view passed"

# Sign-off, own checks and hand-off views of the ECO'd top, once the lane is signed off and the ECO is built
.PHONY: signoff-1.1-eco
signoff-1.1-eco:
	@failed=""; \
	for target in eco-sysref-frozen-check eco-sysref-signoff own-checks handoff handoff-check; do \
	  $(MAKE) $$target $(RELEASE_ECO_VARS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: release 1.1 FAIL in$$failed"; exit 1; fi; \
	echo "signoff: release 1.1, the lane, the ECO'd top, every own check and hand-off view passed"

# Release 1.3 corrects the register port by an ECO on each grade's routed top, release 1.1's ECO'd top at
# 180 MHz and release 1.2's top at 200 MHz. make -j2 signoff-1.3 runs both grades side by side.
.PHONY: signoff-1.3-180 signoff-1.3-200 signoff-port
signoff-1.3: signoff-1.3-180 signoff-1.3-200

signoff-1.3-180:
	$(MAKE) signoff-port

signoff-1.3-200:
	$(MAKE) GRADE=200 signoff-port

# Sign-off, own checks, hand-off views and netlist checks of a grade's ECO'd top, whose views go to a folder of
# their own
ECO_PORT_RELEASE_VARS = CHECK_TOP=$(ECO_PORT_DIR) CHECKS_DIR=$(ECO_PORT_DIR)/checks HANDOFF_TOP_DIR=$(ECO_PORT_DIR) \
  HANDOFF_TOP_CONFIG=$(ECO_PORT_CONFIG) HANDOFF_DIR=$(ECO_PORT_DIR)/handoff FOURSTATE_BUILD=$(ECO_PORT_DIR)/checks/fourstate \
  FOURSTATE_SOURCES="$(ECO_PORT_FULL_RTL)" FOURSTATE_BENCH="$(ECO_PORT_BENCH_SOURCES)" FOURSTATE_INCLUDE=$(ECO_PORT_BUILD)/tb

# The netlist checks need only the ECO'd netlist, and the reset sweep on the patched and the released port only
# the sources, so they run beside sign-off and the checks that read its files. The bad twin of the equivalence
# follows the netlist checks, whose copy of the netlist it reads.
ECO_PORT_BENCH_CHECKS := eco-port-sweep-grade eco-port-sweep-bad-grade
signoff-port:
	$(MAKE) lane-signoff
	$(MAKE) top-route
	$(if $(GRADE),,$(MAKE) eco-sysref-count)
	$(MAKE) eco-port-count
	@mkdir -p $(ECO_PORT_DIR)/logs
	@( $(MAKE) eco-port-checks; good=$$?; $(MAKE) eco-port-checks-bad; bad=$$?; \
	  if [ $$good -ne 0 -o $$bad -ne 0 ]; then echo "netlist checks: FAIL (checks $$good, bad twin $$bad)"; exit 1; fi; \
	  echo "netlist checks: the checks and the bad twin of the equivalence passed" ) \
	  > $(ECO_PORT_DIR)/logs/netlist_checks.log 2>&1 & checks=$$!; \
	( failed=""; \
	  for target in $(ECO_PORT_BENCH_CHECKS); do $(MAKE) $$target || failed="$$failed $$target"; done; \
	  if [ -n "$$failed" ]; then echo "port checks: FAIL in$$failed"; exit 1; fi; \
	  echo "port checks: $(ECO_PORT_BENCH_CHECKS) passed" ) > $(ECO_PORT_DIR)/logs/port_checks.log 2>&1 & port=$$!; \
	failed=""; \
	for target in eco-port-frozen-check eco-port-frozen-check-bad eco-port-signoff own-checks handoff-lsync_top handoff-check-lsync_top; do \
	  $(MAKE) $$target $(ECO_PORT_RELEASE_VARS) || failed="$$failed $$target"; \
	done; \
	wait $$checks || failed="$$failed eco-port-checks"; \
	wait $$port || failed="$$failed port-checks"; \
	tail -4 $(ECO_PORT_DIR)/logs/netlist_checks.log; \
	tail -1 $(ECO_PORT_DIR)/logs/port_checks.log; \
	if [ -n "$$failed" ]; then echo "signoff: release 1.3 at $(or $(GRADE),180) MHz FAIL in$$failed"; exit 1; fi; \
	echo "signoff: release 1.3 at $(or $(GRADE),180) MHz, the ECO'd top, every own check, hand-off view and netlist check passed"

# Respins: release 2.0, the full-layer respin at 180 MHz with spare cells, release 2.1, the same layout with
# the code error run correction, and release 1.4, the 200 MHz grade laid out again with it
# Both levels are built from the release's patched sources. The netlist checks need only the routed netlists,
# and the bench checks of the correction only the sources, so they run beside sign-off and the checks that
# read its files. RESPIN_LANE_SIGNED=1 takes the lane as signed off in its sign-off folder, for a run that
# changes only the top.
RESPIN_VARS = FOURSTATE_BUILD=$(CHECKS_DIR)/fourstate FOURSTATE_SOURCES="$(RESPIN_FULL_RTL)" \
  FOURSTATE_BENCH="$(RESPIN_BENCH_SOURCES)" FOURSTATE_INCLUDE=$(RESPIN_SOURCE_BUILD)/tb
RESPIN_NETLIST_VARS = GRADE_CHECKS_TOP_RTL="$(RESPIN_RTL)" SIM_BENCH_INCLUDE=$(RESPIN_SOURCE_BUILD)/tb
RESPIN_SPARES := $(filter r2 r21,$(RESPIN))
RESPIN_CHECKS := top-signoff own-checks $(if $(RESPIN_SPARES),spare-checks) census handoff handoff-check
RESPIN_BENCH_CHECKS = $(if $(filter ECO_RUN,$(RESPIN_SOURCES)),$(ECO_RUN_RELEASE_CHECKS))

.PHONY: signoff-respin
signoff-2.0:
	$(MAKE) RESPIN=r2 signoff-respin

signoff-2.1:
	$(MAKE) RESPIN=r21 signoff-respin

signoff-1.4:
	$(MAKE) GRADE=200 RESPIN=r14 signoff-respin

signoff-respin:
	@test -n "$(RESPIN)" || { echo "signoff-respin: give RESPIN"; exit 1; }
	$(if $(RESPIN_LANE_SIGNED),@echo "signoff: the lane's sign-off in $(LANE_SIGNOFF_DIR) stands as it is",$(MAKE) lane-signoff)
	$(MAKE) top-route
	@mkdir -p $(TOP_DIR)/logs
	@( $(MAKE) grade-checks $(RESPIN_NETLIST_VARS); good=$$?; $(MAKE) grade-checks-bad $(RESPIN_NETLIST_VARS); bad=$$?; \
	  if [ $$good -ne 0 -o $$bad -ne 0 ]; then echo "netlist checks: FAIL (checks $$good, bad twins $$bad)"; exit 1; fi; \
	  echo "netlist checks: the checks and their bad twins passed" ) > $(TOP_DIR)/logs/netlist_checks.log 2>&1 & checks=$$!; \
	( failed=""; \
	  for target in $(RESPIN_BENCH_CHECKS); do $(MAKE) $$target || failed="$$failed $$target"; done; \
	  if [ -n "$$failed" ]; then echo "bench checks: FAIL in$$failed"; exit 1; fi; \
	  echo "bench checks: $(or $(RESPIN_BENCH_CHECKS),none) passed" ) > $(TOP_DIR)/logs/bench_checks.log 2>&1 & bench=$$!; \
	failed=""; \
	for target in $(RESPIN_CHECKS); do \
	  $(MAKE) $$target $(RESPIN_VARS) || failed="$$failed $$target"; \
	done; \
	wait $$checks || failed="$$failed netlist-checks"; \
	wait $$bench || failed="$$failed bench-checks"; \
	tail -4 $(TOP_DIR)/logs/netlist_checks.log; \
	tail -1 $(TOP_DIR)/logs/bench_checks.log; \
	if [ -n "$$failed" ]; then echo "signoff: release $(RESPIN_RELEASE) FAIL in$$failed"; exit 1; fi; \
	echo "signoff: release $(RESPIN_RELEASE), both levels, every own check, $(if $(RESPIN_SPARES),spare check$(bench_comma) )hand-off view and netlist check passed"

# Releases 2.2 and 1.5 correct the boundary of an ended alignment by an ECO on the routed tops of releases 2.1
# and 1.4, with release 2.1's spares alone and with new cells in release 1.4. The lanes are the releases' own.
# The netlist checks need only the corrected netlist, and the bench and model checks only the sources, so they
# run beside sign-off and the checks that read its files. The release's layout and sign-off of its lane come
# first, as for release 2.1 or 1.4.
.PHONY: signoff-edge
signoff-2.2:
	$(MAKE) RESPIN=r21 signoff-edge

signoff-1.5:
	$(MAKE) GRADE=200 RESPIN=r14 signoff-edge

ECO_EDGE_RELEASE_VARS = CHECK_TOP=$(ECO_EDGE_DIR) CHECKS_DIR=$(ECO_EDGE_DIR)/checks HANDOFF_TOP_DIR=$(ECO_EDGE_DIR) \
  HANDOFF_TOP_CONFIG=$(ECO_EDGE_CONFIG) HANDOFF_DIR=$(ECO_EDGE_DIR)/handoff FOURSTATE_BUILD=$(ECO_EDGE_DIR)/checks/fourstate \
  FOURSTATE_SOURCES="$(ECO_EDGE_FULL_RTL)" FOURSTATE_BENCH="$(ECO_EDGE_BENCH_SOURCES)" FOURSTATE_INCLUDE=$(ECO_EDGE_BUILD)/tb \
  CENSUS_TOP_DIR=$(ECO_EDGE_DIR) CHECK_TOP_LEVEL=$(ECO_EDGE_LEVEL)
ECO_EDGE_CHECKS := $(if $(filter r14,$(RESPIN)),eco-edge-frozen-check eco-edge-frozen-check-bad) eco-edge-signoff own-checks \
  $(if $(filter r21,$(RESPIN)),spare-checks eco-edge-spares) census handoff-lsync_top handoff-check-lsync_top

signoff-edge:
	@test -n "$(ECO_EDGE_RELEASE)" || { echo "signoff-edge: give RESPIN=r21 or GRADE=200 RESPIN=r14"; exit 1; }
	$(if $(RESPIN_LANE_SIGNED),@echo "signoff: the lane's sign-off in $(LANE_SIGNOFF_DIR) stands as it is",$(MAKE) lane-signoff)
	$(MAKE) top-route
	$(MAKE) eco-edge-count
	@mkdir -p $(ECO_EDGE_DIR)/logs
	@( $(MAKE) eco-edge-checks; good=$$?; $(MAKE) eco-edge-checks-bad; bad=$$?; \
	  if [ $$good -ne 0 -o $$bad -ne 0 ]; then echo "netlist checks: FAIL (checks $$good, bad twin $$bad)"; exit 1; fi; \
	  echo "netlist checks: the checks and the bad twin of the equivalence passed" ) \
	  > $(ECO_EDGE_DIR)/logs/netlist_checks.log 2>&1 & checks=$$!; \
	( failed=""; \
	  for target in $(ECO_RUN_RELEASE_CHECKS) $(ECO_EDGE_RELEASE_CHECKS); do $(MAKE) $$target || failed="$$failed $$target"; done; \
	  if [ -n "$$failed" ]; then echo "bench checks: FAIL in$$failed"; exit 1; fi; \
	  echo "bench checks: $(ECO_RUN_RELEASE_CHECKS) $(ECO_EDGE_RELEASE_CHECKS) passed" ) > $(ECO_EDGE_DIR)/logs/bench_checks.log 2>&1 & bench=$$!; \
	failed=""; \
	for target in $(ECO_EDGE_CHECKS); do \
	  $(MAKE) $$target $(ECO_EDGE_RELEASE_VARS) || failed="$$failed $$target"; \
	done; \
	wait $$checks || failed="$$failed netlist-checks"; \
	wait $$bench || failed="$$failed bench-checks"; \
	tail -4 $(ECO_EDGE_DIR)/logs/netlist_checks.log; \
	tail -1 $(ECO_EDGE_DIR)/logs/bench_checks.log; \
	if [ -n "$$failed" ]; then echo "signoff: release $(ECO_EDGE_RELEASE) FAIL in$$failed"; exit 1; fi; \
	echo "signoff: release $(ECO_EDGE_RELEASE), the corrected top, every own check, $(if $(filter r21,$(RESPIN)),spare check$(bench_comma) )hand-off view and netlist check passed"
