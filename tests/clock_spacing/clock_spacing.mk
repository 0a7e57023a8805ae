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
