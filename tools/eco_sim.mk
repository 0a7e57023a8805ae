# Bench builds of an ECO's patched copy

ifndef ECO_SIM_MK_INCLUDED
ECO_SIM_MK_INCLUDED := 1

# Build the bench in Verilator from a patched copy, with the same options and cell models as the release's bench
# $(1) build folder, $(2) RTL files, $(3) bench sources, $(4) include folder of the bench
define eco_bench_build
	@mkdir -p $(1)
	@echo "building the bench of $(4), log in $(1)/build.log"
	@verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --top-module lsync_tb \
	  -DFUNCTIONAL +incdir+$(4) $(2) $(BENCH_MODELS) $(3) \
	  --Mdir $(1) -o Vlsync_tb > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

endif
