# Bench simulations

BENCH_BUILD ?= $(BUILD)/bench
BENCH_JOBS ?= 4
BENCH_PERIOD_NS ?= 5.555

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

BENCH_BINARY := $(BENCH_BUILD)/obj/Vlsync_tb
bench_comma := ,

.PHONY: sim-bench sim-bench-build

sim-bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) tb/lsync_tests.svh $(wildcard $(shell cat rtl/rtl.f)) rtl/rtl.f
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --top-module lsync_tb \
	  -DFUNCTIONAL +incdir+tb -f rtl/rtl.f $(BENCH_MODELS) $(BENCH_SOURCES) \
	  --Mdir $(BENCH_BUILD)/obj -o Vlsync_tb > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -30 $(BENCH_BUILD)/build.log; exit 1; }

# Run every entry, each from the project root as sign-off does, and pass only
# when every log ends in BENCH PASS with no failure line
sim-bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_BUILD)/runs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/$(bench_comma)/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  log=$(BENCH_BUILD)/runs/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-28s %-5s %6.1f s  %s\n' "$$run" "$$verdict" "$$seconds" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	echo "$$failed failing runs, logs in $(BENCH_BUILD)/runs"; \
	test $$failed -eq 0

# four-state targets
-include tools/sim.mk
