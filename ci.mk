# Release 2.5 is built from this tree. The signed-off releases are built from their own commits.
RELEASE ?= 2.5
RELEASE_COMMIT_1.0 := 705ff15a0a02d27dcbc94fdb0dfc2ca4b2b1e41e
RELEASE_COMMIT_1.1 := bf65f4d8e0d1fe01c615e8c2fdd519ae9cb34cae
RELEASE_COMMIT_2.0 := c6b46e6516c2eeca1797b76bd6c0efe2a4323f29
RELEASE_COMMIT_2.1 := c35499485a1f9b7fe6c029854ff771355a3c3b76
RELEASE_COMMIT_2.2 := 4f961edd0e5228718b50e2872d018948d6d5e4a2
RELEASE_COMMIT_2.3 := 194a140f3ce42d7072dacefd6c08f04fc61ac8d0
RELEASE_COMMIT_2.4 := 898d87ea4098e80462aa4570ed7a670f4c840b74
ifeq ($(filter 2.5 2.4 2.3 2.2 2.1 2.0 1.0 1.1,$(RELEASE)),)
$(error RELEASE is 2.5, 2.4, 2.3, 2.2, 2.1, 2.0, 1.0 or 1.1, not $(RELEASE))
endif

# Release 2.5 is built from this tree: release 2.0's partition, as its RTL is unchanged, and a top
# laid out from this tree's RTL by the top's flow, both filled by this tree's fill script.
TOP_SIGNOFF := signoff/trg_top.toml
TOP_LAYOUT := build/trg_top

-include tools/equiv.mk
-include flow/check.mk
-include flow/own_checks.mk

LEVELS := trg_matcher trg_top
CI := build/ci

# parts of CI that run side by side, and the jobs of each level's bench, coverage and mutants
CI_PARTS := 8
CI_FUNCTION_JOBS_trg_matcher := 4
CI_FUNCTION_JOBS_trg_top := 6

CI_PART_NAMES := lock model formal reset $(addprefix function-,$(LEVELS)) $(addprefix layout-,$(LEVELS)) \
	$(addprefix checks-,$(LEVELS)) own
.PHONY: ci ci-parts $(addprefix ci-,$(CI_PART_NAMES)) $(addprefix ci-early-,$(LEVELS))

# The benches, mutants and property checks need no layout, so they run beside it from the start, the
# top's mutants first, as they take longest. Each level's layout is built by a make of its own, and
# the checks that read it start when it is done. No two makes read one level's stage stamps at once,
# since every make that reads a stamp writes it again.
ci:
	$(MAKE) -k -j $(CI_PARTS) ci-parts
	@echo "ci: every check passed"

ci-parts: ci-function-trg_top ci-function-trg_matcher ci-layout-trg_matcher ci-lock ci-model ci-formal ci-reset \
	ci-checks-trg_matcher ci-checks-trg_top ci-own

# time of each part
ci_start = @mkdir -p $(CI)/time && date +%s > $(CI)/time/$@
ci_done = @echo "ci: $@ passed in $$(( $$(date +%s) - $$(cat $(CI)/time/$@) )) s"

ci-lock:
	$(ci_start)
	signoff lock
	$(ci_done)

ci-model:
	$(ci_start)
	python3 -m pytest -q model
	$(ci_done)

ci-formal:
	$(ci_start)
	$(MAKE) -j 1 formal-slot-pointer formal-align-keep FORMAL=$(CI)/formal
	$(ci_done)

ci-reset:
	$(ci_start)
	$(MAKE) -j 1 reset-check
	$(ci_done)

ci-layout-trg_matcher:
	$(ci_start)
	$(MAKE) -j 1 final-trg_matcher
	$(ci_done)

ci-layout-trg_top: ci-layout-trg_matcher
	$(ci_start)
	$(MAKE) -j 1 route-trg_top
	$(ci_done)

# early sign-off, floorplan and scan check, flow gate and equivalence of each level's layout, then its
# filled stream and the kit's filler rules on it
# The top's stream merges the partition's filled one, so the top's checks follow the partition's.
ci-checks-trg_matcher: ci-layout-trg_matcher
ci-checks-trg_top: ci-layout-trg_top ci-checks-trg_matcher
ci-checks-trg_matcher ci-checks-trg_top: ci-checks-%:
	$(ci_start)
	$(MAKE) -k -j 1 ci-early-$* check-floorplan-$* check-flow-$* equiv-$* ci-fill-$*
	$(ci_done)

.PHONY: ci-fill-trg_matcher ci-fill-trg_top
ci-fill-trg_matcher:
	$(MAKE) fill-trg_matcher
	$(MAKE) fill-drc-trg_matcher

ci-fill-trg_top:
	$(MAKE) gds-trg_top fill-trg_top
	$(MAKE) fill-drc-trg_top

ci-own: ci-layout-trg_top
	$(ci_start)
	$(MAKE) -k -j 1 scan-shift utilization hold-area
	$(ci_done)

SIGNOFF_CONFIG_trg_matcher := signoff/trg_matcher.toml
SIGNOFF_CONFIG_trg_top := $(TOP_SIGNOFF)
LAYOUT_ROOT_trg_matcher := build/trg_matcher
LAYOUT_ROOT_trg_top := $(TOP_LAYOUT)

