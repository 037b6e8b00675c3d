# Release 1.1 is the layouts of release 1.0 with the ECOs of both levels on them, and the own
# checks and hand-off read the ECO layouts. RELEASE=1.0 builds and judges release 1.0 alone.
RELEASE ?= 1.1
ifeq ($(RELEASE),1.0)
RELEASE_ROOT := build
RELEASE_RTL := rtl
else ifeq ($(RELEASE),1.1)
RELEASE_ROOT := build/eco
RELEASE_RTL := build/eco/source/rtl
else
$(error RELEASE is 1.0 or 1.1, not $(RELEASE))
endif
COUPLING_ROOT ?= $(RELEASE_ROOT)
ifeq ($(RELEASE),1.1)
CLOCK_REPORT_DB := build/eco/trg_top/final/trg_top.odb
endif

-include tools/equiv.mk
-include flow/check.mk
-include flow/own_checks.mk

LEVELS := trg_matcher trg_top
CI := build/ci

# the furthest stage that each level reaches in CI
CI_LAYOUT_trg_matcher := final-trg_matcher
CI_LAYOUT_trg_top := route-trg_top

.PHONY: ci ci-lock ci-model ci-formal ci-function ci-backend ci-layout ci-early ci-floorplan ci-gate ci-equiv ci-own
.PHONY: ci-function-trg_top_eco $(addprefix ci-function-,$(LEVELS)) $(addprefix ci-early-,$(LEVELS))

# benches and mutants run beside the layout; the checks of the layout run one after another,
# since they share the layout's stage stamps
ci: ci-lock ci-model ci-formal
	$(MAKE) -j 2 ci-function ci-backend
	@echo "ci: every check passed"

ci-lock:
	signoff lock

# the model of release 1.0 and, in the patched copy, that of release 1.1
ci-model:
	python3 -m pytest -q model
	$(MAKE) eco-source
	cd build/eco/source && python3 -m pytest -q model

ci-formal:
	$(MAKE) formal-slot-pointer FORMAL=$(CI)/formal
	$(MAKE) formal-align-keep FORMAL=$(CI)/formal
	$(MAKE) eco-source
	$(MAKE) formal-align-keep FORMAL=$(CI)/formal_eco ALIGN_KEEP_RTL=build/eco/source/rtl
	$(MAKE) formal-eco-restructure FORMAL=$(CI)/formal

ci-function:
	$(MAKE) ci-function-trg_matcher
	$(MAKE) ci-function-trg_top
	$(MAKE) ci-function-trg_top_eco

# the top's bench, coverage and mutants on release 1.1's patched RTL and bench cases
ci-function-trg_top_eco:
	$(MAKE) eco-source
	signoff run signoff/trg_top_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI)/trg_top_eco/function

ci-backend:
	$(MAKE) -j 1 ci-layout
	$(MAKE) -j 1 ci-early ci-floorplan ci-gate ci-equiv ci-own

ci-layout:
	$(MAKE) $(CI_LAYOUT_trg_matcher)
	$(MAKE) $(CI_LAYOUT_trg_top)
	$(MAKE) route-eco-trg_matcher

ci-early: $(addprefix ci-early-,$(LEVELS))

ci-floorplan:
	$(MAKE) check-floorplan-trg_matcher check-floorplan-trg_top

ci-gate:
	$(MAKE) check-flow-trg_matcher check-flow-trg_top

ci-equiv:
	$(MAKE) equiv-trg_matcher equiv-trg_top

# the layout checks read the 1.0 layouts that CI builds, and the reset check runs on both releases' RTL
ci-own:
	$(MAKE) reset-check scan-shift utilization hold-area RELEASE=1.0
	$(MAKE) eco-source
	$(MAKE) reset-check RELEASE=1.1 RESET_CHECK=$(CI)/reset_check_1.1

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
# SIGNOFF_FLAGS=--release judges both levels by the release bars. Release 1.1 builds the 1.0
# databases first, as the ECOs start from them, then the partition's ECO and the top's on it.
SIGNOFF_FLAGS ?=
ECO_MATCHER_TARGETS ?= eco-trg_matcher fill-eco-trg_matcher views-eco-trg_matcher
ECO_MATCHER_OUTPUTS := ECO_MATCHER_VIEWS=build/eco/trg_matcher/views ECO_MATCHER_GDS=build/eco/trg_matcher/fill/trg_matcher.gds
signoff:
ifeq ($(RELEASE),1.0)
	$(MAKE) final-trg_matcher fill-trg_matcher
	signoff run signoff/trg_matcher.toml -j 6 $(SIGNOFF_FLAGS)
	$(MAKE) route-trg_top gds-trg_top fill-trg_top
	signoff run signoff/trg_top.toml -j 6 $(SIGNOFF_FLAGS)
else
	$(MAKE) final-trg_matcher fill-trg_matcher views-trg_matcher
	$(MAKE) -j 2 signoff-matcher-eco-build route-trg_top
	$(MAKE) -j 2 signoff-matcher-eco signoff-top-eco-build
	signoff run signoff/trg_top_eco.toml -j 6 $(SIGNOFF_FLAGS)
endif
	$(MAKE) signoff-own RELEASE=$(RELEASE)

# Release 1.1 runs the partition's ECO beside the top's 1.0 layout, and the partition's sign-off
# beside the top's ECO, which needs only the partition's views and stream.
.PHONY: signoff-matcher-eco-build signoff-matcher-eco signoff-top-eco-build
signoff-matcher-eco-build:
	$(MAKE) $(ECO_MATCHER_TARGETS)

signoff-matcher-eco:
	signoff run signoff/trg_matcher_eco.toml -j 6 $(SIGNOFF_FLAGS)

signoff-top-eco-build:
	$(MAKE) eco-trg_top gds-eco-trg_top fill-eco-trg_top views-eco-trg_top $(ECO_MATCHER_OUTPUTS)

# the timing sessions of the flat block take minutes each, so they run four at a time
signoff-own:
	$(MAKE) -k -j 4 flat-timing; status=$$?; \
	  $(MAKE) -k -j 4 clock-report-trg_top hold-area utilization scan-shift reset-check coupling-check handoff-check && exit $$status
