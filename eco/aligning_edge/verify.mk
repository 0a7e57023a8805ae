# Boundary correction bench

# Patched bench
# The sign-off runs, the code error runs and the boundary runs on the patched sources, at the grade's clk_dev
# period. The reference model takes one alignment as given and does not decide when sync_n rises, so the
# correction has no model test.
ECO_EDGE_RUNS := test=align_boundary,seed=1
ECO_EDGE_BENCH := $(ECO_EDGE_BUILD)/bench
ECO_EDGE_BINARY := $(ECO_EDGE_BENCH)/obj/Vlsync_tb

.PHONY: eco-edge-bench eco-edge-runs eco-edge-bench-bad

$(ECO_EDGE_BINARY): $(ECO_EDGE_STAMP)
	$(call eco_bench_build,$(ECO_EDGE_BENCH)/obj,$(ECO_EDGE_FULL_RTL),$(ECO_EDGE_BENCH_SOURCES),$(ECO_EDGE_BUILD)/tb)

eco-edge-bench: $(ECO_EDGE_BINARY)
	$(call bench_runs,$(ECO_EDGE_BINARY),$(ECO_EDGE_BENCH)/runs,,$(BENCH_RUNS) $(ECO_RUN_RUNS) $(ECO_EDGE_RUNS))

eco-edge-runs: $(ECO_EDGE_BINARY)
	$(call bench_runs,$(ECO_EDGE_BINARY),$(ECO_EDGE_BENCH)/boundary,,$(ECO_EDGE_RUNS))

# Released sources
# The code error run correction's sources with this correction's bench patch and without its RTL patch
ECO_EDGE_RELEASED := $(ECO_EDGE_BUILD)/released
ECO_EDGE_RELEASED_STAMP := $(ECO_EDGE_RELEASED)/patched
ECO_EDGE_RELEASED_PATCHES = $(filter-out $(ECO_EDGE)/rtl.patch,$(ECO_EDGE_PATCHES))
ECO_EDGE_RELEASED_RTL = $(addprefix $(ECO_EDGE_RELEASED)/,$(shell cat rtl/rtl.f))
ECO_EDGE_RELEASED_BENCH = $(addprefix $(ECO_EDGE_RELEASED)/,$(BENCH_SOURCES))
ECO_EDGE_RELEASED_BINARY := $(ECO_EDGE_RELEASED)/bench/obj/Vlsync_tb
ECO_EDGE_RELEASED_LOGS := $(ECO_EDGE_RELEASED)/runs

$(ECO_EDGE_RELEASED_STAMP): $(ECO_RUN_STAMP) $(ECO_EDGE_RELEASED_PATCHES)
	$(call eco_patch_copy,$(ECO_EDGE_RELEASED),$(ECO_RUN_BUILD),rtl model tb tests,$(ECO_EDGE_RELEASED_PATCHES),eco-edge-bench-bad,the code error run correction's patched sources)

$(ECO_EDGE_RELEASED_BINARY): $(ECO_EDGE_RELEASED_STAMP)
	$(call eco_bench_build,$(ECO_EDGE_RELEASED)/bench/obj,$(ECO_EDGE_RELEASED_RTL),$(ECO_EDGE_RELEASED_BENCH),$(ECO_EDGE_RELEASED)/tb)

# The known miss is a one-cycle rise of sync_n after edge E_s + 1, at the last boundary of the alignment that
# the edge ends. The run reports it for its case, and the bench's link monitor once more.
ECO_EDGE_MISS := align boundary: [^:]+: sync_n rose after edge [0-9]+ \(E_s \+ 1\), at no boundary of the alignment at E_s, and fell after edge [0-9]+ \(E_s \+ 2\)
ECO_EDGE_MONITOR_MISS := sync_n rose 1 edges after a receive boundary

# Every boundary run must fail on the released sources, in each case placed one edge before the link's rise
# and in no other, and with the known miss alone. The cases that caught it are listed.
eco-edge-bench-bad: $(ECO_EDGE_RELEASED_BINARY)
	@mkdir -p $(ECO_EDGE_RELEASED_LOGS)
	@caught=0; \
	for run in $(ECO_EDGE_RUNS); do \
	  $(call bench_run_timed,$(ECO_EDGE_RELEASED_BINARY),$(ECO_EDGE_RELEASED_LOGS),); \
	  failures=$$(grep -c '^BENCH FAIL: edge ' $$log); \
	  cases=$$(grep -c -E '^BENCH FAIL: edge [0-9]+: $(ECO_EDGE_MISS)$$' $$log); \
	  seen=$$(grep -c -E '^BENCH FAIL: edge [0-9]+: $(ECO_EDGE_MONITOR_MISS)$$' $$log); \
	  placed=$$(sed -n -E 's/^\[edge [0-9]+\] [0-9]+ cases, ([0-9]+) with the aligning edge one edge before .*$$/\1/p' $$log); \
	  printf '%-28s %6.1f s  %s, %d of %s placed cases caught\n' "$$run" "$$seconds" "$$last" "$$cases" "$${placed:-no}"; \
	  grep -E '^BENCH FAIL: edge [0-9]+: $(ECO_EDGE_MISS)$$' $$log | sed -E 's/^.*align boundary: ([^:]+): .*$$/  \1/'; \
	  if [ "$$last" = "BENCH FAIL: $$failures errors" ] && [ "$$cases" -gt 0 ] && [ "$$cases" = "$$placed" ] && \
	    [ "$$seen" -eq "$$cases" ] && [ "$$failures" -eq $$((cases + seen)) ]; then \
	    caught=$$((caught + 1)); \
	  else \
	    grep '^BENCH FAIL: edge ' $$log | grep -v -E '$(ECO_EDGE_MISS)|$(ECO_EDGE_MONITOR_MISS)' | head -5 | sed 's/^/  other: /'; \
	  fi; \
	done; \
	echo "$$caught of $(words $(ECO_EDGE_RUNS)) boundary runs caught the released sources at $(BENCH_PERIOD_NS) ns with the known miss alone, logs in $(ECO_EDGE_RELEASED_LOGS)"; \
	test $$caught -eq $(words $(ECO_EDGE_RUNS))

# The checks of the correction that sign-off of releases 2.2 and 1.5 runs beside the layout
ECO_EDGE_RELEASE_CHECKS := eco-edge-bench eco-edge-bench-bad