define level_checks
ci-function-$(1):
	$$(ci_start)
	signoff run $(SIGNOFF_CONFIG_$(1)) --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS_$(1)) --out $(CI)/$(1)/function
	$$(ci_done)

ci-early-$(1):
	signoff run $(SIGNOFF_CONFIG_$(1)) --early $(LAYOUT_ROOT_$(1))/place/place.def -j 4 --out $(CI)/$(1)/early
endef

$(foreach level,$(LEVELS),$(eval $(call level_checks,$(level))))

# layout picture of the README, from the top's merged stream before fill
PICTURE_GDS ?= $(TOP_LAYOUT)/final/trg_top.gds
doc/layout.png: scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_GDS) $(PLATFORM_DIR)/sg13g2.lyp $(abspath $@) 560

# hand-off views of the block and its partition
.PHONY: handoff signoff signoff-own signoff-trg_matcher signoff-build-trg_top release-tree release-defs
handoff:
	$(MAKE) handoff-trg_matcher
	$(MAKE) handoff-trg_top

# the whole sign-off of release 2.5: both levels built to GDS, the partition judged while the top is
# built, then the top, then the project's own checks on the same layouts
# Sign-off judges the filled streams, and the top's run reads the partition's verdict on the same file.
# SIGNOFF_FLAGS=--release judges both levels by the release bars.
SIGNOFF_FLAGS ?=

ifeq ($(RELEASE),2.5)
signoff:
	$(MAKE) final-trg_matcher fill-trg_matcher
	$(MAKE) -j 2 signoff-trg_matcher signoff-build-trg_top
	signoff run $(TOP_SIGNOFF) -j 6 $(SIGNOFF_FLAGS)
	$(MAKE) signoff-own
else
signoff: release-tree
	$(release_make) signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'
endif

signoff-trg_matcher:
	signoff run signoff/trg_matcher.toml -j 6 $(SIGNOFF_FLAGS)

signoff-build-trg_top:
	$(MAKE) route-trg_top gds-trg_top fill-trg_top

# the timing sessions of the flat block take minutes each, so they run four at a time
# The clock report reads the routed top.
signoff-own:
	$(MAKE) -k -j 4 flat-timing; status=$$?; \
	  $(MAKE) -k -j 4 clock-report-trg_top hold-area utilization scan-shift reset-check coupling-check handoff-check latency \
	  fill-drc fill-drc-places \
	  CLOCK_REPORT_DB=$(TOP_LAYOUT)/final/trg_top.odb && exit $$status

# A signed-off release is built and judged in a worktree of its own commit, by that commit's
# makefiles, flow scripts, RTL and bench cases.
RELEASE_TREE := build/release/$(RELEASE)
RELEASE_COMMIT := $(RELEASE_COMMIT_$(RELEASE))

# The release's make starts from a clean environment: what this tree's makefiles and command line
# set or export is taken out. THREADS is left to the release's own default (8), since a value from
# the command line would also override the thread counts that its makefiles pin on single stages.
release_unset = MAKEFLAGS MFLAGS MAKELEVEL THREADS \
	$(foreach name,$(.VARIABLES),$(if $(filter file override command line,$(origin $(name))),$(name)))
release_make = env $(foreach name,$(sort $(release_unset)),-u '$(name)') $(MAKE) -C $(RELEASE_TREE) RELEASE=$(RELEASE)

release-tree:
	@test -n '$(RELEASE_COMMIT)' || { echo "release-tree: release $(RELEASE) is the main tree"; exit 1; }
	if [ "$$(git -C $(RELEASE_TREE) rev-parse --show-toplevel 2> /dev/null)" != "$$(realpath -m $(RELEASE_TREE))" ]; then \
	  rm -rf $(RELEASE_TREE) && mkdir -p $(dir $(RELEASE_TREE)) && git worktree add -f --detach $(RELEASE_TREE) $(RELEASE_COMMIT); \
	fi
	@test -z "$$(git -C $(RELEASE_TREE) status --porcelain)" || { echo "release-tree: $(RELEASE_TREE) has changes"; exit 1; }
	git -C $(RELEASE_TREE) checkout -q --detach $(RELEASE_COMMIT)
	@echo "release-tree: $(RELEASE_TREE) at $$(git -C $(RELEASE_TREE) rev-parse --short HEAD)"

# the final DEFs of a release, by the steps of its own make signoff, and their sums
# Release 1.1 is built on release 1.0's layouts, so both are listed.
release-defs: release-tree
ifneq ($(filter 1.0 2.0 2.1 2.2 2.3 2.4,$(RELEASE)),)
	$(release_make) final-trg_matcher
	$(release_make) route-trg_top
else ifeq ($(RELEASE),1.1)
	$(release_make) final-trg_matcher
	$(release_make) -j 2 signoff-matcher-eco-build route-trg_top
	$(release_make) signoff-top-eco-build
endif
	cd $(RELEASE_TREE) && sha256sum $$(find build -path '*/final/*.def' | sort)
