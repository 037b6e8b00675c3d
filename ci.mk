-include tools/equiv.mk
-include flow/check.mk
-include flow/own_checks.mk

LEVELS := trg_matcher trg_top
CI := build/ci

# the furthest stage that each level reaches in CI
CI_LAYOUT_trg_matcher := final-trg_matcher
CI_LAYOUT_trg_top := route-trg_top

.PHONY: ci ci-lock ci-model ci-formal ci-function ci-backend ci-layout ci-early ci-floorplan ci-gate ci-equiv ci-own
.PHONY: $(addprefix ci-function-,$(LEVELS)) $(addprefix ci-early-,$(LEVELS))

# benches and mutants run beside the layout; the checks of the layout run one after another,
# since they share the layout's stage stamps
ci: ci-lock ci-model ci-formal
	$(MAKE) -j 2 ci-function ci-backend
	@echo "ci: every check passed"

ci-lock:
	signoff lock

ci-model:
	python3 -m pytest -q model

ci-formal:
	$(MAKE) formal-slot-pointer FORMAL=$(CI)/formal
	$(MAKE) formal-align-keep FORMAL=$(CI)/formal

ci-function:
	$(MAKE) ci-function-trg_matcher
	$(MAKE) ci-function-trg_top

ci-backend:
	$(MAKE) -j 1 ci-layout
	$(MAKE) -j 1 ci-early ci-floorplan ci-gate ci-equiv ci-own

ci-layout:
	$(MAKE) $(CI_LAYOUT_trg_matcher)
	$(MAKE) $(CI_LAYOUT_trg_top)

ci-early: $(addprefix ci-early-,$(LEVELS))

ci-floorplan:
	$(MAKE) check-floorplan-trg_matcher check-floorplan-trg_top

ci-gate:
	$(MAKE) check-flow-trg_matcher check-flow-trg_top

ci-equiv:
	$(MAKE) equiv-trg_matcher equiv-trg_top

ci-own:
	$(MAKE) reset-check scan-shift utilization hold-area

define level_checks
ci-function-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI)/$(1)/function

ci-early-$(1):
	signoff run signoff/$(1).toml --early build/$(1)/place/place.def -j 4 --out $(CI)/$(1)/early
endef

$(foreach level,$(LEVELS),$(eval $(call level_checks,$(level))))

# layout picture of the README, from the top's merged stream before fill
PICTURE_GDS ?= build/trg_top/final/trg_top.gds
doc/layout.png: scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_GDS) $(PLATFORM_DIR)/sg13g2.lyp $(abspath $@) 560

# hand-off views of the block and its partition
.PHONY: handoff signoff signoff-own
handoff:
	$(MAKE) handoff-trg_matcher
	$(MAKE) handoff-trg_top

# the whole sign-off: both levels built to GDS, the partition judged before the top, then the project's own checks
# Sign-off judges the filled streams, and the top's run reads the partition's verdict on the same file.
# SIGNOFF_FLAGS=--release judges both levels by the release bars.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) final-trg_matcher fill-trg_matcher
	signoff run signoff/trg_matcher.toml -j 6 $(SIGNOFF_FLAGS)
	$(MAKE) route-trg_top gds-trg_top fill-trg_top
	signoff run signoff/trg_top.toml -j 6 $(SIGNOFF_FLAGS)
	$(MAKE) signoff-own

# the timing sessions of the flat block take minutes each, so they run four at a time
signoff-own:
	$(MAKE) -k -j 4 flat-timing; status=$$?; \
	  $(MAKE) -k -j 4 clock-report-trg_top hold-area utilization scan-shift reset-check coupling-check handoff-check && exit $$status
