# bound of the coupled glitch on the reset trees of each level's routed layout, from the extracted coupling,
# against the bar that the plan derives; the router's estimate is printed beside it
COUPLING := build/own_checks/coupling
COUPLING_BAR := 0.40
COUPLING_THREADS ?= 4
COUPLING_LEVELS := trg_matcher trg_top
COUPLING_CORNERS := slow typ fast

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

# holding resistance, pin capacitance and fastest edges come from the fast corner's Liberty, and
# input ports are held by the constraints' driving cell
COUPLING_LIBERTY_trg_matcher = $(FAST_LIB_FILES)
COUPLING_LIBERTY_trg_top = $(FAST_LIB_FILES) $(COUPLING_VIEWS)/trg_matcher_fast.lib
COUPLING_PORT_DRIVER := sg13g2_buf_4

# The partition's view gives rst_n no recovery check, since the synchronizer inside takes it.
COUPLING_BLOCK_RESETS_trg_matcher :=
COUPLING_BLOCK_RESETS_trg_top := trg_matcher/rst_n

coupling_spefs = $(foreach corner,$(COUPLING_CORNERS),$(COUPLING_SPEF_$(1))_$(corner).spef)

.PHONY: coupling-check $(addprefix coupling-check-,$(COUPLING_LEVELS))
coupling-check: $(addprefix coupling-check-,$(COUPLING_LEVELS))

coupling-check-trg_top: TOP_MATCHER_VIEWS = $(COUPLING_VIEWS)
coupling-check-trg_matcher coupling-check-trg_top: THREADS = $(COUPLING_THREADS)
coupling-check-trg_matcher coupling-check-trg_top: coupling-check-%:
	@for file in $(COUPLING_DATABASE_$*) $(call coupling_spefs,$*); do \
	  test -s $$file || { echo "coupling-check: no $$file"; exit 1; }; \
	done
	mkdir -p $(COUPLING)
	rm -f $(COUPLING)/$*.nets $(COUPLING)/$*.rpt
	env $(COUPLING_SETTINGS_$*) LEVEL=$* INPUT=$(COUPLING_DATABASE_$*) SDC=$(COUPLING_SDC_$*) SPEF_PREFIX=$(COUPLING_SPEF_$*) \
	  ASYNC_LIBERTY='$(firstword $(SLOW_LIB_FILES))' BLOCK_RESET_PINS='$(COUPLING_BLOCK_RESETS_$*)' OUT=$(COUPLING)/$*.nets \
	  $(LAYOUT) -log $(COUPLING)/$*.log scripts/coupling_check.tcl \
	  > /dev/null || { tail -5 $(COUPLING)/$*.log; echo "coupling-check: $* did not run to its end"; exit 1; }
	-python3 scripts/coupling_bound.py --nets $(COUPLING)/$*.nets $(addprefix --liberty ,$(COUPLING_LIBERTY_$*)) \
	  --port-driver $(COUPLING_PORT_DRIVER) --bar $(COUPLING_BAR) --out $(COUPLING)/$*.rpt $(call coupling_spefs,$*)
	@test -s $(COUPLING)/$*.rpt || { echo "coupling-check: $* wrote no report"; exit 1; }
	@sed -n '1,5p;$$p' $(COUPLING)/$*.rpt
	@python3 scripts/own_pending.py $(COUPLING)/$*.rpt --key $*/coupling-check --verdict '^coupling check: '
