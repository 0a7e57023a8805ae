# Four-state simulation in Poppy

ifndef SIM_MK_INCLUDED
SIM_MK_INCLUDED := 1

# An ECO's run sets the sources, the bench and its include folder to its patched copies.
FOURSTATE_BUILD ?= $(BUILD)/bench/poppy
POPPY_THREADS ?= 4
FOURSTATE_SOURCES ?= -f rtl/rtl.f
FOURSTATE_BENCH ?= $(BENCH_SOURCES)
FOURSTATE_INCLUDE ?= tb
POPPY_RUN = poppy sim --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) --cache $(FOURSTATE_BUILD)/cache \
  -DFUNCTIONAL +incdir+$(FOURSTATE_INCLUDE) $(FOURSTATE_SOURCES) $(BENCH_MODELS) $(FOURSTATE_BENCH) --top lsync_tb \
  +test=fourstate +seed=1 +period_ns=$(BENCH_PERIOD_NS)

.PHONY: sim-poppy sim-poppy-noreset

# Short bring-up in which every control output must be known once reset has acted
sim-poppy:
	@mkdir -p $(FOURSTATE_BUILD)
	@echo "four-state bring-up, log in $(FOURSTATE_BUILD)/fourstate.log"
	@$(POPPY_RUN) > $(FOURSTATE_BUILD)/fourstate.log 2>&1; status=$$?; \
	grep -v ': warning: ' $(FOURSTATE_BUILD)/fourstate.log | tail -4; \
	test $$status -eq 0 && test "$$(tail -1 $(FOURSTATE_BUILD)/fourstate.log)" = "BENCH PASS"

# The same run with both resets held inactive must report unknown outputs
sim-poppy-noreset:
	@mkdir -p $(FOURSTATE_BUILD)
	@echo "four-state run without reset, expected to fail, log in $(FOURSTATE_BUILD)/noreset.log"
	@$(POPPY_RUN) +no_reset > $(FOURSTATE_BUILD)/noreset.log 2>&1; status=$$?; \
	grep -m 2 'unknown after reset' $(FOURSTATE_BUILD)/noreset.log; \
	test $$status -ne 0 && grep -q 'control output unknown after reset' $(FOURSTATE_BUILD)/noreset.log

# Bench runs for the bring-ups and the divided-clock spacing check
# An ECO's patched bench sets SIM_BENCH_INCLUDE to its own folder, so that its own test file is included.
# $(1): cache folder, $(2): options, $(3): sources, $(4): top module, $(5): plusargs
SIM_THREADS ?= 1
SIM_BENCH_INCLUDE ?= tb
sim_bench = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(1) $(2) \
  -DFUNCTIONAL +incdir+$(SIM_BENCH_INCLUDE) $(3) --top $(4) $(5)

# Delays
# Zero-delay runs drop the cells' specify blocks. Layout delays take the late value of each SDF triplet at the
# slow corner and the early value at the fast corner, and the kit's negative hold limits stay negative.
SIM_ZERO_DELAY := -nospecify
SIM_SLOW_DELAYS := -sdf_mtm max +neg_tchk
SIM_FAST_DELAYS := -sdf_mtm min +neg_tchk

# Wires from a netlist's cells to the ports of a block inside it, which the SDF gives as interconnect
SIM_PORT_WIRES := -sdf_port_wires

# Timing-check messages in a run log, and the unit of their times
SIM_VIOLATION_PATTERN := timing check \S+ failed in (\S+) at tick (\d+)
SIM_TICK_PS := 1

# SDF from a routed database
# The reset and constant arcs are written with their delays instead of zero.
SDF_RUN = laypnr -threads 4 -no_splash -exit
SDF_OPTIONS := -compute_unused_arcs

endif

# Four-state bring-up under the name that the project's checks use
.PHONY: sim-fourstate
sim-fourstate: sim-poppy
