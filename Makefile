# Ugento-LSYNC build

PDK_ROOT ?= /opt/pdk

# Speed grade
# Without GRADE the build is release 1.1 at 180 MHz. GRADE=200 builds the 200 MHz grade of release 1.2 from the
# same scripts, with its own constraints, settings and sign-off configurations, in a build folder of its own.
GRADE ?=
ifneq ($(filter-out 200,$(GRADE)),)
  $(error GRADE=$(GRADE) is no speed grade of this block: leave it empty for 180 MHz or give 200)
endif
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))

# Respin
# RESPIN names a full-layer layout built from patched copies of the sources, with its own settings, levels and
# sign-off configurations, in a build folder of its own. RESPIN=r2 builds release 2.0, the respin at 180 MHz
# with spare cells, from release 1.3's sources. RESPIN=r21 builds release 2.1, the same layout with the code
# error run correction. GRADE=200 RESPIN=r14 builds release 1.4, the 200 MHz grade of release 1.3 laid out
# again with that correction. Each reads the constraints of its grade.
RESPIN ?=
ifneq ($(filter-out r2 r21 r14,$(RESPIN)),)
  $(error RESPIN=$(RESPIN) is no respin of this block: leave it empty or give r2, r21 or r14)
endif
ifeq ($(RESPIN),r14)
  ifneq ($(GRADE),200)
    $(error release 1.4 is a 200 MHz grade: give GRADE=200 RESPIN=r14)
  endif
else ifneq ($(GRADE),)
  ifneq ($(RESPIN),)
    $(error releases 2.0 and 2.1 have no speed grade: give GRADE or RESPIN, not both)
  endif
endif

# Sources of a respin
# Release 2.0 holds the SYSREF counter and the register port correction, and releases 2.1 and 1.4 also the
# code error run correction, each patched into a copy of the sources.
RESPIN_SOURCES := $(if $(filter r21 r14,$(RESPIN)),ECO_RUN,ECO_PORT)
RESPIN_FULL_RTL = $($(RESPIN_SOURCES)_FULL_RTL)
RESPIN_RTL = $($(RESPIN_SOURCES)_RTL)
RESPIN_BENCH_SOURCES = $($(RESPIN_SOURCES)_BENCH_SOURCES)
RESPIN_SOURCE_BUILD = $($(RESPIN_SOURCES)_BUILD)
RESPIN_SOURCE_STAMP = $($(RESPIN_SOURCES)_STAMP)
RESPIN_SOURCE_TARGET := $(if $(filter r21 r14,$(RESPIN)),eco-run-source,eco-port-source)
RESPIN_RELEASE := $(if $(filter r2,$(RESPIN)),2.0,$(if $(filter r21,$(RESPIN)),2.1,$(if $(filter r14,$(RESPIN)),1.4)))

LEVEL_SUFFIX := $(GRADE_SUFFIX)$(if $(RESPIN),_$(RESPIN))
BUILD_ROOT ?= build
BUILD := $(BUILD_ROOT)$(if $(GRADE),/grade_$(GRADE))$(if $(RESPIN),/$(RESPIN))

# A grade runs on 7 threads, so that make -j2 signoff fills the machine's 15 cores with release 1.1's 8.
ifneq ($(GRADE),)
  TOOL_THREADS ?= 7
endif

# Levels and their constraints
# Each level of a grade has constraints/LEVEL.func.sdc and constraints/LEVEL.shift.sdc, which take the periods
# from the grade table. The clk_dev period is read from that table as well. A respin's levels read the
# constraints of the grade that they are built for.
LANE_LEVEL := lsync_lane$(LEVEL_SUFFIX)
TOP_LEVEL := lsync_top$(LEVEL_SUFFIX)
CLK_DEV_PERIOD := $(shell awk '$$1 == "$(or $(GRADE),180)" { gsub(/[{}]/, ""); for (i = 2; i < NF; i++) if ($$i == "clk_dev") print $$(i + 1) }' constraints/lsync_clocks.sdc)
ifeq ($(CLK_DEV_PERIOD),)
  $(error the grade table in constraints/lsync_clocks.sdc gives no clk_dev period for grade $(or $(GRADE),180))
endif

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
-include eco/register_port/eco.mk
-include eco/error_run/eco.mk
-include eco/aligning_edge/eco.mk
-include eco/trial_spare/eco.mk
-include tests/clock_spacing/clock_spacing.mk
-include tb/grade_checks.mk
-include scripts/spares.mk
-include scripts/rebuild.mk
