include flow/trg_matcher/config.mk

MATCHER := build/trg_matcher
MATCHER_NETLIST := $(MATCHER)/synth/trg_matcher.v
MATCHER_FLOW_SDC := constraints/trg_matcher.sdc
MATCHER_SCRIPTS = $(wildcard flow/common/*.tcl) flow/trg_matcher/config.mk $(LAYOUT_HOOKS)
MATCHER_FLOORPLAN_SETTINGS := THREADS CORNERS DIE_AREA CORE_AREA MACRO_LEFT MACRO_STACK PIN_EDGE PIN_SPAN CLOCK_PIN_X \
	PIN_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER
MATCHER_PLACE_SETTINGS := THREADS CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SCAN_NOT_LAST PLACE_DENSITY \
	SPARE_PITCH SPARE_REACH TIE_GROUP TIE_REACH RESET_REASSIGN_REACH
MATCHER_PLACE_SCRIPTS := flow/trg_matcher/place.tcl flow/trg_matcher/spares.tcl flow/trg_matcher/reset_ties.tcl flow/trg_matcher/reset_reassign.tcl \
	flow/trg_matcher/free_sites.tcl scripts/coupling_nets.tcl
MATCHER_CTS_SETTINGS := THREADS CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_CLUSTER_SIZE CTS_MAX_SKEW HOLD_SLACK_MARGIN \
	HOLD_AREA_LIMIT
MATCHER_ROUTE_SETTINGS := THREADS CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENTS HOLD_SLACK_MARGIN \
	HOLD_AREA_LIMIT ANTENNA_MARGIN GLOBAL_ROUTE_SETUP_MARGIN ROUTED_SETUP_MARGIN ROUTED_SETUP_ROUNDS ROUTED_HOLD_MARGIN FILL_CELLS \
	RESET_COUPLING_AIM RESET_COUPLING_ROUNDS RESET_SPLIT_LENGTH RESET_SPLIT_CELL RESET_RULE_FLOOR RESET_TIE_SPAN RESET_WEAK_SPAN
MATCHER_FINAL := $(MATCHER)/final/trg_matcher
MATCHER_SPEFS := $(foreach corner,slow typ fast,$(MATCHER_FINAL)_$(corner).spef)
MATCHER_RTL_TREE := $(shell git rev-parse --verify --quiet $(MATCHER_COMMIT):rtl)
# The stamp holds the partition's own sources, so an edit of the top's RTL leaves the partition as it is.
MATCHER_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/trg_matcher.json"))["files"]))')
MATCHER_RTL_SUM := $(shell git ls-tree $(MATCHER_COMMIT) $(MATCHER_RTL_FILES) | sha256sum | cut -c1-40)
MATCHER_RTL_COPY := $(MATCHER)/rtl_commit

.PHONY: synth-trg_matcher floorplan-trg_matcher place-trg_matcher cts-trg_matcher route-trg_matcher \
	final-trg_matcher views-trg_matcher check-floorplan-trg_matcher
synth-trg_matcher: $(MATCHER_NETLIST)
floorplan-trg_matcher: $(MATCHER)/floorplan/floorplan.odb
place-trg_matcher: $(MATCHER)/place/place.odb
cts-trg_matcher: $(MATCHER)/cts/cts.odb
route-trg_matcher: $(MATCHER)/route/route.odb
final-trg_matcher: $(MATCHER_FINAL).def $(MATCHER_FINAL).gds $(MATCHER_FINAL).v $(MATCHER)/views/trg_matcher.lef \
	$(MATCHER_SPEFS)
views-trg_matcher: $(MATCHER)/views/trg_matcher.lef

# synthesis, from a copy of the committed rtl folder
$(MATCHER)/synth/inputs.sha: force
	$(call stamp,$(MATCHER_FLOW_SDC) tools/synth.tcl $(SLOW_LIB_FILES),MATCHER_RTL_SUM SYNTH_EFFORT SYNTH_DONT_USE THREADS)

$(MATCHER_NETLIST): SYNTH_TOP = trg_matcher
$(MATCHER_NETLIST): SYNTH_FILES = $(MATCHER_RTL_COPY)/trg_matcher.sv
$(MATCHER_NETLIST): SYNTH_LIBRARY_DIRS = $(MATCHER_RTL_COPY)
$(MATCHER_NETLIST): SYNTH_LIBS = $(SLOW_LIB_FILES)
$(MATCHER_NETLIST): SYNTH_LEFS = $(CELL_LEF) $(SRAM_LEFS)
$(MATCHER_NETLIST): SYNTH_SDC = $(MATCHER_FLOW_SDC)
$(MATCHER_NETLIST): SYNTH_OUT = $(MATCHER)/synth
$(MATCHER_NETLIST): SYNTH_PARAMETERS =
$(MATCHER_NETLIST): $(MATCHER)/synth/inputs.sha
	@test -n '$(MATCHER_RTL_TREE)' || { echo "synthesis: $(MATCHER_COMMIT) has no rtl folder"; exit 1; }
	rm -rf $(MATCHER_RTL_COPY) && mkdir -p $(MATCHER_RTL_COPY)
	git archive $(MATCHER_RTL_TREE) | tar -x -C $(MATCHER_RTL_COPY)
	$(SYNTHESIZE) 2>&1 | tee $(MATCHER)/synth/synth.log
	@test -s $@

# floorplan, power grid and scan flops
$(MATCHER)/floorplan/inputs.sha: $(MATCHER_NETLIST) force
	$(call stamp,$< $(MATCHER_FLOW_SDC) flow/trg_matcher/floorplan.tcl flow/trg_matcher/pdn.tcl $(MATCHER_SCRIPTS),$(MATCHER_FLOORPLAN_SETTINGS))

$(MATCHER)/floorplan/floorplan.odb: $(MATCHER)/floorplan/inputs.sha
	NETLIST=$(MATCHER_NETLIST) SDC=$(MATCHER_FLOW_SDC) OUT=$(@D) \
	$(LAYOUT) -log $(@D)/floorplan.log flow/trg_matcher/floorplan.tcl
	@test -s $@

# placement with scan stitching and timing repair
$(MATCHER)/place/inputs.sha: $(MATCHER)/floorplan/floorplan.odb force
	$(call stamp,$< $(MATCHER_FLOW_SDC) $(MATCHER_PLACE_SCRIPTS) $(MATCHER_SCRIPTS),$(MATCHER_PLACE_SETTINGS))

$(MATCHER)/place/place.odb: $(MATCHER)/place/inputs.sha
	INPUT=$(MATCHER)/floorplan/floorplan.odb SDC=$(MATCHER_FLOW_SDC) OUT=$(@D) \
	$(LAYOUT) -log $(@D)/place.log flow/trg_matcher/place.tcl
	@test -s $@

# clock tree, then setup and hold repair against the tree
$(MATCHER)/cts/inputs.sha: $(MATCHER)/place/place.odb force
	$(call stamp,$< $(MATCHER_FLOW_SDC) flow/trg_matcher/cts.tcl $(MATCHER_SCRIPTS),$(MATCHER_CTS_SETTINGS))

$(MATCHER)/cts/cts.odb: $(MATCHER)/cts/inputs.sha
	INPUT=$(MATCHER)/place/place.odb SDC=$(MATCHER_FLOW_SDC) OUT=$(@D) \
	$(LAYOUT) -log $(@D)/cts.log flow/trg_matcher/cts.tcl
	@test -s $@

# global route, repair, antennas, detailed route and fill
$(MATCHER)/route/inputs.sha: $(MATCHER)/cts/cts.odb force
	$(call stamp,$< $(MATCHER_FLOW_SDC) flow/trg_matcher/route.tcl flow/trg_matcher/reset_coupling.tcl scripts/coupling_nets.tcl $(MATCHER_SCRIPTS),$(MATCHER_ROUTE_SETTINGS))

$(MATCHER)/route/route.odb: $(MATCHER)/route/inputs.sha
	INPUT=$(MATCHER)/cts/cts.odb SDC=$(MATCHER_FLOW_SDC) OUT=$(@D) \
	$(LAYOUT) -log $(@D)/route.log flow/trg_matcher/route.tcl
	@test -s $@

# final database, netlist and layout
$(MATCHER)/final/inputs.sha: $(MATCHER)/route/route.odb force
	$(call stamp,$< flow/trg_matcher/final.tcl scripts/stream_gds.py $(MATCHER_SCRIPTS),FILL_CELLS CELL_GDS SRAM_GDS KLAYOUT_TECH LAYER_MAP GDS_ALLOW_EMPTY)

$(MATCHER_FINAL).def $(MATCHER_FINAL).odb $(MATCHER_FINAL).v &: $(MATCHER)/final/inputs.sha
	INPUT=$(MATCHER)/route/route.odb OUT=$(@D) \
	$(LAYOUT) -log $(@D)/final.log flow/trg_matcher/final.tcl
	@test -s $(MATCHER_FINAL).def && test -s $(MATCHER_FINAL).v

$(MATCHER_FINAL).gds: $(MATCHER_FINAL).def
	klayout -zz -r scripts/stream_gds.py -rd def_file=$< -rd top=trg_matcher -rd out=$@ \
	  -rd tech=$(KLAYOUT_TECH) -rd layer_map=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	  -rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(@D)/stream.log
	@test -s $@

# parasitics of each corner, extracted from the routed DEF with the kit's rules as sign-off extracts them
# They come from OpenROAD, as the router's own extraction of the same layout differs from sign-off's.
MATCHER_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

$(MATCHER)/final/spef_inputs.sha: $(MATCHER_FINAL).def force
	$(call stamp,$< flow/trg_matcher/spef.tcl $(MATCHER_RCX_RULES) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),)

$(MATCHER_SPEFS) &: $(MATCHER)/final/spef_inputs.sha
	DEF=$(MATCHER_FINAL).def RCX_RULES=$(MATCHER_RCX_RULES) OUT=$(@D) \
	openroad -no_splash -no_init -exit -threads $(THREADS) -log $(@D)/spef.log flow/trg_matcher/spef.tcl
	@for file in $(MATCHER_SPEFS); do test -s $$file || { echo "spef: no $$file"; exit 1; }; done

# abstract views for the top, one session per corner
MATCHER_VIEW_SOURCE := $(MATCHER_FINAL).odb

$(MATCHER)/views/inputs.sha: $(MATCHER_VIEW_SOURCE) force
	$(call stamp,$< $(MATCHER_FLOW_SDC) flow/trg_matcher/views.tcl $(MATCHER_SCRIPTS),VIEW_CORNERS)

$(MATCHER)/views/trg_matcher.lef: $(MATCHER)/views/inputs.sha
	mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	  INPUT=$(MATCHER_VIEW_SOURCE) SDC=$(MATCHER_FLOW_SDC) OUT=$(@D) VIEW_CORNER=$$corner \
	  $(LAYOUT) -log $(@D)/views_$$corner.log flow/trg_matcher/views.tcl || exit 1; \
	done
	@test -s $@

check-floorplan-trg_matcher: $(MATCHER_FINAL).def
	openroad -python -exit scripts/check_floorplan.py $< flow/trg_matcher/config.mk
