# SYSREF edge counter netlist checks

-include tools/eco_verify.mk

# The ECO's routed top, the release's routed top that it started from, and the lane views that it was built
# with. Set ECO_VERIFY_TOP_DIR and ECO_VERIFY_LANE_DIR to check another copy.
ECO_VERIFY_TOP_DIR ?= $(ECO_DIR)
ECO_VERIFY_LANE_DIR ?= $(ECO_LANE_DIR)
ECO_VERIFY_BUILD ?= $(ECO_SYSREF_BUILD)/verify
ECO_VERIFY_COPY := $(ECO_VERIFY_BUILD)/netlists
ECO_VERIFY_STAMP := $(ECO_VERIFY_COPY)/copied
ECO_VERIFY_NETLIST := $(ECO_VERIFY_COPY)/lsync_top/final.v
ECO_VERIFY_RELEASE := $(ECO_VERIFY_COPY)/release/final.v
ECO_VERIFY_LANE := $(ECO_VERIFY_COPY)/lsync_lane/final.v
ECO_VERIFY_BENCH_INCLUDE = $(ECO_SYSREF_BUILD)/tb

# Figures of the ECO
# The counter adds 16 scan flops to the register bank's chain, and a bring-up keeps the release's latency.
ECO_VERIFY_SCAN_ADDED := 16
ECO_VERIFY_LATENCY := 72

.PHONY: eco-sysref-verify eco-sysref-verify-bad eco-sysref-verify-netlists eco-sysref-equivalence \
  eco-sysref-equivalence-bad eco-sysref-bringups eco-sysref-bringups-delays eco-sysref-bringups-bad \
  eco-sysref-scan eco-sysref-scan-bad eco-sysref-fourstate eco-sysref-fourstate-bad

# Copy the netlists
# The ECO may be run again while the checks go on, so every check reads this copy. A file that changed
# while it was copied fails the copy.
ECO_VERIFY_TOP_FILES := final.v final.odb start.v start.odb
ECO_VERIFY_LANE_FILES := final.v final.odb lsync_lane_slow_1p08V_125C.lib lsync_lane_fast_1p32V_m40C.lib
ECO_VERIFY_INPUTS = $(addprefix $(ECO_VERIFY_TOP_DIR)/,$(ECO_VERIFY_TOP_FILES)) \
  $(addprefix $(ECO_VERIFY_LANE_DIR)/,$(ECO_VERIFY_LANE_FILES))

ECO_VERIFY_PAIRS = $(ECO_VERIFY_TOP_DIR)/final.v:lsync_top/final.v $(ECO_VERIFY_TOP_DIR)/final.odb:lsync_top/final.odb \
  $(ECO_VERIFY_TOP_DIR)/start.v:release/final.v $(ECO_VERIFY_TOP_DIR)/start.odb:release/final.odb \
  $(foreach file,$(ECO_VERIFY_LANE_FILES),$(ECO_VERIFY_LANE_DIR)/$(file):lsync_lane/$(file))

eco-sysref-verify-netlists: $(ECO_VERIFY_STAMP)

