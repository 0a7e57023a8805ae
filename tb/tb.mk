# Bench simulations

BENCH_BUILD ?= $(BUILD)/bench
BENCH_JOBS ?= 4
BENCH_PERIOD_NS ?= $(CLK_DEV_PERIOD)

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BENCH_SOURCES := \
  tb/lsync_tb_pkg.sv \
  tb/jesd_tx.sv \
  tb/lsync_scoreboard.sv \
  tb/reg_driver.sv \
  tb/lsync_tb.sv

# The lane's own sign-off bench adds a second lane outside the design
LANE_CHECK_SOURCES := tb/lane_port_check.sv
LANE_CHECK_DEFINES := -DLANE_PORT_CHECK

BENCH_RUNS := \
  test=bringup,seed=1 \
  test=bringup,seed=2 \
  test=bringup,seed=3 \
  test=bringup,seed=4 \
  test=bringup_rearm,seed=5 \
  test=workload,seed=1 \
  test=resets,seed=1 \
  test=registers,seed=1 \
  test=delays,seed=1 \
  test=coefficients,seed=1 \
  test=errors_link,seed=1 \
  test=errors_align,seed=1

# Runs that fail on the released design, kept as listed misses
BENCH_MISSES := \
  test=ack_reset,seed=1

BENCH_BINARY := $(BENCH_BUILD)/obj/Vlsync_tb
BENCH_RANDOM_BINARY := $(BENCH_BUILD)/random/Vlsync_tb
BENCH_RANDOM_SEEDS ?= 1 2 3
BENCH_DEPENDS := $(BENCH_SOURCES) $(LANE_CHECK_SOURCES) tb/lsync_tests.svh $(wildcard $(shell cat rtl/rtl.f)) rtl/rtl.f
bench_comma := ,

# $(1) build folder, $(2) extra options
define bench_build
	@mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --top-module lsync_tb $(2) \
	  -DFUNCTIONAL $(LANE_CHECK_DEFINES) +incdir+tb -f rtl/rtl.f $(BENCH_MODELS) $(BENCH_SOURCES) $(LANE_CHECK_SOURCES) \
	  --Mdir $(1) -o Vlsync_tb > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

# Run every entry from the project root, and pass only when every log ends in
# BENCH PASS with no failure line. $(1) binary, $(2) log folder, $(3) extra
# plusargs, $(4) runs other than the sign-off runs
# One run of the loop variable run, timed: sets args, log, seconds and the last line of the log (last)
# $(1): bench binary, $(2): log folder, $(3): more plusargs
bench_run_timed = args="+$$(echo $$run | sed 's/$(bench_comma)/ +/g') $(3) +period_ns=$(BENCH_PERIOD_NS)"; \
  log=$(2)/$$run.log; start=$$(date +%s.%N); $(1) $$args > $$log 2>&1; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); last=$$(grep -v '^- ' $$log | tail -1)

define bench_runs
	@mkdir -p $(2)
	@failed=0; \
	for run in $(or $(4),$(BENCH_RUNS)); do \
	  $(call bench_run_timed,$(1),$(2),$(3)); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-28s %-5s %6.1f s  %s\n' "$$run" "$$verdict" "$$seconds" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	echo "$$failed failing runs, logs in $(2)"; \
	test $$failed -eq 0
endef

.PHONY: sim-bench sim-bench-build sim-bench-random sim-bench-misses

sim-bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_DEPENDS)
	$(call bench_build,$(BENCH_BUILD)/obj,)

$(BENCH_RANDOM_BINARY): $(BENCH_DEPENDS)
	$(call bench_build,$(BENCH_BUILD)/random,--x-initial unique --x-assign unique)

sim-bench: $(BENCH_BINARY)
	$(call bench_runs,$(BENCH_BINARY),$(BENCH_BUILD)/runs,)

# The listed misses, which fail until the design is fixed
sim-bench-misses: $(BENCH_BINARY)
	$(call bench_runs,$(BENCH_BINARY),$(BENCH_BUILD)/misses,,$(BENCH_MISSES))

# The same runs from random register and memory contents, as gate-level
# simulation starts, once for each seed of the simulator's random fill
sim-bench-random: $(BENCH_RANDOM_BINARY)
	@status=0; \
	for fill in $(BENCH_RANDOM_SEEDS); do \
	  echo "random fill $$fill"; \
	  $(MAKE) --no-print-directory bench-random-fill FILL=$$fill || status=1; \
	done; \
	exit $$status

.PHONY: bench-random-fill
bench-random-fill:
	$(call bench_runs,$(BENCH_RANDOM_BINARY),$(BENCH_BUILD)/random/runs-$(FILL),+verilator+rand+reset+2 +verilator+seed+$(FILL))

# four-state targets
-include tools/sim.mk

# bring-ups at RTL and gate level
-include tb/bringups.mk
