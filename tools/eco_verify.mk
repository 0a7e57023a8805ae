# Equivalence of an ECO netlist

ifndef ECO_VERIFY_MK_INCLUDED
ECO_VERIFY_MK_INCLUDED := 1

ECO_EQUIV_THREADS ?= 4

# Prove a routed top netlist against the patched RTL
# The lanes and SRAMs are compared at their pins through their slow views. The job is the lane's: scan_en
# held at 0 and scan_out taken off both designs. scan_mode stays free, so the clock root multiplexers are
# proved in both positions.
# $(1): netlist, $(2): work folder, $(3): RTL files, $(4): libraries, $(5): synthesis stages
eco_equivalence = EQUIV_TOP=lsync_top EQUIV_NETLIST=$(1) EQUIV_STAGES=$(5) EQUIV_WORK=$(2) \
  EQUIV_RTL="$(3)" EQUIV_LIBS="$(4)" EQUIV_CLOCKS="clk_dev clk_mgmt scan_clk" \
  EQUIV_CONSTANTS="scan_en: 0" EQUIV_REMOVE=scan_out EQUIV_WALL_S=$(EQUIV_WALL_S) \
  EQUIV_THREADS=$(ECO_EQUIV_THREADS) tools/eqcheck/run.sh

# The checker's verdict line, a difference as opposed to no answer, and the line that names the output that differs
# $(1): log file (verdict) or work folder (output)
ECO_EQUIV_DIFFERENCE := eqcheck job: FAIL (exit 1)
eco_equivalence_verdict = grep '^eqcheck job:' $(1)
eco_equivalence_output = grep -m 1 'Found difference for PO:' $(1)/eqcheck.log

endif
