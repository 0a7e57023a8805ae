# ECO tool commands

# The solver proves changed and reused logic equal, one small problem at a time.
ECO_SOLVER = $(EQUIV_TOOL) sat

# Synthesis of the patched top
# The top's own settings, with the patched sources, a folder of its own and the lane view of the release.
ECO_SYNTH_ENV = $(TOP_SYNTH_ENV) SYNTH_RTL="$(ECO_RTL)" SYNTH_OUT_DIR=$(ECO_DIR) \
  SYNTH_LIBS="$(TOP_SLOW_LIBS) $(ECO_LANE_SLOW_LIB)"

$(ECO_DIR)/synth.v: $(ECO_DIR)/stamps/synth.hash
	@mkdir -p $(ECO_DIR)/logs
	@echo "flow: ECO synthesis"
	@start=$$(date +%s); \
	if $(ECO_SYNTH_ENV) $(SYNTH_RUN) > $(ECO_DIR)/logs/synth.log 2>&1; then \
	  echo $$(( $$(date +%s) - start )) > $(ECO_DIR)/logs/synth.seconds; \
	  grep '^synthesis:' $(ECO_DIR)/logs/synth.log; \
	  echo "flow: ECO synthesis took $$(cat $(ECO_DIR)/logs/synth.seconds) s"; \
	else \
	  tail -30 $(ECO_DIR)/logs/synth.log; rm -f $@; exit 1; \
	fi
