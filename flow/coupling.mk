# coupled glitches on the reset trees and clock nets of each level's routed layout, against the
# bar that the plan derives
COUPLING := build/own_checks/coupling
COUPLING_BAR := 0.40
COUPLING_THREADS ?= 4
COUPLING_LEVELS := trg_matcher trg_top

# the layouts in build/ unless another folder is given
COUPLING_ROOT ?= build
COUPLING_DATABASE_trg_matcher ?= $(COUPLING_ROOT)/trg_matcher/final/trg_matcher.odb
COUPLING_DATABASE_trg_top ?= $(COUPLING_ROOT)/trg_top/final/trg_top.odb
COUPLING_SPEF_trg_matcher ?= $(COUPLING_ROOT)/trg_matcher/final/trg_matcher
COUPLING_SPEF_trg_top ?= $(COUPLING_ROOT)/trg_top/final/trg_top
COUPLING_VIEWS ?= $(COUPLING_ROOT)/trg_matcher/views

COUPLING_SDC_trg_matcher := constraints/trg_matcher.sdc
COUPLING_SDC_trg_top = $(TOP_FLOW_SDC)
COUPLING_SETTINGS_trg_matcher :=
COUPLING_SETTINGS_trg_top = $(TOP_SETTINGS)

# The partition's view gives rst_n no recovery check, since the synchronizer inside takes it.
COUPLING_BLOCK_RESETS_trg_matcher :=
COUPLING_BLOCK_RESETS_trg_top := trg_matcher/rst_n

.PHONY: coupling-check $(addprefix coupling-check-,$(COUPLING_LEVELS))
coupling-check: $(addprefix coupling-check-,$(COUPLING_LEVELS))

coupling-check-trg_top: TOP_MATCHER_VIEWS = $(COUPLING_VIEWS)
coupling-check-trg_matcher coupling-check-trg_top: THREADS = $(COUPLING_THREADS)
coupling-check-trg_matcher coupling-check-trg_top: coupling-check-%:
	@for file in $(COUPLING_DATABASE_$*) $(foreach corner,$(CORNERS),$(COUPLING_SPEF_$*)_$(corner).spef); do \
	  test -s $$file || { echo "coupling-check: no $$file"; exit 1; }; \
	done
	mkdir -p $(COUPLING)
	rm -f $(COUPLING)/$*.rpt
	env $(COUPLING_SETTINGS_$*) LEVEL=$* INPUT=$(COUPLING_DATABASE_$*) SDC=$(COUPLING_SDC_$*) SPEF_PREFIX=$(COUPLING_SPEF_$*) \
	  COUPLING_BAR=$(COUPLING_BAR) ASYNC_LIBERTY='$(firstword $(SLOW_LIB_FILES))' BLOCK_RESET_PINS='$(COUPLING_BLOCK_RESETS_$*)' \
	  OUT=$(COUPLING)/$*.rpt \
	  $(LAYOUT) -log $(COUPLING)/$*.log scripts/coupling_check.tcl \
	  > /dev/null || { tail -5 $(COUPLING)/$*.log; echo "coupling-check: $* did not run to its end"; exit 1; }
	@test -s $(COUPLING)/$*.rpt || { echo "coupling-check: $* wrote no report"; exit 1; }
	@sed -n '1,4p;$$p' $(COUPLING)/$*.rpt
	@python3 scripts/own_pending.py $(COUPLING)/$*.rpt --key $*/coupling-check --verdict '^coupling check: '
