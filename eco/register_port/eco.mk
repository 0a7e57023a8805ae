# Register port correction, release 1.3

# The port's patches apply to a copy of the SYSREF counter's patched sources, so that release 1.3 holds both
# ECOs. rtl/, model/, tb/ and tests/ stay as they are.
ECO_PORT := eco/register_port
ECO_PORT_BUILD := $(BUILD)/eco/register_port
ECO_PORT_PATCHES := $(wildcard $(addprefix $(ECO_PORT)/,rtl.patch model.patch tb.patch))
ECO_PORT_STAMP := $(ECO_PORT_BUILD)/patched

ECO_PORT_FULL_RTL = $(addprefix $(ECO_PORT_BUILD)/,$(shell cat rtl/rtl.f))
ECO_PORT_BENCH_SOURCES = $(addprefix $(ECO_PORT_BUILD)/,$(BENCH_SOURCES))
ECO_PORT_BENCH := $(ECO_PORT_BUILD)/bench
ECO_PORT_BINARY := $(ECO_PORT_BENCH)/obj/Vlsync_tb

# The sign-off runs, the locked bench's ack_reset run and the reset sweep of the patched bench
ECO_PORT_RESET_RUNS := test=ack_reset,seed=1
ECO_PORT_SWEEP_RUNS := test=reset_sweep,seed=1 test=reset_sweep,seed=2

.PHONY: eco-port-source eco-port-bench eco-port-ack-reset eco-port-sweep eco-port-sweep-bad

eco-port-source: $(ECO_PORT_STAMP)

