# Rebuild of release 1.3

# The list holds the SHA-256 of the seven layouts' final.def as the run record "017: release 1.3, the register
# port ECO signed off on both grades" gives them in its section Earlier layouts unchanged. It was typed from that
# table, so no build writes it. Its paths start at build/, so the rebuild must keep BUILD_ROOT.
REBUILD_LIST := runs/017_layouts.sha256
REBUILD_DIR := $(BUILD_ROOT)/rebuild

# Each step is a make of its own, so the top reads the views of the routed lane: LANE_VIEW_SOURCE is set when
# make reads the files, and the lane's final.odb exists by then. The sysref ECO is release 1.1's, which has no
# 200 MHz grade.
REBUILD_STEPS := lane-route top-route eco-sysref-count eco-port-count \
  GRADE=200:lane-route GRADE=200:top-route GRADE=200:eco-port-count

# The layouts depend on the thread counts, so the rebuild runs only on the defaults that the release was built
# with (8 at 180 MHz, 7 in the grade, 4 for the top's stages), and without a respin.
REBUILD_CHANGED := $(if $(GRADE),GRADE) $(if $(RESPIN),RESPIN) \
  $(foreach variable,TOOL_THREADS TOP_THREADS BUILD_ROOT,$(if $(filter file,$(origin $(variable))),,$(variable)))

# Compare the layouts with the list
# sha256sum prints one line for each layout. A missing file also gets a line on stderr, which is dropped.
# $(1): list
define rebuild_compare
output=$$(sha256sum --check --strict $(1) 2>&1); status=$$?; \
echo "$$output" | grep -v ': No such file or directory$$'; \
layouts=$$(grep -c . $(1)); equal=$$(echo "$$output" | grep -c ': OK$$'); \
if [ $$status -eq 0 -a $$equal -eq $$layouts ]; then \
  echo "rebuild: all $$layouts layouts equal the release's"; \
else \
  echo "rebuild: $$(( layouts - equal )) of $$layouts layouts differ from the release's or are missing"; false; \
fi
endef

.PHONY: rebuild-1.3 rebuild-1.3-check rebuild-1.3-check-bad

# Build the layouts in turn
# A failed step stops the builds, since every later step reads its result, and the comparison still runs.
rebuild-1.3:
	@test -z "$(strip $(REBUILD_CHANGED))" || \
	  { echo "rebuild: $(strip $(REBUILD_CHANGED)) must keep the defaults of the release"; exit 1; }
	@total=$$(date +%s); failed=""; \
	for step in $(REBUILD_STEPS); do \
	  arguments=$$(echo $$step | tr ':' ' '); \
	  if [ -n "$$failed" ]; then echo "rebuild: $$arguments skipped"; continue; fi; \
	  echo "rebuild: $$arguments"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$arguments || failed="$$arguments"; \
	  echo "rebuild: $$arguments took $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "rebuild: the builds took $$(( $$(date +%s) - total )) s"; \
	$(call rebuild_compare,$(REBUILD_LIST)) || failed="$${failed:-the comparison}"; \
	if [ -n "$$failed" ]; then echo "rebuild: release 1.3 FAIL in $$failed"; exit 1; fi; \
	echo "rebuild: release 1.3 rebuilt byte for byte"

# Compare only
rebuild-1.3-check:
	@$(call rebuild_compare,$(REBUILD_LIST))

# Change one digit of the first sum
# The comparison must fail on that layout alone. A missing layout makes the twin fail, since then it proves
# nothing.
rebuild-1.3-check-bad:
	@mkdir -p $(REBUILD_DIR)
	@awk 'NR == 1 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } { print }' \
	  $(REBUILD_LIST) > $(REBUILD_DIR)/layouts_bad.sha256
	@changed=$$(awk 'NR == 1 { print $$2 }' $(REBUILD_DIR)/layouts_bad.sha256); \
	echo "rebuild: checking a list with one digit changed for $$changed, expected to fail"; \
	if ( $(call rebuild_compare,$(REBUILD_DIR)/layouts_bad.sha256) ) > $(REBUILD_DIR)/layouts_bad.log; then \
	  cat $(REBUILD_DIR)/layouts_bad.log; echo "rebuild: a changed sum passed"; exit 1; \
	fi; \
	cat $(REBUILD_DIR)/layouts_bad.log; \
	if ! grep -q -x "$$changed: FAILED" $(REBUILD_DIR)/layouts_bad.log \
	  || [ $$(grep -c ': OK$$' $(REBUILD_DIR)/layouts_bad.log) -ne $$(( $$(grep -c . $(REBUILD_LIST)) - 1 )) ]; then \
	  echo "rebuild: the twin did not fail on the changed sum alone"; exit 1; \
	fi; \
	echo "rebuild: the changed sum is found, as it must be"
