# Bring-ups at RTL and gate level

BRINGUP_BUILD ?= $(BUILD)/bringups
BRINGUP_SEEDS := 1 2 3 4
BRINGUP_JOBS ?= 4
BRINGUP_LANE_DIR ?= $(BUILD)/lsync_lane
BRINGUP_TOP_DIR ?= $(BUILD)/lsync_top
BRINGUP_CONFIGS ?= rtl lane lane_slow lane_fast top top_slow top_fast
BRINGUP_TABLE ?= doc/bringup_results$(LEVEL_SUFFIX).rst
BRINGUP_NETLISTS := $(BRINGUP_BUILD)/netlists
BRINGUP_SDF := $(BRINGUP_BUILD)/sdf

# Sources of each configuration
# A grade builds the top of release 1.1 with the SYSREF edge counter, so its bring-ups run the patched copy of
# the RTL and of the bench, also under the lane netlist. A respin runs its release's patched copy.
ifneq ($(RESPIN),)
BRINGUP_RTL = $(RESPIN_FULL_RTL)
BRINGUP_TOP_RTL = $(foreach file,$(BRINGUP_RTL),$(if $(filter lane_%.sv lsync_lane.sv sram_2p_256x32.sv,$(notdir $(file))),,$(file)))
BRINGUP_BENCH = $(RESPIN_BENCH_SOURCES)
else ifeq ($(GRADE),)
BRINGUP_RTL := $(shell cat rtl/rtl.f)
BRINGUP_TOP_RTL := $(filter-out rtl/lane_% rtl/lsync_lane.sv rtl/sram_2p_256x32.sv,$(BRINGUP_RTL))
BRINGUP_BENCH = $(BENCH_SOURCES)
else
BRINGUP_RTL = $(ECO_SYSREF_RTL)
BRINGUP_TOP_RTL = $(foreach file,$(BRINGUP_RTL),$(if $(filter lane_%.sv lsync_lane.sv sram_2p_256x32.sv,$(notdir $(file))),,$(file)))
BRINGUP_BENCH = $(ECO_SYSREF_BENCH_SOURCES)
endif
BRINGUP_LANE_GATES := $(BRINGUP_NETLISTS)/lsync_lane_gates.v tb/gate/lsync_lane_shim.sv
BRINGUP_TOP_GATES := rtl/lsync_pkg.sv $(BRINGUP_NETLISTS)/lsync_top_gates.v tb/gate/lsync_top_shim.sv $(BRINGUP_LANE_GATES)

BRINGUP_SOURCES_rtl = $(BENCH_MODELS) $(BRINGUP_RTL) $(BRINGUP_BENCH)
BRINGUP_SOURCES_lane = $(BENCH_MODELS) $(BRINGUP_TOP_RTL) $(BRINGUP_LANE_GATES) $(BRINGUP_BENCH)
BRINGUP_SOURCES_top = $(BENCH_MODELS) $(BRINGUP_TOP_GATES) $(BRINGUP_BENCH)
BRINGUP_SOURCES_lane_slow = $(BRINGUP_SOURCES_lane)
BRINGUP_SOURCES_lane_fast = $(BRINGUP_SOURCES_lane)
BRINGUP_SOURCES_top_slow = $(BRINGUP_SOURCES_top)
BRINGUP_SOURCES_top_fast = $(BRINGUP_SOURCES_top)

BRINGUP_OPTIONS_rtl = $(SIM_ZERO_DELAY)
BRINGUP_OPTIONS_lane = $(SIM_ZERO_DELAY)
BRINGUP_OPTIONS_top = $(SIM_ZERO_DELAY)
BRINGUP_OPTIONS_lane_slow = $(SIM_SLOW_DELAYS)
BRINGUP_OPTIONS_top_slow = $(SIM_SLOW_DELAYS) $(SIM_PORT_WIRES)
BRINGUP_OPTIONS_lane_fast = $(SIM_FAST_DELAYS)
BRINGUP_OPTIONS_top_fast = $(SIM_FAST_DELAYS) $(SIM_PORT_WIRES)

