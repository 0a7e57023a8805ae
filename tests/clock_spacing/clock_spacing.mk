# Divided-clock spacing check

CLOCK_SPACING_BUILD ?= $(BUILD)/clock_spacing
CLOCK_SPACING_SOURCES = $(BENCH_MODELS) -f rtl/rtl.f $(BENCH_SOURCES) tests/clock_spacing/clock_spacing_tb.sv
CLOCK_SPACING_ARGS := +test=bringup_rearm +seed=5 +period_ns=$(BENCH_PERIOD_NS)

# $(1): log, $(2): extra plusargs
clock_spacing_run = $(call sim_bench,$(CLOCK_SPACING_BUILD)/cache,$(SIM_ZERO_DELAY),$(CLOCK_SPACING_SOURCES), \
  clock_spacing_tb,$(CLOCK_SPACING_ARGS) $(2)) > $(1) 2>&1

.PHONY: check-clock-spacing check-clock-spacing-strict

# Run the bench's re-alignment run with the monitor, which must see every
# divided-clock edge at its specified spacing and phase
check-clock-spacing:
	@mkdir -p $(CLOCK_SPACING_BUILD)
	@echo "divided-clock spacing through the re-alignment run, log in $(CLOCK_SPACING_BUILD)/spacing.log"
	@$(call clock_spacing_run,$(CLOCK_SPACING_BUILD)/spacing.log,); \
	grep -e '^spacing monitor' -e '^CLOCK SPACING' -e '^BENCH' $(CLOCK_SPACING_BUILD)/spacing.log; \
	grep -q '^BENCH PASS' $(CLOCK_SPACING_BUILD)/spacing.log && \
	grep -q '^CLOCK SPACING PASS' $(CLOCK_SPACING_BUILD)/spacing.log && \
	! grep -q -e 'BENCH FAIL' -e 'CLOCK SPACING FAIL' $(CLOCK_SPACING_BUILD)/spacing.log

# The same run with a minimum spacing one clk_dev period longer than
# specified must report violations
check-clock-spacing-strict:
	@mkdir -p $(CLOCK_SPACING_BUILD)
	@echo "divided-clock spacing with a limit one period too strict, expected to fail, log in $(CLOCK_SPACING_BUILD)/strict.log"
	@$(call clock_spacing_run,$(CLOCK_SPACING_BUILD)/strict.log,+spacing_extra=1); \
	grep -m 3 '^CLOCK SPACING FAIL' $(CLOCK_SPACING_BUILD)/strict.log; \
	grep -q '^CLOCK SPACING FAIL' $(CLOCK_SPACING_BUILD)/strict.log && \
	! grep -q '^CLOCK SPACING PASS' $(CLOCK_SPACING_BUILD)/strict.log

# The same run on the routed top and lane netlists, without delays
# Each netlist runs under a copy renamed for its wrapper in tb/gate.
CLOCK_SPACING_LANE ?= $(BUILD)/lsync_lane/final.v
CLOCK_SPACING_TOP ?= $(BUILD)/lsync_top/final.v
CLOCK_SPACING_GATES = $(BENCH_MODELS) rtl/lsync_pkg.sv $(CLOCK_SPACING_BUILD)/gates/lsync_top_gates.v \
  tb/gate/lsync_top_shim.sv $(CLOCK_SPACING_BUILD)/gates/lsync_lane_gates.v tb/gate/lsync_lane_shim.sv $(BENCH_SOURCES) \
  tests/clock_spacing/clock_spacing_tb.sv

.PHONY: check-clock-spacing-gates
check-clock-spacing-gates:
	@mkdir -p $(CLOCK_SPACING_BUILD)/gates
	@for file in $(CLOCK_SPACING_LANE) $(CLOCK_SPACING_TOP); do \
	  test -f $$file || { echo "divided-clock spacing: $$file does not exist"; exit 1; }; \
	done
	@sed 's/^module lsync_lane (/module lsync_lane_gates (/' $(CLOCK_SPACING_LANE) > $(CLOCK_SPACING_BUILD)/gates/lsync_lane_gates.v
	@sed 's/^module lsync_top (/module lsync_top_gates (/' $(CLOCK_SPACING_TOP) > $(CLOCK_SPACING_BUILD)/gates/lsync_top_gates.v
	@echo "divided-clock spacing on $(CLOCK_SPACING_TOP) and $(CLOCK_SPACING_LANE), log in $(CLOCK_SPACING_BUILD)/gates.log"
	@$(call sim_bench,$(CLOCK_SPACING_BUILD)/gates/cache,$(SIM_ZERO_DELAY) -DSPACING_GATES,$(CLOCK_SPACING_GATES), \
	  clock_spacing_tb,$(CLOCK_SPACING_ARGS)) > $(CLOCK_SPACING_BUILD)/gates.log 2>&1; \
	grep -e '^spacing monitor' -e '^CLOCK SPACING' -e '^BENCH' $(CLOCK_SPACING_BUILD)/gates.log; \
	grep -q '^BENCH PASS' $(CLOCK_SPACING_BUILD)/gates.log && \
	grep -q '^CLOCK SPACING PASS' $(CLOCK_SPACING_BUILD)/gates.log && \
	! grep -q -e 'BENCH FAIL' -e 'CLOCK SPACING FAIL' $(CLOCK_SPACING_BUILD)/gates.log
