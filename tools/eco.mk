# ECO tool commands

# The solver proves changed and reused logic equal, one small problem at a time.
ECO_SOLVER = $(EQUIV_TOOL) sat

# Synthesis of a patched top
# The top's own settings, with the patched sources, a folder of its own and the lane view of the start.
# $(1): key of the ECO
eco_synth_env = $(TOP_SYNTH_ENV) SYNTH_RTL="$($(1)_RTL)" SYNTH_OUT_DIR=$($(1)_DIR) \
  SYNTH_LIBS="$(TOP_SLOW_LIBS) $($(1)_LANE_SLOW_LIB)"

define eco_synthesis
$$($(1)_DIR)/synth.v: $$($(1)_DIR)/stamps/synth.hash
	@mkdir -p $$($(1)_DIR)/logs
	@echo "flow: ECO synthesis"
	@start=$$$$(date +%s); \
	if $$(call eco_synth_env,$(1)) $$(SYNTH_RUN) > $$($(1)_DIR)/logs/synth.log 2>&1; then \
	  echo $$$$(( $$$$(date +%s) - start )) > $$($(1)_DIR)/logs/synth.seconds; \
	  grep '^synthesis:' $$($(1)_DIR)/logs/synth.log; \
	  echo "flow: ECO synthesis took $$$$(cat $$($(1)_DIR)/logs/synth.seconds) s"; \
	else \
	  tail -30 $$($(1)_DIR)/logs/synth.log; rm -f $$@; exit 1; \
	fi
endef
