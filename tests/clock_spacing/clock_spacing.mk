# Divided-clock spacing check

CLOCK_SPACING_BUILD ?= $(BUILD)/clock_spacing
CLOCK_SPACING_BINARY := $(CLOCK_SPACING_BUILD)/obj/Vclock_spacing_tb
CLOCK_SPACING_SOURCES := tests/clock_spacing/clock_spacing_tb.sv
CLOCK_SPACING_ARGS := +test=bringup_rearm +seed=5 +period_ns=$(BENCH_PERIOD_NS)

.PHONY: check-clock-spacing check-clock-spacing-strict

$(CLOCK_SPACING_BINARY): $(BENCH_DEPENDS) $(CLOCK_SPACING_SOURCES)
	@mkdir -p $(CLOCK_SPACING_BUILD)/obj
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --top-module clock_spacing_tb \
	  -DFUNCTIONAL +incdir+tb -f rtl/rtl.f $(BENCH_MODELS) $(BENCH_SOURCES) $(CLOCK_SPACING_SOURCES) \
	  --Mdir $(CLOCK_SPACING_BUILD)/obj -o Vclock_spacing_tb > $(CLOCK_SPACING_BUILD)/build.log 2>&1 \
	  || { tail -30 $(CLOCK_SPACING_BUILD)/build.log; exit 1; }

# Run the bench's re-alignment run with the monitor, which must see every
# divided-clock edge at its specified spacing and phase
check-clock-spacing: $(CLOCK_SPACING_BINARY)
	@echo "divided-clock spacing through the re-alignment run, log in $(CLOCK_SPACING_BUILD)/spacing.log"
	@$(CLOCK_SPACING_BINARY) $(CLOCK_SPACING_ARGS) > $(CLOCK_SPACING_BUILD)/spacing.log 2>&1; \
	grep -e '^spacing monitor' -e '^CLOCK SPACING' -e '^BENCH' $(CLOCK_SPACING_BUILD)/spacing.log; \
	grep -q '^BENCH PASS' $(CLOCK_SPACING_BUILD)/spacing.log && \
	grep -q '^CLOCK SPACING PASS' $(CLOCK_SPACING_BUILD)/spacing.log && \
	! grep -q -e 'BENCH FAIL' -e 'CLOCK SPACING FAIL' -e '%Error' $(CLOCK_SPACING_BUILD)/spacing.log

# The same run with a minimum spacing one clk_dev period longer than
# specified must report violations
check-clock-spacing-strict: $(CLOCK_SPACING_BINARY)
	@echo "divided-clock spacing with a limit one period too strict, expected to fail, log in $(CLOCK_SPACING_BUILD)/strict.log"
	@$(CLOCK_SPACING_BINARY) $(CLOCK_SPACING_ARGS) +spacing_extra=1 > $(CLOCK_SPACING_BUILD)/strict.log 2>&1; \
	grep -m 3 '^CLOCK SPACING FAIL' $(CLOCK_SPACING_BUILD)/strict.log; \
	grep -q '^CLOCK SPACING FAIL' $(CLOCK_SPACING_BUILD)/strict.log && \
	! grep -q '^CLOCK SPACING PASS' $(CLOCK_SPACING_BUILD)/strict.log