# Layout delays and clock delays
# Each clock reaches the netlist one period less its mean arrival late, so the registers switch on the bench's
# edges. Under the RTL top only the lane's clock is delayed. Under the top netlist the lanes take the top's
# clock and only the SDF.
bringup_delay = $$(awk '$$1 == "$(2)" { period = $(3); printf "%.4f", period - ($$2 % period) }' $(1).clocks)
bringup_lane_sdf = +lane_sdf=$(BRINGUP_SDF)/lsync_lane/$(1).sdf
BRINGUP_PLUSARGS_lane_slow = $(call bringup_lane_sdf,slow_1p08V_125C) \
  +lane_clock_delay_ns=$(call bringup_delay,$(BRINGUP_SDF)/lsync_lane/slow_1p08V_125C.sdf,clk_dev,$(BENCH_PERIOD_NS))
BRINGUP_PLUSARGS_lane_fast = $(call bringup_lane_sdf,fast_1p32V_m40C) \
  +lane_clock_delay_ns=$(call bringup_delay,$(BRINGUP_SDF)/lsync_lane/fast_1p32V_m40C.sdf,clk_dev,$(BENCH_PERIOD_NS))
bringup_top_sdf = $(call bringup_lane_sdf,$(1)) +top_sdf=$(BRINGUP_SDF)/lsync_top/$(1).sdf \
  +dev_clock_delay_ns=$(call bringup_delay,$(BRINGUP_SDF)/lsync_top/$(1).sdf,clk_dev,$(BENCH_PERIOD_NS)) \
  +mgmt_clock_delay_ns=$(call bringup_delay,$(BRINGUP_SDF)/lsync_top/$(1).sdf,clk_mgmt,20.0)
BRINGUP_PLUSARGS_top_slow = $(call bringup_top_sdf,slow_1p08V_125C)
BRINGUP_PLUSARGS_top_fast = $(call bringup_top_sdf,fast_1p32V_m40C)

# The top's outputs take the reset tree's delay to show an asserted reset, so the bench judges them from
# one clk_dev period after the reset on.
BRINGUP_PLUSARGS_top_slow += +reset_settle_ns=$(BENCH_PERIOD_NS)
BRINGUP_PLUSARGS_top_fast += +reset_settle_ns=$(BENCH_PERIOD_NS)

# Views for the SDF of each level
# The kit has no SRAM view at -40 C, so the fast corner takes the SRAMs' -55 C view.
bringup_libs_lsync_lane = $(call flow_cell_lib,$(1)) $(call flow_sram_lib,RM_IHPSG13_2P_256x32_c2_bm_bist,$(1))
bringup_libs_lsync_top = $(call flow_cell_lib,$(1)) $(call flow_sram_lib,RM_IHPSG13_1P_256x64_c2_bm_bist,$(1)) \
  $(BRINGUP_LANE_DIR)/lsync_lane_$(1).lib
BRINGUP_CLOCKS_lsync_lane := clk_dev
BRINGUP_CLOCKS_lsync_top := clk_dev clk_mgmt
BRINGUP_DROP_lsync_lane :=
BRINGUP_DROP_lsync_top := lsync_lane

# Crossings of each level
# The SDF leaves out the limits that the crossings of the sign-off configuration miss by design: setup and hold
# on D of each synchronizer's first stage, and recovery and removal of each reset synchronizer stage. The cell
# model would turn such a miss into an unknown that the next stage carries on, where the silicon settles.
BRINGUP_CROSSINGS_lsync_lane ?=
BRINGUP_CROSSINGS_lsync_top ?= signoff/lsync_top$(LEVEL_SUFFIX).toml

