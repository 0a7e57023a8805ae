# Ugento-LSYNC build

PDK_ROOT ?= /opt/pdk
BUILD ?= build

.PHONY: all
all: signoff

-include tools/tools.mk
-include tb/tb.mk
-include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk
-include flow/top.mk
-include flow/handoff.mk
-include scripts/own_checks.mk
-include scripts/views.mk
-include scripts/antenna.mk
-include flow/eco.mk
-include eco/sysref_count/eco.mk
-include eco/sysref_count/verify.mk
-include tests/clock_spacing/clock_spacing.mk