# Copy the SYSREF counter's patched sources and patch the copy. No fuzz is allowed, so a hunk whose context has
# moved fails instead of landing somewhere else.
$(ECO_PORT_STAMP): $(ECO_SYSREF_STAMP) $(ECO_PORT_PATCHES)
	$(call eco_patch_copy,$(ECO_PORT_BUILD),$(ECO_SYSREF_BUILD),rtl model tb tests,$(ECO_PORT_PATCHES),eco-port-source,the SYSREF counter's patched sources)

# The bench on the patched RTL and bench, at the grade's clk_dev period
$(ECO_PORT_BINARY): $(ECO_PORT_STAMP)
	$(call eco_bench_build,$(ECO_PORT_BENCH)/obj,$(ECO_PORT_FULL_RTL),$(ECO_PORT_BENCH_SOURCES),$(ECO_PORT_BUILD)/tb)

eco-port-bench: $(ECO_PORT_BINARY)
	$(call bench_runs,$(ECO_PORT_BINARY),$(ECO_PORT_BENCH)/runs,,$(BENCH_RUNS) $(ECO_PORT_RESET_RUNS) $(ECO_PORT_SWEEP_RUNS))

# The locked bench's ack_reset run, the listed miss of releases 1.1 and 1.2, on the patched RTL. make
# eco-port-ack-reset runs it at both clk_dev periods.
.PHONY: eco-port-ack-reset-grade
eco-port-ack-reset:
	$(MAKE) --no-print-directory eco-port-ack-reset-grade
	$(MAKE) --no-print-directory GRADE=200 eco-port-ack-reset-grade

eco-port-ack-reset-grade: $(ECO_PORT_BINARY)
	$(call bench_runs,$(ECO_PORT_BINARY),$(ECO_PORT_BENCH)/ack_reset,,$(ECO_PORT_RESET_RUNS))

# Layout
# At 180 MHz the ECO starts from release 1.1's ECO'd top, and in the 200 MHz grade from release 1.2's top.
# Each grade has its own level and sign-off configuration.
ECO_PORT_DIR := $(BUILD)/lsync_top_eco_port
ECO_PORT_START_DIR ?= $(if $(GRADE),$(TOP_DIR),$(ECO_DIR))
ECO_PORT_LANE_DIR ?= $(LANE_DIR)
ECO_PORT_RTL = $(foreach file,$(TOP_RTL),$(ECO_PORT_BUILD)/rtl/$(notdir $(file)))
ECO_PORT_SOURCE ?= eco-port-source
ECO_PORT_PREFIX := eco_port
ECO_PORT_LEVEL := $(TOP_LEVEL)_eco_port
ECO_PORT_CONFIG := signoff/$(ECO_PORT_LEVEL).toml
ECO_PORT_SETTINGS := eco/register_port/settings.tcl
$(eval $(call eco_procedure,ECO_PORT,eco-port))

# Netlist checks of the ECO'd top
ECO_PORT_TABLE = doc/bringup_results_port$(GRADE_SUFFIX).rst
$(eval $(call eco_netlist_checks,ECO_PORT,eco-port,eco port checks))

# The reset sweep of the patched bench, two seeds at each clk_dev period
.PHONY: eco-port-sweep-grade
eco-port-sweep:
	$(MAKE) --no-print-directory eco-port-sweep-grade
	$(MAKE) --no-print-directory GRADE=200 eco-port-sweep-grade

eco-port-sweep-grade: $(ECO_PORT_BINARY)
	$(call bench_runs,$(ECO_PORT_BINARY),$(ECO_PORT_BENCH)/sweep,,$(ECO_PORT_SWEEP_RUNS))

# The released port under the same bench: the SYSREF counter's sources with this ECO's tb.patch and without its
# rtl.patch. The sweep must fail there with one of the port's known misses.
ECO_PORT_RELEASED := $(ECO_PORT_BUILD)/released
ECO_PORT_RELEASED_STAMP := $(ECO_PORT_RELEASED)/patched
ECO_PORT_RELEASED_BINARY := $(ECO_PORT_RELEASED)/bench/obj/Vlsync_tb
ECO_PORT_RELEASED_LOGS := $(ECO_PORT_RELEASED)/sweep
ECO_PORT_MISSES := write acknowledged without being performed|read returned another access's data|write performed again after an acknowledge

$(ECO_PORT_RELEASED_STAMP): $(ECO_SYSREF_STAMP) $(ECO_PORT)/tb.patch
	@rm -rf $(addprefix $(ECO_PORT_RELEASED)/,rtl model tb tests) $@
	@mkdir -p $(ECO_PORT_RELEASED)
	@cp -r $(addprefix $(ECO_SYSREF_BUILD)/,rtl model tb tests) $(ECO_PORT_RELEASED)/
	@echo "applying $(ECO_PORT)/tb.patch to $(ECO_PORT_RELEASED)"
	@patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- -d $(ECO_PORT_RELEASED) \
	  < $(ECO_PORT)/tb.patch || { echo "eco-port-sweep-bad: $(ECO_PORT)/tb.patch does not apply"; exit 1; }
	@touch $@

$(ECO_PORT_RELEASED_BINARY): $(ECO_PORT_RELEASED_STAMP)
	$(call eco_bench_build,$(ECO_PORT_RELEASED)/bench/obj,$(addprefix $(ECO_PORT_RELEASED)/,$(shell cat rtl/rtl.f)),$(addprefix $(ECO_PORT_RELEASED)/,$(BENCH_SOURCES)),$(ECO_PORT_RELEASED)/tb)

# The sweep fails on the released port at a clk_dev period when one of its runs fails there with a known miss. Each
# run's failed checks are listed with their counts.
.PHONY: eco-port-sweep-bad-grade
eco-port-sweep-bad:
	$(MAKE) --no-print-directory eco-port-sweep-bad-grade
	$(MAKE) --no-print-directory GRADE=200 eco-port-sweep-bad-grade

eco-port-sweep-bad-grade: $(ECO_PORT_RELEASED_BINARY)
	@mkdir -p $(ECO_PORT_RELEASED_LOGS)
	@caught=0; \
	for run in $(ECO_PORT_SWEEP_RUNS); do \
	  $(call bench_run_timed,$(ECO_PORT_RELEASED_BINARY),$(ECO_PORT_RELEASED_LOGS),); \
	  misses=$$(grep -c -E "^BENCH FAIL: .*reset sweep: ($(ECO_PORT_MISSES))" $$log); \
	  if [ "$$last" = "BENCH PASS" ]; then \
	    verdict="passed on the released port"; \
	  elif [ "$$misses" -eq 0 ]; then \
	    verdict="failed with no known miss"; \
	  else \
	    verdict="failed with $$misses known misses"; caught=$$((caught + 1)); \
	  fi; \
	  printf '%-28s %6.1f s  %s\n' "$$run" "$$seconds" "$$verdict"; \
	  grep '^BENCH FAIL: ' $$log | grep -o -E 'reset sweep: [^:;(]+' | sort | uniq -c | sed 's/^/  /'; \
	done; \
	echo "$$caught runs caught the released port at $(BENCH_PERIOD_NS) ns, logs in $(ECO_PORT_RELEASED_LOGS)"; \
	test $$caught -gt 0

# Release 2.0's levels are synthesized from the patched sources
ifeq ($(RESPIN),r2)
$(LANE_DIR)/stamps/synth.hash $(TOP_DIR)/stamps/synth.hash: $(ECO_PORT_STAMP)
endif