# Capacitance of each corner against the kit's nominal extraction, as in the hand-off views
BRINGUP_CAP_SCALE_slow_1p08V_125C := 1.12
BRINGUP_CAP_SCALE_fast_1p32V_m40C := 0.88

.PHONY: bringups bringup-netlists bringup-sdf bringup-runs bringups-bad

# Copy a level's routed netlist and database
# The layout may be rebuilt while the runs go on, so every run reads the copy, and the table names its source.
# $(1): level, $(2): its layout folder
define bringup_copy
	@if [ -f $(2)/final.v ] && [ -f $(2)/final.odb ]; then \
	  cp $(2)/final.odb $(BRINGUP_NETLISTS)/$(1).odb; \
	  sed 's/^module $(1) (/module $(1)_gates (/' $(2)/final.v > $(BRINGUP_NETLISTS)/$(1)_gates.v; \
	  echo "$(2)/final.v $$(md5sum < $(2)/final.v | cut -c1-12) $$(date -u -r $(2)/final.v '+%Y-%m-%d %H:%M UTC')" \
	    > $(BRINGUP_NETLISTS)/$(1).source; \
	  echo "bringups: copied $(2)/final.v and final.odb"; \
	else \
	  rm -f $(BRINGUP_NETLISTS)/$(1).odb $(BRINGUP_NETLISTS)/$(1)_gates.v $(BRINGUP_NETLISTS)/$(1).source; \
	  echo "bringups: $(2) has no final.v and final.odb"; \
	fi
endef

bringup-netlists:
	@rm -rf $(BRINGUP_NETLISTS) $(BRINGUP_SDF) $(BRINGUP_BUILD)/runs
	@mkdir -p $(BRINGUP_NETLISTS)
	$(call bringup_copy,lsync_lane,$(BRINGUP_LANE_DIR))
	$(if $(filter top%,$(BRINGUP_CONFIGS)),$(call bringup_copy,lsync_top,$(BRINGUP_TOP_DIR)))
	@git rev-parse --short HEAD > $(BRINGUP_NETLISTS)/commit
	@git status --porcelain rtl tb | grep -q . && echo "with uncommitted changes in rtl/ or tb/" \
	  >> $(BRINGUP_NETLISTS)/commit || true
	$(if $(GRADE)$(RESPIN),@git status --porcelain $(BRINGUP_ECO_DIRS) | grep -q . \
	  && echo "with uncommitted changes in $(BRINGUP_ECO_DIRS)" >> $(BRINGUP_NETLISTS)/commit || true)

# $(1): level, $(2): corner
define bringup_sdf_level
	@if [ -f $(BRINGUP_NETLISTS)/$(1).odb ]; then \
	  mkdir -p $(BRINGUP_SDF)/$(1)/$(2); \
	  echo "bringups: writing the SDF of $(1) at $(2)"; \
	  SDF_WORK=$(BRINGUP_SDF)/$(1)/$(2) SDF_CORNER=$(2) SDF_TECH_LEF=$(FLOW_TECH_LEF) \
	  SDF_LIBS="$(call bringup_libs_$(1),$(2))" SDF_DB=$(BRINGUP_NETLISTS)/$(1).odb \
	  SDF_SDC=constraints/$(1)$(GRADE_SUFFIX).func.sdc SDF_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules \
	  SDF_CAP_SCALE=$(BRINGUP_CAP_SCALE_$(2)) SDF_OUT=$(BRINGUP_SDF)/$(1)/$(2).sdf SDF_CLOCKS="$(BRINGUP_CLOCKS_$(1))" \
	  SDF_DROP_CELLS="$(BRINGUP_DROP_$(1))" SDF_OPTIONS="$(SDF_OPTIONS)" \
	  $(SDF_RUN) tb/gate/write_sdf.tcl > $(BRINGUP_SDF)/$(1)/$(2).log 2>&1 \
	    || { tail -20 $(BRINGUP_SDF)/$(1)/$(2).log; exit 1; }; \
	  grep '^sdf: .*arrival' $(BRINGUP_SDF)/$(1)/$(2).log; \
	  $(if $(BRINGUP_CROSSINGS_$(1)),python3 tb/gate/sdf_synchronizers.py --config $(BRINGUP_CROSSINGS_$(1)) \
	    --sdf $(BRINGUP_SDF)/$(1)/$(2).sdf || exit 1;) \
	fi