$(ECO_VERIFY_STAMP): $(ECO_VERIFY_INPUTS)
	@rm -rf $(ECO_VERIFY_COPY)
	@mkdir -p $(ECO_VERIFY_COPY)/lsync_top $(ECO_VERIFY_COPY)/release $(ECO_VERIFY_COPY)/lsync_lane
	@cp $(ECO_VERIFY_TOP_DIR)/final.v $(ECO_VERIFY_TOP_DIR)/final.odb $(ECO_VERIFY_COPY)/lsync_top/
	@cp -r $(ECO_VERIFY_TOP_DIR)/stages $(ECO_VERIFY_COPY)/lsync_top/
	@cp $(ECO_VERIFY_TOP_DIR)/start.v $(ECO_VERIFY_RELEASE)
	@cp $(ECO_VERIFY_TOP_DIR)/start.odb $(ECO_VERIFY_COPY)/release/final.odb
	@cp $(addprefix $(ECO_VERIFY_LANE_DIR)/,$(ECO_VERIFY_LANE_FILES)) $(ECO_VERIFY_COPY)/lsync_lane/
	@for pair in $(ECO_VERIFY_PAIRS); do \
	  source=$${pair%%:*}; copy=$(ECO_VERIFY_COPY)/$${pair#*:}; \
	  cmp -s $$source $$copy || { echo "eco verify: $$source changed while it was copied"; rm -rf $(ECO_VERIFY_COPY); exit 1; }; \
	  echo "$$copy from $$source $$(md5sum < $$source | cut -c1-12) $$(date -u -r $$source '+%Y-%m-%d %H:%M UTC')" \
	    >> $(ECO_VERIFY_COPY)/sources.txt; \
	done
	@sed 's/^/eco verify: /' $(ECO_VERIFY_COPY)/sources.txt
	@touch $@

# Equivalence with the patched RTL
ECO_VERIFY_LIBS = $(TOP_SLOW_LIBS) $(ECO_VERIFY_COPY)/lsync_lane/lsync_lane_slow_1p08V_125C.lib
ECO_VERIFY_STAGES := $(ECO_VERIFY_COPY)/lsync_top/stages

eco-sysref-equivalence: $(ECO_VERIFY_STAMP) $(ECO_SYSREF_STAMP)
	@echo "eco verify: proving $(ECO_VERIFY_NETLIST) against $(ECO_RTL_DIR), log in $(ECO_VERIFY_BUILD)/equivalence"
	@$(call eco_equivalence,$(ECO_VERIFY_NETLIST),$(ECO_VERIFY_BUILD)/equivalence,$(ECO_RTL),$(ECO_VERIFY_LIBS),$(ECO_VERIFY_STAGES)) \
	  > $(ECO_VERIFY_BUILD)/equivalence.log 2>&1; status=$$?; \
	$(call eco_equivalence_verdict,$(ECO_VERIFY_BUILD)/equivalence.log); \
	exit $$status

# The release's netlist lacks the counter and must differ on reg_rdata
eco-sysref-equivalence-bad: $(ECO_VERIFY_STAMP) $(ECO_SYSREF_STAMP)
	@echo "eco verify: proving the release's netlist against the patched RTL, expected to fail"
	@if $(call eco_equivalence,$(ECO_VERIFY_RELEASE),$(ECO_VERIFY_BUILD)/equivalence_bad,$(ECO_RTL),$(ECO_VERIFY_LIBS),$(ECO_VERIFY_STAGES)) \
	  > $(ECO_VERIFY_BUILD)/equivalence_bad.log 2>&1; then \
	  echo "eco verify: the release's netlist passed"; exit 1; \
	fi
	@grep -F '$(ECO_EQUIV_DIFFERENCE)' $(ECO_VERIFY_BUILD)/equivalence_bad.log || \
	  { echo "eco verify: the check gave no answer instead of a difference"; exit 1; }
	@$(call eco_equivalence_output,$(ECO_VERIFY_BUILD)/equivalence_bad) | grep 'reg_rdata' || \
	  { echo "eco verify: the difference is not on reg_rdata"; exit 1; }
	@echo "eco verify: the release's netlist is rejected, as it must be"

# Bring-ups on the ECO netlist
# The release's bring-up targets run on this copy with the patched bench, at zero delay, and in
# eco-sysref-bringups-delays also with the slow and fast layout delays of the ECO's database. A corner with
# delays takes about 25 minutes for its four runs side by side. The table must also show the release's latency.
# The synchronizer stages whose crossing limits the SDF leaves out come from the ECO's own sign-off configuration.
eco_verify_bringup_make = $(MAKE) --no-print-directory BRINGUP_BUILD=$(1) BRINGUP_TOP_DIR=$(2) \
  BRINGUP_LANE_DIR=$(ECO_VERIFY_COPY)/lsync_lane BENCH_SOURCES="$(ECO_SYSREF_BENCH_SOURCES)" \
  SIM_BENCH_INCLUDE=$(ECO_VERIFY_BENCH_INCLUDE) BRINGUP_CROSSINGS_lsync_top=signoff/lsync_top_eco_sysref.toml

# $(1): bring-up folder, $(2): configurations
define eco_verify_bringups
	@mkdir -p $(1)
	@{ $(call eco_verify_bringup_make,$(1),$(ECO_VERIFY_COPY)/lsync_top) bringups BRINGUP_CONFIGS="$(2)" \
	  BRINGUP_TABLE=$(1)/bringup_results.rst 2>&1; echo $$? > $(1)/status; } | tee $(1)/bringups.log
	@test "$$(cat $(1)/status)" = 0
	@grep -q '^bringups: PASS, 16 bring-ups .* latency $(ECO_VERIFY_LATENCY) cycles$$' $(1)/bringups.log || \
	  { echo "eco verify: the bring-ups did not give 16 results at $(ECO_VERIFY_LATENCY) cycles"; exit 1; }
	@echo "eco verify: 16 bring-ups at $(ECO_VERIFY_LATENCY) cycles in $(2), table in $(1)/bringup_results.rst"
endef

eco-sysref-bringups: $(ECO_VERIFY_STAMP) $(ECO_SYSREF_STAMP)
	$(call eco_verify_bringups,$(ECO_VERIFY_BUILD)/bringups,top)

eco-sysref-bringups-delays: $(ECO_VERIFY_STAMP) $(ECO_SYSREF_STAMP)
	$(call eco_verify_bringups,$(ECO_VERIFY_BUILD)/bringups_delays,top top_slow top_fast)

# The release's netlist under the patched bench must fail on SYSREF_COUNT after a bring-up
eco-sysref-bringups-bad: $(ECO_VERIFY_STAMP) $(ECO_SYSREF_STAMP)
	@echo "eco verify: bring-ups of seed 1 on the release's netlist, expected to fail"
	@$(call eco_verify_bringup_make,$(ECO_VERIFY_BUILD)/bringups_bad,$(ECO_VERIFY_COPY)/release) \
	  BRINGUP_CONFIGS=top BRINGUP_SEEDS=1 bringup-netlists bringup-top-1
	@if python3 tb/bringup_table.py --runs $(ECO_VERIFY_BUILD)/bringups_bad/runs \
	  --netlists $(ECO_VERIFY_BUILD)/bringups_bad/netlists --configs top --seeds 1 --period-ns $(BENCH_PERIOD_NS) \
	  --violation '$(SIM_VIOLATION_PATTERN)' --tick-ps $(SIM_TICK_PS) --table $(ECO_VERIFY_BUILD)/bringups_bad/table.rst \
	  > $(ECO_VERIFY_BUILD)/bringups_bad/table.log 2>&1; then \
	  echo "eco verify: bring-ups without the counter passed"; exit 1; \
	fi
	@grep -m 2 'SYSREF_COUNT after bring-up' $(ECO_VERIFY_BUILD)/bringups_bad/runs/top/seed1.log || \
	  { echo "eco verify: the bring-ups failed, but not on SYSREF_COUNT"; exit 1; }
	@grep 'FAIL' $(ECO_VERIFY_BUILD)/bringups_bad/table.log | head -4
	@echo "eco verify: the netlist without the counter is rejected, as it must be"

# Scan shift through the lengthened chain
# Every chain is traced in the ECO's netlist and in the release's, and exactly one chain must have grown,
# by the counter's flops. The shift then runs through the ECO's chains at the traced lengths.
eco_verify_trace = python3 scripts/scan_shift.py --netlist $(ECO_VERIFY_LANE) $(1) --top lsync_top --chains 20 \
  --include $(2)/chains.svh > $(2)/trace.log 2>&1 || { tail -3 $(2)/trace.log; exit 1; }
ECO_VERIFY_SCAN := $(ECO_VERIFY_BUILD)/scan

# Compare the chain lengths of two traces
# $(1): trace of the ECO, $(2): trace of the release
eco_verify_growth = awk -v added=$(ECO_VERIFY_SCAN_ADDED) ' \
  /^scan_shift: chain=/ { split($$2, chain, "="); split($$3, size, "="); length_of[FILENAME == ARGV[1], chain[2]] = size[2] } \
  END { \
    for (key in length_of) { split(key, part, SUBSEP); if (part[1] == 0) continue; \
      old = length_of[0, part[2]]; new = length_of[1, part[2]]; \
      if (old == "" || new == "") { print "scan_shift: chain " part[2] " is missing from one trace"; failed = 1 } \
      else if (new != old) { changed++; print "scan_shift: chain " part[2] " has " new " flops, " old " in the release"; \
        if (new - old != added) failed = 1 } } \
    if (changed != 1) { print "scan_shift: " changed + 0 " chains changed length, expected one"; failed = 1 } \
    if (failed) { print "scan_shift: FAIL, the ECO must add exactly " added " flops to one chain"; exit 1 } \
    print "scan_shift: the ECO adds " added " flops to one chain" }' $(1) $(2)

eco-sysref-scan: $(ECO_VERIFY_STAMP)
	@mkdir -p $(ECO_VERIFY_SCAN)/release
	@echo "eco verify: tracing the release's chains in $(ECO_VERIFY_RELEASE)"
	@$(call eco_verify_trace,$(ECO_VERIFY_RELEASE),$(ECO_VERIFY_SCAN)/release)
	$(call scan_run,lsync_top,20,$(ECO_VERIFY_LANE) $(ECO_VERIFY_NETLIST),SCAN_TOP,$(ECO_VERIFY_SCAN)/eco)
	@$(call eco_verify_growth,$(ECO_VERIFY_SCAN)/eco/trace.log,$(ECO_VERIFY_SCAN)/release/trace.log)
	@echo "scan_shift: PASS, every chain of the ECO netlist at its traced length"

# The release's chains in place of the ECO's must show no growth, and the grown chain announced one flop
# longer than traced must lose the marker.
eco-sysref-scan-bad: $(ECO_VERIFY_STAMP)
	@test -f $(ECO_VERIFY_SCAN)/eco/chains.svh || { echo "eco verify: run make eco-sysref-scan first"; exit 1; }
	@mkdir -p $(ECO_VERIFY_SCAN)/bad
	@echo "eco verify: comparing the release's chains with themselves, expected to fail"
	@if $(call eco_verify_growth,$(ECO_VERIFY_SCAN)/release/trace.log,$(ECO_VERIFY_SCAN)/release/trace.log) \
	  > $(ECO_VERIFY_SCAN)/bad/growth.log; then \
	  echo "eco verify: chains without the counter passed"; exit 1; \
	fi
	@grep 'chains changed length' $(ECO_VERIFY_SCAN)/bad/growth.log
	@chain=$$(awk '/^scan_shift: chain=/ { split($$2, chain, "="); split($$3, size, "="); \
	  if (FILENAME == ARGV[1]) grown[chain[2]] = size[2]; else if (grown[chain[2]] != size[2]) print chain[2] }' \
	  $(ECO_VERIFY_SCAN)/eco/trace.log $(ECO_VERIFY_SCAN)/release/trace.log | head -1); \
	test -n "$$chain" || { echo "eco verify: no chain grew, run make eco-sysref-scan first"; exit 1; }; \
	awk -v chain=$$chain '/^localparam int CHAIN_LENGTH/ { match($$0, /\{.*\}/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), size, ", "); \
	  size[chain + 1]++; line = size[1]; for (i = 2; i <= count; i++) line = line ", " size[i]; \
	  $$0 = "localparam int CHAIN_LENGTH [CHAINS] = '\''{" line "};" } { print }' \
	  $(ECO_VERIFY_SCAN)/eco/chains.svh > $(ECO_VERIFY_SCAN)/bad/chains.svh; \
	echo "eco verify: shifting with chain $$chain announced one flop longer, expected to fail"; \
	if $(call check_simulate,$(ECO_VERIFY_SCAN)/bad,SCAN_TOP,$(CHECK_SIM_MODELS) $(ECO_VERIFY_LANE) $(ECO_VERIFY_NETLIST) \
	  tb/scan/scan_shift_tb.sv) > $(ECO_VERIFY_SCAN)/bad/shift.log 2>&1 && \
	  test "$$(grep -v ': warning: ' $(ECO_VERIFY_SCAN)/bad/shift.log | tail -1)" = "SCAN PASS"; then \
	  echo "eco verify: a chain length off by one passed"; exit 1; \
	fi; \
	grep -m 1 "chain=$$chain marker after .* of 24 bits ok" $(ECO_VERIFY_SCAN)/bad/shift.log | cut -c1-120 || \
	  { echo "eco verify: the shift failed, but not on chain $$chain"; exit 1; }
	@echo "eco verify: the wrong length is found, as it must be"

# Four-state run after reset
# The netlists start from unknown values and run without their specify blocks, in the patched bench.
ECO_VERIFY_GATES := $(ECO_VERIFY_BUILD)/gates
ECO_VERIFY_FOURSTATE_SOURCES = $(BENCH_MODELS) $(ECO_RTL_DIR)/lsync_pkg.sv $(ECO_VERIFY_GATES)/lsync_top_gates.v \
  tb/gate/lsync_top_shim.sv $(ECO_VERIFY_GATES)/lsync_lane_gates.v tb/gate/lsync_lane_shim.sv $(ECO_SYSREF_BENCH_SOURCES)

# $(1): log, $(2): extra plusargs
define eco_verify_fourstate
	@mkdir -p $(ECO_VERIFY_GATES)
	@$(call scan_rename,lsync_top,$(ECO_VERIFY_NETLIST),$(ECO_VERIFY_GATES)/lsync_top_gates.v)
	@$(call scan_rename,lsync_lane,$(ECO_VERIFY_LANE),$(ECO_VERIFY_GATES)/lsync_lane_gates.v)
	@$(call sim_bench,$(ECO_VERIFY_BUILD)/fourstate_cache,$(SIM_ZERO_DELAY),$(ECO_VERIFY_FOURSTATE_SOURCES),lsync_tb, \
	  +test=fourstate +seed=1 +period_ns=$(BENCH_PERIOD_NS) $(2)) > $(1) 2>&1; echo $$? > $(1).status
endef

eco-sysref-fourstate eco-sysref-fourstate-bad: SIM_THREADS = 4
eco-sysref-fourstate eco-sysref-fourstate-bad: SIM_BENCH_INCLUDE = $(ECO_VERIFY_BENCH_INCLUDE)

eco-sysref-fourstate: $(ECO_VERIFY_STAMP) $(ECO_SYSREF_STAMP)
	@echo "eco verify: four-state bring-up of the ECO netlist, log in $(ECO_VERIFY_BUILD)/fourstate.log"
	$(call eco_verify_fourstate,$(ECO_VERIFY_BUILD)/fourstate.log,)
	@grep -v ': warning: ' $(ECO_VERIFY_BUILD)/fourstate.log | tail -4
	@test "$$(cat $(ECO_VERIFY_BUILD)/fourstate.log.status)" = 0 && \
	  test "$$(grep -v ': warning: ' $(ECO_VERIFY_BUILD)/fourstate.log | tail -1)" = "BENCH PASS"

# Both resets held inactive must leave the control outputs unknown
eco-sysref-fourstate-bad: $(ECO_VERIFY_STAMP) $(ECO_SYSREF_STAMP)
	@echo "eco verify: four-state run of the ECO netlist without reset, expected to fail"
	$(call eco_verify_fourstate,$(ECO_VERIFY_BUILD)/fourstate_noreset.log,+no_reset)
	@test "$$(cat $(ECO_VERIFY_BUILD)/fourstate_noreset.log.status)" != 0 || \
	  { echo "eco verify: a run without reset passed"; exit 1; }
	@grep -m 1 'control output unknown after reset' $(ECO_VERIFY_BUILD)/fourstate_noreset.log || \
	  { echo "eco verify: the run failed, but not on an unknown control output"; exit 1; }
	@echo "eco verify: the unknown outputs are found, as they must be"

# All four checks, and their bad twins
eco-sysref-verify: $(ECO_VERIFY_STAMP)
	$(call run_checks,eco verify,eco-sysref-equivalence eco-sysref-bringups eco-sysref-scan eco-sysref-fourstate)

eco-sysref-verify-bad: $(ECO_VERIFY_STAMP)
	$(call run_checks,eco verify,eco-sysref-equivalence-bad eco-sysref-bringups-bad eco-sysref-scan-bad eco-sysref-fourstate-bad)
