# Hand-off views of the block

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SOURCE := $(TOP_DIR)/final.odb
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_ENV = FLOW_TOP=lsync_top FLOW_SDC=$(TOP_SDC) FLOW_INPUT=$(HANDOFF_SOURCE) ABSTRACT_DIR=$(HANDOFF_DIR) \
  HANDOFF_DIR=$(HANDOFF_DIR) PLATFORM_DIR=$(FLOW_PLATFORM) TECH_LEF=$(FLOW_TECH_LEF) CELL_LEF=$(FLOW_CELL_LEF) \
  MACRO_LEFS="$(FLOW_MACRO_LEFS) $(LANE_LEF)"

.PHONY: handoff

# Write each view in a session of its own, so a corner's view never takes another corner's delays.
handoff: $(HANDOFF_SOURCE) $(TOP_DIR)/final.gds $(LANE_LIBS)
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "flow: hand-off LEF"
	@$(HANDOFF_ENV) ABSTRACT_VIEW=lef $(TOP_PNR_RUN) flow/top/abstract.tcl > $(HANDOFF_DIR)/logs/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/lef.log; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "flow: hand-off Liberty at $$corner"; \
	  libs="$(call corner_libs,CORNER) $(LANE_DIR)/lsync_lane_CORNER.lib"; \
	  libs=$$(echo $$libs | sed "s/CORNER/$$corner/g; s/\(RM_IHPSG13[^ ]*\)m40C/\1m55C/g"); \
	  $(HANDOFF_ENV) ABSTRACT_VIEW=$$corner ABSTRACT_LIBS="$$libs" $(TOP_PNR_RUN) flow/top/abstract.tcl \
	    > $(HANDOFF_DIR)/logs/$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$$corner.log; exit 1; }; \
	done
	@echo "flow: hand-off netlist and parasitics"
	@$(HANDOFF_ENV) $(TOP_PNR_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/logs/handoff.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/handoff.log; exit 1; }
	@cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/lsync_top.gds
	@cp constraints/lsync_common.sdc constraints/lsync_top.func.sdc constraints/lsync_top.shift.sdc $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)