endef

bringup-sdf:
	$(if $(filter lane_% top_%,$(BRINGUP_CONFIGS)),$(call bringup_sdf_level,lsync_lane,slow_1p08V_125C))
	$(if $(filter lane_% top_%,$(BRINGUP_CONFIGS)),$(call bringup_sdf_level,lsync_lane,fast_1p32V_m40C))
	$(if $(filter top_%,$(BRINGUP_CONFIGS)),$(call bringup_sdf_level,lsync_top,slow_1p08V_125C))
	$(if $(filter top_%,$(BRINGUP_CONFIGS)),$(call bringup_sdf_level,lsync_top,fast_1p32V_m40C))

# One run of four bring-ups
# A configuration whose netlist is missing is not run, and the table marks it so. The result lines are
# printed as each bring-up ends.
# $(1): configuration, $(2): seed
bringup_needs = $(if $(filter top%,$(1)),$(BRINGUP_NETLISTS)/lsync_top_gates.v,$(if $(filter lane%,$(1)),$(BRINGUP_NETLISTS)/lsync_lane_gates.v))

define bringup_run
.PHONY: bringup-$(1)-$(2)
bringup-$(1)-$(2):
	@mkdir -p $(BRINGUP_BUILD)/runs/$(1)
	@log=$(BRINGUP_BUILD)/runs/$(1)/seed$(2).log; \
	for file in $(call bringup_needs,$(1)); do \
	  test -f $$$$file || { echo "bringups: $(1) seed $(2) not run, no $$$$file"; exit 0; }; \
	done; \
	echo "bringups: $(1) seed $(2) started, log in $$$$log"; \
	{ $$(call sim_bench,$(BRINGUP_BUILD)/cache/$(1)-$(2),$$(BRINGUP_OPTIONS_$(1)),$$(BRINGUP_SOURCES_$(1)),lsync_tb, \
	  +test=bringup +seed=$(2) +period_ns=$(BENCH_PERIOD_NS) $$(BRINGUP_PLUSARGS_$(1))) 2>&1; \
	  echo $$$$? > $$$$log.status; } | tee $$$$log | grep --line-buffered ' result: ' | sed -u 's/^/bringups: $(1) /'; \
	echo "bringups: $(1) seed $(2) ended: $$$$(grep -v '^- ' $$$$log | grep -v ': warning: ' | tail -1)"
endef

$(foreach config,$(BRINGUP_CONFIGS),$(foreach seed,$(BRINGUP_SEEDS),$(eval $(call bringup_run,$(config),$(seed)))))

# Patch a grade's copy first, and include its bench folder
ifneq ($(GRADE),)
$(foreach config,$(BRINGUP_CONFIGS),$(foreach seed,$(BRINGUP_SEEDS),bringup-$(config)-$(seed))): \
  SIM_BENCH_INCLUDE = $(ECO_SYSREF_BUILD)/tb
BRINGUP_TABLE_NOTE = The RTL and the bench are release 1.1's with the SYSREF edge counter patched in, \
  and clk_dev runs at a period of $(BENCH_PERIOD_NS) ns.
endif
ifneq ($(RESPIN),)
$(foreach config,$(BRINGUP_CONFIGS),$(foreach seed,$(BRINGUP_SEEDS),bringup-$(config)-$(seed))): \
  SIM_BENCH_INCLUDE = $(RESPIN_SOURCE_BUILD)/tb
