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
	@rm -rf $(ECO_PORT_BUILD)/rtl $(ECO_PORT_BUILD)/model $(ECO_PORT_BUILD)/tb $(ECO_PORT_BUILD)/tests $@
	@mkdir -p $(ECO_PORT_BUILD)
	@cp -r $(addprefix $(ECO_SYSREF_BUILD)/,rtl model tb tests) $(ECO_PORT_BUILD)/
	@for patch in $(ECO_PORT_PATCHES); do \
	  echo "applying $$patch to $(ECO_PORT_BUILD)"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- -d $(ECO_PORT_BUILD) < $$patch \
	    || { echo "eco-port-source: $$patch does not apply to the SYSREF counter's patched sources"; exit 1; }; \
	done
	@touch $@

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
$(eval $(call eco_procedure,ECO_PORT,eco-port))
