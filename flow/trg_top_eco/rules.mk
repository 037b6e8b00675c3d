# Release 2.1 of the top: the patched RTL, built from release 2.0's floorplan and flow into
# build/eco/trg_top, beside a link to release 2.0's partition. build/trg_top holds release 2.0, the
# start that the ECO attempts work on and that the sign-off's [frozen] table compares with.
ECO := build/eco
ECO_TOP := $(ECO)/trg_top
ECO_ATTEMPT := $(ECO)/attempt
ECO_SOURCE := $(ECO)/source
ECO_NAMES := $(ECO)/names
ECO_START := build/trg_top/final

# patched copy of the committed sources
ECO_PATCH ?= eco/trg_top.patch
ECO_COMMIT ?= HEAD
ECO_SOURCE_FOLDERS := rtl tb tests model
ECO_SOURCE_TREES := $(foreach folder,$(ECO_SOURCE_FOLDERS),$(shell git rev-parse --verify --quiet $(ECO_COMMIT):$(folder)))

# Release 2.0's RTL with names given to two of its signals, so that the nets that carry them
# in the routed netlist are found by value. It is checked equal to release 2.0's netlist.
ECO_NAMES_PATCH ?= eco/trg_top_names.patch

# points at which the patch takes over, in stages, and the kind of change: metal places the
# patch on the spare cells alone, functional places new cells
ECO_POINTS ?= eco/trg_top.points
ECO_KIND ?= functional
ifeq ($(filter metal functional,$(ECO_KIND)),)
$(error ECO_KIND is metal or functional, not $(ECO_KIND))
endif
ECO_CELLS_metal := spare
ECO_CELLS_functional := library
ECO_BIND_metal :=
ECO_BIND_functional := --new-cells

# the reset port nets are routed again with three times the spacing
ECO_SPACED_NETS := rst_n presetn
ECO_SPACED_RULE := *3

