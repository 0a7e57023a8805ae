# SYSREF edge counter, release 1.1

-include tools/eco_sim.mk

ECO_SYSREF := eco/sysref_count
ECO_SYSREF_BUILD := $(BUILD)/eco/sysref_count
ECO_SYSREF_PATCHES := $(ECO_SYSREF)/rtl.patch $(ECO_SYSREF)/model.patch $(ECO_SYSREF)/tb.patch
ECO_SYSREF_STAMP := $(ECO_SYSREF_BUILD)/patched
ECO_SYSREF_RELEASE := $(shell find rtl model tb tests/cases -type f -not -path '*/__pycache__/*' -not -name '*.mk')

ECO_SYSREF_RTL = $(addprefix $(ECO_SYSREF_BUILD)/,$(shell cat rtl/rtl.f))
ECO_SYSREF_BENCH_SOURCES = $(addprefix $(ECO_SYSREF_BUILD)/,$(BENCH_SOURCES))
ECO_SYSREF_BENCH := $(ECO_SYSREF_BUILD)/bench
ECO_SYSREF_BINARY := $(ECO_SYSREF_BENCH)/obj/Vlsync_tb

# Mutants of the ECO's sign-off configuration, or of another one that names the same design. Set
# ECO_SYSREF_SEED for another draw.
SIGNOFF ?= signoff
ECO_SYSREF_CONFIG ?= signoff/lsync_top_eco_sysref.toml
ECO_SYSREF_MUTANTS ?= $(ECO_SYSREF_BUILD)/mutants
ECO_SYSREF_CORES ?= 4
ECO_SYSREF_SEED ?=

.PHONY: eco-sysref-source eco-sysref-model eco-sysref-bench eco-sysref-mutants

eco-sysref-source: $(ECO_SYSREF_STAMP)

# Copy the release's sources and patch the copy. No fuzz is allowed, so a hunk
# whose context has moved fails instead of landing somewhere else.
$(ECO_SYSREF_STAMP): $(ECO_SYSREF_PATCHES) $(ECO_SYSREF_RELEASE)
	@rm -rf $(ECO_SYSREF_BUILD)/rtl $(ECO_SYSREF_BUILD)/model $(ECO_SYSREF_BUILD)/tb $(ECO_SYSREF_BUILD)/tests $@
	@mkdir -p $(ECO_SYSREF_BUILD)/tests
	@cp -r rtl model tb $(ECO_SYSREF_BUILD)/
	@cp -r tests/cases $(ECO_SYSREF_BUILD)/tests/
	$(call eco_apply_patches,$(ECO_SYSREF_BUILD),$(ECO_SYSREF_PATCHES),eco-sysref-source,the release sources)
	@touch $@

# Reference model tests on the patched model
eco-sysref-model: $(ECO_SYSREF_STAMP)
	$(MODEL_ENV) $(MODEL_PYTHON) -m pytest -v -p no:cacheprovider \
	  --junitxml=$(ECO_SYSREF_BUILD)/model-test.xml $(ECO_SYSREF_BUILD)/model/test_model.py

# The bench runs on the patched RTL and bench
$(ECO_SYSREF_BINARY): $(ECO_SYSREF_STAMP)
	$(call eco_bench_build,$(ECO_SYSREF_BENCH)/obj,$(ECO_SYSREF_RTL),$(ECO_SYSREF_BENCH_SOURCES),$(ECO_SYSREF_BUILD)/tb)

eco-sysref-bench: $(ECO_SYSREF_BINARY)
	$(call bench_runs,$(ECO_SYSREF_BINARY),$(ECO_SYSREF_BENCH)/runs,)

# Sign-off's mutant check on the patched design
eco-sysref-mutants: $(ECO_SYSREF_STAMP)
	@test -f $(ECO_SYSREF_CONFIG) || { echo "eco-sysref-mutants: configuration $(ECO_SYSREF_CONFIG) is missing"; exit 1; }
	$(SIGNOFF) run $(ECO_SYSREF_CONFIG) --only mutants -j $(ECO_SYSREF_CORES) --out $(ECO_SYSREF_MUTANTS) \
	  $(if $(ECO_SYSREF_SEED),--seed $(ECO_SYSREF_SEED))

# A grade's top is synthesized from the patched sources
ifneq ($(GRADE),)
$(TOP_DIR)/stamps/synth.hash: $(ECO_SYSREF_STAMP)
endif
