TOP ?= build/trg_top
# The top is built from the RTL of a commit, HEAD unless named, and never from the work tree,
# where the RTL changes under the layout.
TOP_COMMIT ?= HEAD
# TOP_RTL_FOLDER names a folder to build from in place of the commit's rtl, as release 2.1 builds
# from the patched copy; its content's sum stands for the tree then.
TOP_RTL_FOLDER ?=
TOP_RTL_TREE := $(if $(TOP_RTL_FOLDER),$(shell cat $(TOP_RTL_FOLDER)/*.sv 2>/dev/null | sha256sum | cut -c1-40),$(shell git rev-parse --verify --quiet $(TOP_COMMIT):rtl))
TOP_RTL_COPY := $(TOP)/rtl_commit
TOP_NETLIST := $(TOP)/synth/trg_top.v
TOP_FLOW_SDC := constraints/trg_top_func.sdc
TOP_SHIFT_SDC := constraints/trg_top_shift.sdc
TOP_CONFIG ?= flow/trg_top/config.mk
TOP_SCRIPTS = $(wildcard flow/common/*.tcl) $(wildcard flow/trg_top/*.tcl) $(TOP_CONFIG) $(LAYOUT_HOOKS)

# The partition's abstract: its LEF and one Liberty file per corner.
TOP_MATCHER_VIEWS ?= build/trg_matcher/views
TOP_MATCHER_LEF = $(TOP_MATCHER_VIEWS)/trg_matcher.lef
TOP_MATCHER_LIBS = $(foreach corner,$(CORNERS),$(TOP_MATCHER_VIEWS)/trg_matcher_$(corner).lib)

# The level's settings and libraries are handed to its layout steps alone.
TOP_SETTINGS = $(shell sed -n "s/^export \([A-Z_]*\) := \(.*\)$$/\1='\2'/p" $(TOP_CONFIG)) \
	$(foreach corner,$(VIEW_CORNERS),$(call uppercase,$(corner))_LIB_FILES='$($(call uppercase,$(corner))_LIB_FILES) $(TOP_MATCHER_VIEWS)/trg_matcher_$(corner).lib')
uppercase = $(shell echo $(1) | tr a-z A-Z)

.PHONY: synth-trg_top floorplan-trg_top place-trg_top cts-trg_top repair-trg_top route-trg_top gds-trg_top clock-report-trg_top \
	views-trg_top
synth-trg_top: $(TOP_NETLIST)
floorplan-trg_top: $(TOP)/floorplan/floorplan.odb
place-trg_top: $(TOP)/place/place.def
cts-trg_top: $(TOP)/cts/cts.odb
repair-trg_top: $(TOP)/repair/repair.odb
route-trg_top: $(TOP)/final/trg_top.def
gds-trg_top: $(TOP)/final/trg_top.gds
views-trg_top: $(TOP)/views/trg_top.lef

# synthesis from a copy of the committed rtl folder, with the partition as a black box timed by its abstract
$(TOP)/synth/inputs.sha: force
	$(call stamp,$(TOP_FLOW_SDC) tools/synth.tcl $(SLOW_LIB_FILES) $(TOP_MATCHER_LIBS) $(TOP_MATCHER_LEF),TOP_RTL_TREE SYNTH_EFFORT SYNTH_DONT_USE THREADS)

$(TOP_NETLIST): SYNTH_TOP = trg_top
$(TOP_NETLIST): SYNTH_FILES = $(TOP_RTL_COPY)/trg_top.sv
$(TOP_NETLIST): SYNTH_LIBRARY_DIRS = $(TOP_RTL_COPY)
$(TOP_NETLIST): SYNTH_BLACKBOXES = trg_matcher
$(TOP_NETLIST): SYNTH_LIBS = $(SLOW_LIB_FILES) $(TOP_MATCHER_VIEWS)/trg_matcher_slow.lib
$(TOP_NETLIST): SYNTH_LEFS = $(CELL_LEF) $(SRAM_LEFS) $(TOP_MATCHER_LEF)
$(TOP_NETLIST): SYNTH_SDC = $(TOP_FLOW_SDC)
$(TOP_NETLIST): SYNTH_OUT = $(TOP)/synth
$(TOP_NETLIST): $(TOP)/synth/inputs.sha
	@test -n '$(TOP_RTL_TREE)' || { echo "synthesis: $(TOP_COMMIT) has no rtl folder"; exit 1; }
	rm -rf $(TOP_RTL_COPY) && mkdir -p $(TOP_RTL_COPY)
	$(if $(TOP_RTL_FOLDER),cp $(TOP_RTL_FOLDER)/*.sv $(TOP_RTL_COPY),git archive $(TOP_RTL_TREE) | tar -x -C $(TOP_RTL_COPY))
	$(SYNTHESIZE) 2>&1 | tee $(TOP)/synth/synth.log
	@test -s $@

# floorplan, power grid and scan flops
$(TOP)/floorplan/inputs.sha: $(TOP_NETLIST) force
	$(call stamp,$< $(TOP_FLOW_SDC) $(TOP_MATCHER_LEF) $(TOP_MATCHER_LIBS) $(TOP_SCRIPTS),THREADS CORNERS)

$(TOP)/floorplan/floorplan.odb: $(TOP)/floorplan/inputs.sha
	env $(TOP_SETTINGS) NETLIST=$(TOP_NETLIST) SDC=$(TOP_FLOW_SDC) MATCHER_LEF=$(TOP_MATCHER_LEF) OUT=$(@D) \
	$(LAYOUT) -log $(@D)/floorplan.log flow/trg_top/floorplan.tcl
	@test -s $@

# placement with scan stitching, timed at the slow corner alone
$(TOP)/place/inputs.sha: $(TOP)/floorplan/floorplan.odb force
	$(call stamp,$< $(TOP_FLOW_SDC) $(TOP_MATCHER_LIBS) $(TOP_SCRIPTS),THREADS CORNERS)

$(TOP)/place/place.def: $(TOP)/place/inputs.sha
	env $(TOP_SETTINGS) INPUT=$(TOP)/floorplan/floorplan.odb SDC=$(TOP_FLOW_SDC) OUT=$(@D) VIEW_CORNER=slow \
	$(LAYOUT) -log $(@D)/place.log flow/trg_top/place.tcl
	@test -s $@

# H-tree and the top's own clock tree, balanced at the slow corner
$(TOP)/cts/inputs.sha: $(TOP)/place/place.def force
	$(call stamp,$(TOP)/place/place.odb $(TOP_FLOW_SDC) $(TOP_MATCHER_LIBS) $(TOP_SCRIPTS),THREADS CORNERS)

$(TOP)/cts/cts.odb: $(TOP)/cts/inputs.sha
	env $(TOP_SETTINGS) INPUT=$(TOP)/place/place.odb SDC=$(TOP_FLOW_SDC) OUT=$(@D) VIEW_CORNER=slow \
	$(LAYOUT) -log $(@D)/cts.log flow/trg_top/htree.tcl
	@test -s $@

# setup and hold repair behind the tree, at both corners
$(TOP)/repair/inputs.sha: $(TOP)/cts/cts.odb force
	$(call stamp,$< $(TOP_FLOW_SDC) $(TOP_MATCHER_LIBS) $(TOP_SCRIPTS),THREADS CORNERS)

$(TOP)/repair/repair.odb: $(TOP)/repair/inputs.sha
	env $(TOP_SETTINGS) INPUT=$(TOP)/cts/cts.odb SDC=$(TOP_FLOW_SDC) OUT=$(@D) \
	$(LAYOUT) -log $(@D)/repair.log flow/trg_top/repair.tcl
	@test -s $@

# antenna diodes, routing, repair on extracted wires in both modes and fill, an ECO on sign-off's parasitics,
# then the routed netlist and the parasitics of each corner, extracted with the kit's rules as
# sign-off extracts them
TOP_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

$(TOP)/final/inputs.sha: $(TOP)/repair/repair.odb force
	$(call stamp,$< $(TOP_FLOW_SDC) $(TOP_SHIFT_SDC) $(TOP_MATCHER_LIBS) $(TOP_MATCHER_LEF) $(TOP_RCX_RULES) $(TOP_SCRIPTS) \
	  scripts/clock_report.tcl,THREADS CORNERS)

# The fix stage's delay cells at the clock gates move registers' clocks, so the clock report
# checks the skew after it, and where that is over its limit the stage runs again without them.
$(TOP)/final/trg_top.def: $(TOP)/final/inputs.sha
	mkdir -p $(TOP)/route
	env $(TOP_SETTINGS) INPUT=$(TOP)/repair/repair.odb SDC=$(TOP_FLOW_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) OUT=$(TOP)/route \
	$(LAYOUT) -log $(TOP)/route/route.log flow/trg_top/route.tcl
	env $(TOP_SETTINGS) INPUT=$(TOP)/route/trg_top.odb SDC=$(TOP_FLOW_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) RCX_RULES=$(TOP_RCX_RULES) OUT=$(@D) \
	$(LAYOUT) -log $(@D)/eco.log flow/trg_top/eco.tcl
	env $(TOP_SETTINGS) CLOCK_DB=$(@D)/trg_top.odb SDC=$(TOP_FLOW_SDC) VIEW_CORNER=slow \
	$(LAYOUT) -log $(@D)/clock_check.log scripts/clock_report.tcl || true
	@grep -q '^\(PASS\|FAIL\)  skew' $(@D)/clock_check.log || { echo "route: the clock report gave no skew"; rm -f $@; exit 1; }
	if grep -q '^FAIL  skew' $(@D)/clock_check.log; then \
	  env $(TOP_SETTINGS) INPUT=$(TOP)/route/trg_top.odb SDC=$(TOP_FLOW_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) RCX_RULES=$(TOP_RCX_RULES) \
	  OUT=$(@D) SKEW_CELLS=0 $(LAYOUT) -log $(@D)/eco.log flow/trg_top/eco.tcl; \
	fi
	env $(TOP_SETTINGS) DEF=$@ MATCHER_LEF=$(TOP_MATCHER_LEF) RCX_RULES=$(TOP_RCX_RULES) OUT=$(@D) \
	openroad -no_splash -exit -threads $(THREADS) -log $(@D)/spef.log flow/trg_top/spef.tcl || { rm -f $@; exit 1; }
	@for file in $@ $(@D)/trg_top.v $(foreach corner,$(VIEW_CORNERS),$(@D)/trg_top_$(corner).spef); do \
	  test -s $$file || { echo "route: no $$file"; rm -f $@; exit 1; }; \
	done

# layout with the cells', SRAMs' and partitions' own merged in
# The stream finds LEF files from the DEF's folder, so the partition's is named in full.
TOP_MATCHER_GDS ?= build/trg_matcher/fill/trg_matcher.gds

$(TOP)/final/trg_top.gds: $(TOP)/final/trg_top.def $(TOP_MATCHER_GDS) scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def_file=$< -rd top=trg_top -rd out=$@ \
	  -rd tech=$(KLAYOUT_TECH) -rd layer_map=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(abspath $(TOP_MATCHER_LEF))" \
	  -rd gds="$(CELL_GDS) $(SRAM_GDS) $(TOP_MATCHER_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(@D)/stream.log
	@test -s $@

# the block's views for the chip: Liberty of each corner, each in a session of its own, and the abstract
$(TOP)/views/inputs.sha: $(TOP)/final/trg_top.def force
	$(call stamp,$(TOP)/final/trg_top.odb $(foreach corner,$(VIEW_CORNERS),$(TOP)/final/trg_top_$(corner).spef \
	  $(TOP_MATCHER_VIEWS)/trg_matcher_$(corner).lib) $(TOP_FLOW_SDC) flow/trg_top/views.tcl flow/trg_top/abstract.tcl $(TOP_CONFIG),VIEW_CORNERS)

$(TOP)/views/trg_top.lef: $(TOP)/views/inputs.sha
	for corner in $(VIEW_CORNERS); do \
	  env $(TOP_SETTINGS) INPUT=$(TOP)/final/trg_top.odb SPEF=$(TOP)/final/trg_top_$$corner.spef SDC=$(TOP_FLOW_SDC) \
	    OUT=$(@D) VIEW_CORNER=$$corner $(LAYOUT) -log $(@D)/views_$$corner.log flow/trg_top/views.tcl || exit 1; \
	  test -s $(@D)/trg_top_$$corner.lib || { echo "views: no $(@D)/trg_top_$$corner.lib"; exit 1; }; \
	done
	env $(TOP_SETTINGS) INPUT=$(TOP)/final/trg_top.odb OUT=$(@D) $(LAYOUT) -log $(@D)/abstract.log flow/trg_top/abstract.tcl
	@test -s $@

# clock figures of the latest layout, one corner to a session
CLOCK_REPORT_DB ?= $(TOP)/cts/cts.odb
clock-report-trg_top:
	status=0; for corner in $(CORNERS); do \
	  env $(TOP_SETTINGS) CLOCK_DB=$(CLOCK_REPORT_DB) SDC=$(TOP_FLOW_SDC) VIEW_CORNER=$$corner \
	  $(LAYOUT) -log $(TOP)/clock_report_$$corner.log scripts/clock_report.tcl || status=1; \
	done; exit $$status
