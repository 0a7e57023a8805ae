# Tool commands of the project's own checks

ifndef CHECKS_TOOLS_INCLUDED
CHECKS_TOOLS_INCLUDED := 1

CHECK_THREADS ?= 4

# Flat timing and the clock report
CHECK_TIMER_RUN = laypnr -threads $(CHECK_THREADS) -no_splash -exit

# Scan shift simulation
# The kit's cell models are run without their specify blocks, whose checks all have zero limits.
CHECK_SIM_RUN = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify

# $(1): work folder holding chains.svh, $(2): defines, $(3): sources
check_simulate = $(CHECK_SIM_RUN) --cache $(1)/cache -DFUNCTIONAL $(foreach name,$(2),-D$(name)) +incdir+$(1) \
  $(3) --top scan_shift_tb

endif
