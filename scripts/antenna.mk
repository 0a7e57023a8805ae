# Antenna check on the layouts

PDK_ROOT ?= /opt/pdk
BUILD ?= build

ANTENNA_DIR ?= $(CHECKS_DIR)/antenna
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK := $(ANTENNA_DIR)/antenna_strict.drc
ANTENNA_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(sram).gds)
ANTENNA_THREADS ?= 4
ANTENNA_TIME_LIMIT ?= 5400

# Accepted ratios, the kit's own limits for a gate without a diode
ANTENNA_METAL_RATIO := 200
ANTENNA_VIA_RATIO := 20

ANTENNA_LEVELS := lsync_lane lsync_top
antenna_folder = $(if $(filter lsync_top,$(1)),$(CHECK_TOP),$(BUILD)/$(1))
antenna_gds = $(call antenna_folder,$(1))/final.gds
antenna_report = $(ANTENNA_DIR)/$(1).lyrdb
antenna_defs = $(foreach level,$(ANTENNA_LEVELS),$(if $(wildcard $(call antenna_folder,$(level))/final.def),--def \
  $(level)=$(call antenna_folder,$(level))/final.def))

.PHONY: check-antenna check-antenna-bad antenna-deck

# Make the stricter deck
# The kit's deck gives a gate the diode limits as soon as any diffusion is on its net, even where only a
# higher metal joins it. The copy counts each layer's area against the limits without a diode until a
# diffusion of more than 0.16 um2 is joined on that layer or a lower one. A kit deck that the edits no
# longer match stops the check instead of running unchanged.
antenna-deck:
	@mkdir -p $(ANTENNA_DIR)
	@test -f $(ANTENNA_KIT_DECKS)/antenna.drc || { echo "antenna: no kit deck in $(ANTENNA_KIT_DECKS)"; exit 1; }
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $(ANTENNA_KIT_DECKS)/antenna.drc > $(ANTENNA_DECK).new
	@test "$$(grep -c "put('has_diode', 0)" $(ANTENNA_DECK).new)" = 1 && \
	  test "$$(grep -c '{ "d" => diode, var =>' $(ANTENNA_DECK).new)" = 1 && \
	  test "$$(grep -c 'area(d) > 0.16 ? 0 : area(#{var}) / area' $(ANTENNA_DECK).new)" = 1 && \
	  test "$$(grep -c "^script_dir = '$(ANTENNA_KIT_DECKS)'" $(ANTENNA_DECK).new)" = 1 || \
	  { echo "antenna: the kit's deck no longer takes the edits, so no stricter copy was made"; \
	    rm -f $(ANTENNA_DECK) $(ANTENNA_DECK).new; exit 1; }
	@if cmp -s $(ANTENNA_DECK).new $(ANTENNA_DECK); then rm $(ANTENNA_DECK).new; \
	else mv $(ANTENNA_DECK).new $(ANTENNA_DECK); echo "antenna: wrote $(ANTENNA_DECK) from the kit's deck"; fi

# Run the deck on one layout
# A run is repeated only for a layout or deck newer than its report. A run that fails or passes the time
# limit leaves no report, which the verdict counts as a failure.
# $(1): top cell, $(2): layout, $(3): report
define antenna_run
	@if [ ! -f $(2) ]; then echo "antenna: $(2) does not exist"; rm -f $(3); \
	elif [ -f $(3) ] && [ $(3) -nt $(2) ] && [ $(3) -nt $(ANTENNA_DECK) ]; then echo "antenna: $(3) is newer than $(2), kept"; \
	else \
	  rm -f $(3); \
	  echo "antenna: checking $(2) ($(1)) on $(ANTENNA_THREADS) threads, log in $(3:.lyrdb=.log)"; \
	  start=$$(date +%s); \
	  if timeout $(ANTENNA_TIME_LIMIT) nice klayout -b -r $(abspath $(ANTENNA_DECK)) -rd input=$(abspath $(2)) \
	    -rd topcell=$(1) -rd report=$(abspath $(3)) -rd threads=$(ANTENNA_THREADS) -rd log=$(abspath $(3:.lyrdb=.deck.log)) \
	    > $(3:.lyrdb=.log) 2>&1 && test -f $(3); then \
	    echo "antenna: $(1) took $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "antenna: the run on $(2) failed or passed $(ANTENNA_TIME_LIMIT) s"; tail -5 $(3:.lyrdb=.log); rm -f $(3); \
	  fi; \
	fi
endef

check-antenna: antenna-deck
	$(call antenna_run,lsync_lane,$(call antenna_gds,lsync_lane),$(call antenna_report,lsync_lane))
	$(call antenna_run,lsync_top,$(call antenna_gds,lsync_top),$(call antenna_report,lsync_top))
	@python3 scripts/antenna_report.py --deck $(ANTENNA_DECK) \
	  --metal-ratio $(ANTENNA_METAL_RATIO) --via-ratio $(ANTENNA_VIA_RATIO) \
	  $(foreach level,$(ANTENNA_LEVELS),--report $(level)=$(call antenna_report,$(level))) \
	  $(antenna_defs) $(addprefix --cell-gds ,$(ANTENNA_CELL_GDS))

# Two bad inputs must fail: an inverter of the lane's layout whose gate carries 600 um of Metal2 and whose
# driver joins only on Metal3, and a report cut short.
ANTENNA_BAD := $(ANTENNA_DIR)/bad
check-antenna-bad: antenna-deck
	@mkdir -p $(ANTENNA_BAD)
	@rm -f $(ANTENNA_BAD)/*
	@python3 scripts/antenna_bad.py --gds $(call antenna_gds,lsync_lane) --out $(ANTENNA_BAD)/antenna_bad.gds
	$(call antenna_run,antenna_bad,$(ANTENNA_BAD)/antenna_bad.gds,$(ANTENNA_BAD)/antenna_bad.lyrdb)
	@echo "antenna: judging the long gate wire, expected to fail"
	@if python3 scripts/antenna_report.py --deck $(ANTENNA_DECK) --metal-ratio $(ANTENNA_METAL_RATIO) \
	  --via-ratio $(ANTENNA_VIA_RATIO) --report antenna_bad=$(ANTENNA_BAD)/antenna_bad.lyrdb > $(ANTENNA_BAD)/long_wire.log 2>&1; then \
	  cat $(ANTENNA_BAD)/long_wire.log; echo "antenna: a gate on 600 um of unprotected Metal2 passed"; exit 1; \
	fi
	@grep -m 2 'FAIL antenna_bad Ant.b_Metal2 ' $(ANTENNA_BAD)/long_wire.log || \
	  { cat $(ANTENNA_BAD)/long_wire.log; echo "antenna: the long wire failed, but not on Metal2"; exit 1; }
	@head -c 3000 $(ANTENNA_BAD)/antenna_bad.lyrdb > $(ANTENNA_BAD)/cut.lyrdb
	@echo "antenna: judging a report cut short, expected to fail"
	@if python3 scripts/antenna_report.py --metal-ratio $(ANTENNA_METAL_RATIO) --via-ratio $(ANTENNA_VIA_RATIO) \
	  --report antenna_bad=$(ANTENNA_BAD)/cut.lyrdb > $(ANTENNA_BAD)/cut.log 2>&1; then \
	  cat $(ANTENNA_BAD)/cut.log; echo "antenna: a report cut short passed"; exit 1; \
	fi
	@grep -m 1 'FAIL .*not a report database' $(ANTENNA_BAD)/cut.log
	@echo "antenna: the long wire and the cut report are both rejected, as they must be"