ECO_ATTEMPT_SCRIPTS = flow/trg_top_eco/$(ECO_KIND).tcl $(wildcard flow/common/*.tcl) flow/trg_top/modes.tcl flow/trg_top/diodes.tcl \
	$(TOP_CONFIG) $(LAYOUT_HOOKS)

.PHONY: eco-source eco-names patch-eco-attempt eco-attempt synth-eco-trg_top route-eco-trg_top build-eco-trg_top views-eco-trg_top \
	eco-release-root
eco-source: $(ECO)/source.patched
eco-names: $(ECO)/names.patched
patch-eco-attempt: $(ECO_ATTEMPT)/patch/edits.tcl
eco-attempt: $(ECO_ATTEMPT)/layout/trg_top.def

# the top of release 2.1 by release 2.0's own steps, from the patched RTL
ECO_TOP_MAKE = $(MAKE) TOP=$(ECO_TOP) TOP_RTL_FOLDER=$(ECO_SOURCE)/rtl
synth-eco-trg_top: $(ECO)/source.patched
	$(ECO_TOP_MAKE) synth-trg_top
route-eco-trg_top: $(ECO)/source.patched
	$(ECO_TOP_MAKE) route-trg_top
build-eco-trg_top: $(ECO)/source.patched eco-release-root
	$(ECO_TOP_MAKE) route-trg_top gds-trg_top fill-trg_top
views-eco-trg_top: $(ECO)/source.patched
	$(ECO_TOP_MAKE) views-trg_top

$(ECO)/source.sha: force
	@test -s $(ECO_PATCH) || { echo "eco: no patch $(ECO_PATCH)"; exit 1; }
	@test $(words $(ECO_SOURCE_TREES)) -eq $(words $(ECO_SOURCE_FOLDERS)) || { echo "eco: $(ECO_COMMIT) lacks one of $(ECO_SOURCE_FOLDERS)"; exit 1; }
	$(call stamp,$(ECO_PATCH),ECO_SOURCE_TREES)

# The patch is tried first, so that one that does not apply leaves no half-patched copy.
$(ECO)/source.patched: $(ECO)/source.sha
	rm -f $@
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	git archive $(ECO_COMMIT) $(ECO_SOURCE_FOLDERS) | tar -x -C $(ECO_SOURCE)
	patch -p1 --dry-run --batch --forward -d $(ECO_SOURCE) < $(ECO_PATCH) > /dev/null \
	  || { echo "eco: $(ECO_PATCH) does not apply to $(ECO_COMMIT)"; rm -rf $(ECO_SOURCE); exit 1; }
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH) | tee $@.log
	cp $< $@

$(ECO)/names.sha: force
	@test -s $(ECO_NAMES_PATCH) || { echo "eco: no patch $(ECO_NAMES_PATCH)"; exit 1; }
	$(call stamp,$(ECO_NAMES_PATCH),TOP_RTL_TREE)

$(ECO)/names.patched: $(ECO)/names.sha
	rm -f $@
	rm -rf $(ECO_NAMES) && mkdir -p $(ECO_NAMES)
	git archive $(ECO_COMMIT) rtl | tar -x -C $(ECO_NAMES)
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_NAMES) < $(ECO_NAMES_PATCH) | tee $@.log
	cp $< $@

# The named RTL must equal release 2.0's routed netlist, or the points are not what they say.
# Then the patch logic: the roots of each point's old function hand their loads to its new
# function, and flops that still differ get cones of their own.
ECO_LIBERTY_typ := $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_LIBERTY_slow := $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib

# ECO attempts on release 2.0's routed database, kept so that their runs can be repeated (runs
# trg_top/047 and 048): the patch logic at named points, bound to spare cells (ECO_KIND=metal) or
# placed as new cells (ECO_KIND=functional), and the layout with its timing.
$(ECO_ATTEMPT)/patch/inputs.sha: $(ECO)/source.patched $(ECO)/names.patched force
	$(call stamp,$(ECO)/source.patched $(ECO)/names.patched $(ECO_START)/trg_top.v $(ECO_POINTS) $(ECO_START)/trg_top.def \
	  scripts/eco/netmatch.py scripts/eco/rectify.py scripts/eco/reference.tcl scripts/eco/spare_map.v scripts/eco/netmatch_allowed.txt \
	  scripts/eco/bind_spares.py $(ECO_LIBERTY_typ) $(ECO_LIBERTY_slow),ECO_KIND)

$(ECO_ATTEMPT)/patch/edits.tcl: $(ECO_ATTEMPT)/patch/inputs.sha
	rm -rf $(@D)/names $(@D)/rectify && mkdir -p $(@D)
	python3 scripts/eco/netmatch.py check --netlist $(ECO_START)/trg_top.v --rtl $(ECO_NAMES)/rtl --out $(@D)/names \
	  --liberty $(ECO_LIBERTY_typ) > $(@D)/names.log 2>&1 || { tail -20 $(@D)/names.log; exit 1; }
	python3 scripts/eco/rectify.py --netlist $(ECO_START)/trg_top.v --rtl $(ECO_NAMES)/rtl --patched $(ECO_SOURCE)/rtl \
	  --points $(ECO_POINTS) --out $(@D)/rectify --cells $(ECO_CELLS_$(ECO_KIND)) --rounds 12 \
	  --liberty $(ECO_LIBERTY_typ) --slow-liberty $(ECO_LIBERTY_slow) 2>&1 | tee $(@D)/rectify.log
	@grep -q 'equals the patched RTL on fresh vectors' $(@D)/rectify.log || { echo "eco: the patch logic does not equal the patched RTL"; exit 1; }
	python3 scripts/eco/bind_spares.py --def $(ECO_START)/trg_top.def --patch $(@D)/rectify/patch.v --moves $(@D)/rectify/moves.json \
	  --edits $@.new --report $(@D)/bind.json $(ECO_BIND_$(ECO_KIND))
	mv $@.new $@

# the ECO on release 2.0's routed database, then the routed netlist and the parasitics of each
# corner, extracted as sign-off extracts them
$(ECO_ATTEMPT)/layout/inputs.sha: $(ECO_ATTEMPT)/patch/edits.tcl force
	$(call stamp,$< $(ECO_START)/trg_top.odb $(TOP_FLOW_SDC) $(TOP_SHIFT_SDC) $(TOP_MATCHER_LIBS) $(TOP_MATCHER_LEF) $(TOP_RCX_RULES) \
	  flow/trg_top/spef.tcl $(ECO_ATTEMPT_SCRIPTS),THREADS CORNERS ECO_KIND ECO_SPACED_NETS ECO_SPACED_RULE)

$(ECO_ATTEMPT)/layout/trg_top.def: $(ECO_ATTEMPT)/layout/inputs.sha
	env $(TOP_SETTINGS) INPUT=$(ECO_START)/trg_top.odb EDITS=$(ECO_ATTEMPT)/patch/edits.tcl SDC=$(TOP_FLOW_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) \
	  RCX_RULES=$(TOP_RCX_RULES) SPACED_NETS='$(ECO_SPACED_NETS)' SPACED_RULE='$(ECO_SPACED_RULE)' OUT=$(@D) \
	  $(LAYOUT) -log $(@D)/eco.log flow/trg_top_eco/$(ECO_KIND).tcl
	env $(TOP_SETTINGS) DEF=$@ MATCHER_LEF=$(TOP_MATCHER_LEF) RCX_RULES=$(TOP_RCX_RULES) OUT=$(@D) \
	openroad -no_splash -exit -threads $(THREADS) -log $(@D)/spef.log flow/trg_top/spef.tcl || { rm -f $@; exit 1; }

# The own checks and the hand-off read a release's two levels under one root: the partition of
# release 2.0, linked, and the top's ECO.
eco-release-root:
	@mkdir -p $(ECO)
	@test -L $(ECO)/trg_matcher || ln -sfn ../trg_matcher $(ECO)/trg_matcher