ifeq ($(RESPIN),r2)
BRINGUP_TABLE_NOTE = The RTL and the bench are release 1.3's, with the SYSREF edge counter and the register port \
  correction patched in, and clk_dev runs at a period of $(BENCH_PERIOD_NS) ns.
else
BRINGUP_TABLE_NOTE = The RTL and the bench are release $(RESPIN_RELEASE)'s, with the SYSREF edge counter, the register \
  port correction and the code error run correction patched in, and clk_dev runs at a period of $(BENCH_PERIOD_NS) ns.
endif
endif
BRINGUP_ECO_DIRS = $(ECO_SYSREF)$(if $(RESPIN), $(ECO_PORT))$(if $(filter ECO_RUN,$(RESPIN_SOURCES)), $(ECO_RUN))

bringup-runs:
	$(if $(GRADE),@$(MAKE) --no-print-directory eco-sysref-source)
	$(if $(RESPIN),@$(MAKE) --no-print-directory $(RESPIN_SOURCE_TARGET))
	@$(MAKE) --no-print-directory -k -j $(BRINGUP_JOBS) \
	  $(foreach config,$(BRINGUP_CONFIGS),$(foreach seed,$(BRINGUP_SEEDS),bringup-$(config)-$(seed)))

# Every configuration with four runs of four bring-ups, then the table
# The table script fails when a configuration did not run, a run failed, a latency differs or exceeds
# 80 cycles, or a timing check failed outside a reset.
bringups:
	@$(MAKE) --no-print-directory bringup-netlists
	@$(MAKE) --no-print-directory bringup-sdf
	@$(MAKE) --no-print-directory bringup-runs
	python3 tb/bringup_table.py --runs $(BRINGUP_BUILD)/runs --netlists $(BRINGUP_NETLISTS) \
	  --configs $(BRINGUP_CONFIGS) --seeds $(BRINGUP_SEEDS) --period-ns $(BENCH_PERIOD_NS) \
	  --violation '$(SIM_VIOLATION_PATTERN)' --tick-ps $(SIM_TICK_PS) --table $(BRINGUP_TABLE) \
	  $(if $(GRADE)$(RESPIN),--command 'make $(if $(GRADE),GRADE=$(GRADE))$(if $(RESPIN),RESPIN=$(RESPIN)) bringups' \
	  --note "$(strip $(BRINGUP_TABLE_NOTE))")

# The RTL runs with one latency raised to 73 and one bring-up removed must fail
bringups-bad:
	@rm -rf $(BRINGUP_BUILD)/bad
	@mkdir -p $(BRINGUP_BUILD)/bad/rtl
	@test -f $(BRINGUP_BUILD)/runs/rtl/seed1.log || { echo "bringups: run make bringups first"; exit 1; }
	@cp $(BRINGUP_BUILD)/runs/rtl/* $(BRINGUP_BUILD)/bad/rtl/
	@sed -i '0,/latency 72 cycles/s//latency 73 cycles/' $(BRINGUP_BUILD)/bad/rtl/seed2.log
	@sed -i '/bring-up 13 result:/d' $(BRINGUP_BUILD)/bad/rtl/seed4.log
	@echo "bringups: judging RTL logs with a latency of 73 and a lost bring-up, expected to fail"
	@if python3 tb/bringup_table.py --runs $(BRINGUP_BUILD)/bad --netlists $(BRINGUP_NETLISTS) --configs rtl \
	  --seeds $(BRINGUP_SEEDS) --period-ns $(BENCH_PERIOD_NS) --violation '$(SIM_VIOLATION_PATTERN)' \
	  --tick-ps $(SIM_TICK_PS) --table $(BRINGUP_BUILD)/bad/table.rst > $(BRINGUP_BUILD)/bad/table.log 2>&1; then \
	  echo "bringups: the bad logs passed"; exit 1; \
	fi
	@grep 'FAIL' $(BRINGUP_BUILD)/bad/table.log
	@echo "bringups: the bad logs are rejected, as they must be"
