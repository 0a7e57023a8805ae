# Code error runs across WAIT, ILAS and DATA, releases 2.1 and 1.4

# The patches apply to a copy of the register port correction's patched sources, so that the new layouts hold
# every correction. rtl/, model/, tb/ and tests/ stay as they are.
ECO_RUN := eco/error_run
ECO_RUN_BUILD := $(BUILD)/eco/error_run
ECO_RUN_PATCHES := $(wildcard $(addprefix $(ECO_RUN)/,rtl.patch model.patch tb.patch))
ECO_RUN_STAMP := $(ECO_RUN_BUILD)/patched

ECO_RUN_FULL_RTL = $(addprefix $(ECO_RUN_BUILD)/,$(shell cat rtl/rtl.f))
ECO_RUN_RTL = $(foreach file,$(TOP_RTL),$(ECO_RUN_BUILD)/rtl/$(notdir $(file)))
ECO_RUN_BENCH_SOURCES = $(addprefix $(ECO_RUN_BUILD)/,$(BENCH_SOURCES))

.PHONY: eco-run-source

eco-run-source: $(ECO_RUN_STAMP)

# Copy the port correction's patched sources and patch the copy. No fuzz is allowed, so a hunk whose context has
# moved fails instead of landing somewhere else.
$(ECO_RUN_STAMP): $(ECO_PORT_STAMP) $(ECO_RUN_PATCHES)
	$(call eco_patch_copy,$(ECO_RUN_BUILD),$(ECO_PORT_BUILD),rtl model tb tests,$(ECO_RUN_PATCHES),eco-run-source,the port correction's patched sources)

# The checks of the correction that sign-off of releases 2.1 and 1.4 runs beside the layout: the patched bench
# and model pass, and both fail without the RTL correction
ECO_RUN_RELEASE_CHECKS := eco-run-bench eco-run-bench-bad eco-run-model eco-run-model-bad

# The levels of releases 2.1 and 1.4 are synthesized from the patched sources
ifneq ($(filter r21 r14,$(RESPIN)),)
$(LANE_DIR)/stamps/synth.hash $(TOP_DIR)/stamps/synth.hash: $(ECO_RUN_STAMP)
endif

# Reference model
# The patched tests on the patched model, then the same tests on the model without the correction, where the
# code error run tests must fail and every other test pass.
ECO_RUN_MODEL_TEST := test_error_run_across_state_change
ECO_RUN_MODEL_BAD := $(ECO_RUN_BUILD)/model_bad

.PHONY: eco-run-model eco-run-model-bad

eco-run-model: $(ECO_RUN_STAMP)
	$(MODEL_ENV) $(MODEL_PYTHON) -m pytest -v -p no:cacheprovider \
	  --junitxml=$(ECO_RUN_BUILD)/model-test.xml $(ECO_RUN_BUILD)/model/test_model.py

eco-run-model-bad: $(ECO_RUN_STAMP)
	@rm -rf $(ECO_RUN_MODEL_BAD)
	@mkdir -p $(ECO_RUN_MODEL_BAD)/tests
	@cp -r $(ECO_PORT_BUILD)/rtl $(ECO_PORT_BUILD)/model $(ECO_RUN_MODEL_BAD)/
	@cp -r $(ECO_PORT_BUILD)/tests/cases $(ECO_RUN_MODEL_BAD)/tests/
	@cp $(ECO_RUN_BUILD)/model/test_model.py $(ECO_RUN_MODEL_BAD)/model/
	@echo "running the patched model tests on the model without the correction, log in $(ECO_RUN_MODEL_BAD)/pytest.log"
	@$(MODEL_ENV) $(MODEL_PYTHON) -m pytest -q -rf --tb=short -p no:cacheprovider $(ECO_RUN_MODEL_BAD)/model/test_model.py \
	  > $(ECO_RUN_MODEL_BAD)/pytest.log 2>&1; \
	log=$(ECO_RUN_MODEL_BAD)/pytest.log; \
	failed=$$(grep -c '^FAILED .*::$(ECO_RUN_MODEL_TEST)\[' $$log); \
	kept=$$(grep -c -E "^E +AssertionError: assert '(WAIT|ILAS|DATA)' == 'CGS'" $$log); \
	others=$$(grep '^FAILED ' $$log | grep -v -c '::$(ECO_RUN_MODEL_TEST)\['); \
	grep '^FAILED .*::$(ECO_RUN_MODEL_TEST)\[' $$log | sed 's/^.*\[/  /; s/\].*$$//'; \
	grep -E '^E +AssertionError' $$log | sed 's/^E *//' | sort | uniq -c | sed 's/^/  /'; \
	tail -1 $$log; \
	echo "$$kept of $$failed failed cases of $(ECO_RUN_MODEL_TEST) kept the link on the model without the correction, $$others other tests failed"; \
	test $$failed -gt 0 && test $$kept -eq $$failed && test $$others -eq 0

# Bench
# The sign-off runs and the code error runs on the patched RTL and bench, at the grade's clk_dev period
ECO_RUN_RUNS := test=errors_run,seed=1
ECO_RUN_BENCH := $(ECO_RUN_BUILD)/bench
ECO_RUN_BINARY := $(ECO_RUN_BENCH)/obj/Vlsync_tb

.PHONY: eco-run-bench eco-run-errors

$(ECO_RUN_BINARY): $(ECO_RUN_STAMP)
	$(call eco_bench_build,$(ECO_RUN_BENCH)/obj,$(ECO_RUN_FULL_RTL),$(ECO_RUN_BENCH_SOURCES),$(ECO_RUN_BUILD)/tb)

eco-run-bench: $(ECO_RUN_BINARY)
	$(call bench_runs,$(ECO_RUN_BINARY),$(ECO_RUN_BENCH)/runs,,$(BENCH_RUNS) $(ECO_RUN_RUNS))

eco-run-errors: $(ECO_RUN_BINARY)
	$(call bench_runs,$(ECO_RUN_BINARY),$(ECO_RUN_BENCH)/errors,,$(ECO_RUN_RUNS))

# The released lane under the same bench: the port correction's sources with this ECO's model.patch and tb.patch
# and without its rtl.patch. The code error runs must fail there, and only with runs that keep the link.
ECO_RUN_RELEASED := $(ECO_RUN_BUILD)/released
ECO_RUN_RELEASED_STAMP := $(ECO_RUN_RELEASED)/patched
ECO_RUN_RELEASED_BINARY := $(ECO_RUN_RELEASED)/bench/obj/Vlsync_tb
ECO_RUN_RELEASED_LOGS := $(ECO_RUN_RELEASED)/runs
ECO_RUN_MISS := error run: [^:]+: sync_n (did not fall within|rose after boundary)

.PHONY: eco-run-bench-bad

$(ECO_RUN_RELEASED_STAMP): $(ECO_PORT_STAMP) $(ECO_RUN)/model.patch $(ECO_RUN)/tb.patch
	$(call eco_patch_copy,$(ECO_RUN_RELEASED),$(ECO_PORT_BUILD),rtl model tb tests,$(ECO_RUN)/model.patch $(ECO_RUN)/tb.patch,eco-run-bench-bad,the port correction's patched sources)

$(ECO_RUN_RELEASED_BINARY): $(ECO_RUN_RELEASED_STAMP)
	$(call eco_bench_build,$(ECO_RUN_RELEASED)/bench/obj,$(addprefix $(ECO_RUN_RELEASED)/,$(shell cat rtl/rtl.f)),$(addprefix $(ECO_RUN_RELEASED)/,$(BENCH_SOURCES)),$(ECO_RUN_RELEASED)/tb)

# Each run must end in BENCH FAIL with at least one kept link and no failure of another kind. The places of the
# runs that kept the link are listed.
eco-run-bench-bad: $(ECO_RUN_RELEASED_BINARY)
	@mkdir -p $(ECO_RUN_RELEASED_LOGS)
	@caught=0; \
	for run in $(ECO_RUN_RUNS); do \
	  $(call bench_run_timed,$(ECO_RUN_RELEASED_BINARY),$(ECO_RUN_RELEASED_LOGS),); \
	  misses=$$(grep -c -E "^BENCH FAIL: edge [0-9]+: $(ECO_RUN_MISS)" $$log); \
	  others=$$(grep -E '^BENCH FAIL: edge ' $$log | grep -v -c -E "$(ECO_RUN_MISS)"); \
	  if [ "$$last" = "BENCH PASS" ]; then \
	    verdict="passed on the released lane"; \
	  elif [ "$$misses" -eq 0 ]; then \
	    verdict="failed with no kept link"; \
	  elif [ "$$others" -ne 0 ]; then \
	    verdict="failed with $$misses kept links and $$others other failures"; \
	  else \
	    verdict="failed with $$misses kept links"; caught=$$((caught + 1)); \
	  fi; \
	  printf '%-28s %6.1f s  %s\n' "$$run" "$$seconds" "$$verdict"; \
	  grep -E "^BENCH FAIL: edge [0-9]+: $(ECO_RUN_MISS)" $$log | sed -E 's/^.*error run: ([^:]+):.*$$/  \1/'; \
	done; \
	echo "$$caught runs caught the released lane at $(BENCH_PERIOD_NS) ns, logs in $(ECO_RUN_RELEASED_LOGS)"; \
	test $$caught -eq $(words $(ECO_RUN_RUNS))
