# Release 1.1 of the top: the 1.0 routed database takes the patched RTL by a functional ECO.
# build/trg_top holds release 1.0 and is only read here.
ECO := build/eco
ECO_TOP := $(ECO)/trg_top
ECO_SOURCE := $(ECO)/source

# patched copy of the committed sources
ECO_PATCH ?= eco/trg_top.patch
ECO_COMMIT ?= HEAD
ECO_SOURCE_FOLDERS := rtl tb tests model
ECO_SOURCE_TREES := $(foreach folder,$(ECO_SOURCE_FOLDERS),$(shell git rev-parse --verify --quiet $(ECO_COMMIT):$(folder)))

# The partition's views and stream: its own ECO's once that is built, else release 1.0's.
ECO_MATCHER_VIEWS ?= $(if $(wildcard $(ECO)/trg_matcher/views/trg_matcher.lef),$(ECO)/trg_matcher/views,build/trg_matcher/views)
ECO_MATCHER_GDS ?= $(if $(wildcard $(ECO)/trg_matcher/fill/trg_matcher.gds),$(ECO)/trg_matcher/fill/trg_matcher.gds,build/trg_matcher/fill/trg_matcher.gds)
ECO_MATCHER_LEF = $(ECO_MATCHER_VIEWS)/trg_matcher.lef
ECO_MATCHER_LIBS = $(foreach corner,$(VIEW_CORNERS),$(ECO_MATCHER_VIEWS)/trg_matcher_$(corner).lib)

ECO_START := build/trg_top/final
ECO_TOP_SCRIPTS = $(wildcard flow/eco/trg_top*.tcl) flow/eco/trg_top_netlist.py flow/eco/trg_top_edits.py $(wildcard flow/common/*.tcl) \
	flow/trg_top/diodes.tcl scripts/coupling_nets.tcl $(TOP_CONFIG) $(LAYOUT_HOOKS)
# the route stage reads all but the final stage's own scripts
ECO_TOP_ROUTE_SCRIPTS = $(filter-out flow/eco/trg_top_final.tcl flow/eco/trg_top_coupling.tcl flow/eco/trg_top_channels.tcl,$(ECO_TOP_SCRIPTS))

# The top's ECO runs beside the partition's on a share of the cores. Its thread count is pinned
# here, over the command line's too, since the router's results depend on it.
ECO_TOP_THREADS := 6
$(ECO_TOP)/%: override THREADS = $(ECO_TOP_THREADS)

# reset nets are cured this far below the coupling check's bar
ECO_TOP_COUPLING_MARGIN := 0.04
# rounds of sizing on the routed and extracted wires
ECO_TOP_ROUNDS := 3
# pins this close to their slew limit (ns) are mended in those rounds as if over it
ECO_TOP_SLEW_MARGIN := 0.02
# 1 puts buffer chains on rst_n and presetn in rows inside the channels, feeds the west
# partitions' rst_n pins through the gap between the SRAMs, raises the reset synchronizers'
# bypass multiplexers and splits long reset nets every 300 um on extracted wires; the first
# release 1.1 run (commit 6ee976e) was built with 0
ECO_TOP_RESET_CHAINS ?= 1
ECO_TOP_SETTINGS = $(shell sed -n "s/^export \([A-Z_]*\) := \(.*\)$$/\1='\2'/p" $(TOP_CONFIG)) \
	$(foreach corner,$(VIEW_CORNERS),$(call uppercase,$(corner))_LIB_FILES='$($(call uppercase,$(corner))_LIB_FILES) $(ECO_MATCHER_VIEWS)/trg_matcher_$(corner).lib')

.PHONY: eco-source synth-eco-trg_top netlist-eco-trg_top route-eco-trg_top eco-trg_top gds-eco-trg_top fill-eco-trg_top \
	views-eco-trg_top
eco-source: $(ECO)/source.patched
synth-eco-trg_top: $(ECO_TOP)/synth/trg_top.v
netlist-eco-trg_top: $(ECO_TOP)/netlist/trg_top.v
route-eco-trg_top: $(ECO_TOP)/route/trg_top.odb
eco-trg_top: $(ECO_TOP)/final/trg_top.def
gds-eco-trg_top: $(ECO_TOP)/final/trg_top.gds
fill-eco-trg_top: $(ECO_TOP)/fill/trg_top.gds
views-eco-trg_top: $(ECO_TOP)/views/trg_top.lef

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

# synthesis of the patched RTL with release 1.0's script and settings
$(ECO_TOP)/synth/inputs.sha: $(ECO)/source.patched force
	$(call stamp,$< $(TOP_FLOW_SDC) tools/synth.tcl $(SLOW_LIB_FILES) $(ECO_MATCHER_VIEWS)/trg_matcher_slow.lib $(ECO_MATCHER_LEF),SYNTH_EFFORT SYNTH_DONT_USE THREADS)

$(ECO_TOP)/synth/trg_top.v: SYNTH_TOP = trg_top
$(ECO_TOP)/synth/trg_top.v: SYNTH_FILES = $(ECO_SOURCE)/rtl/trg_top.sv
$(ECO_TOP)/synth/trg_top.v: SYNTH_LIBRARY_DIRS = $(ECO_SOURCE)/rtl
$(ECO_TOP)/synth/trg_top.v: SYNTH_BLACKBOXES = trg_matcher
$(ECO_TOP)/synth/trg_top.v: SYNTH_LIBS = $(SLOW_LIB_FILES) $(ECO_MATCHER_VIEWS)/trg_matcher_slow.lib
$(ECO_TOP)/synth/trg_top.v: SYNTH_LEFS = $(CELL_LEF) $(SRAM_LEFS) $(ECO_MATCHER_LEF)
$(ECO_TOP)/synth/trg_top.v: SYNTH_SDC = $(TOP_FLOW_SDC)
$(ECO_TOP)/synth/trg_top.v: SYNTH_OUT = $(ECO_TOP)/synth
$(ECO_TOP)/synth/trg_top.v: $(ECO_TOP)/synth/inputs.sha
	$(SYNTHESIZE) 2>&1 | tee $(ECO_TOP)/synth/synth.log
	@test -s $@

# target netlist: the routed netlist of 1.0 with the cones that the patch changes
$(ECO_TOP)/netlist/inputs.sha: $(ECO_TOP)/synth/trg_top.v force
	$(call stamp,$< $(TOP_NETLIST) $(ECO_START)/trg_top.v flow/eco/trg_top_netlist.py $(SLOW_LIB_FILES) $(ECO_MATCHER_VIEWS)/trg_matcher_slow.lib,)

$(ECO_TOP)/netlist/trg_top.v: $(ECO_TOP)/netlist/inputs.sha
	python3 flow/eco/trg_top_netlist.py --old $(TOP_NETLIST) --new $(ECO_TOP)/synth/trg_top.v --routed $(ECO_START)/trg_top.v \
	  --liberty $(SLOW_LIB_FILES) $(ECO_MATCHER_VIEWS)/trg_matcher_slow.lib --out $@ --report $(@D)/changes.txt

# the edits from the start's routed netlist to the target
$(ECO_TOP)/netlist/edits.tcl: $(ECO_TOP)/netlist/trg_top.v flow/eco/trg_top_edits.py
	python3 flow/eco/trg_top_edits.py $(ECO_START)/trg_top.v $< $@

# the start takes the netlist; new cells are placed, clocked and routed
$(ECO_TOP)/route/inputs.sha: $(ECO_TOP)/netlist/trg_top.v $(ECO_TOP)/netlist/edits.tcl force
	$(call stamp,$< $(ECO_TOP)/netlist/edits.tcl $(ECO_START)/trg_top.odb $(foreach corner,$(CORNERS),$(ECO_START)/trg_top_$(corner).spef) $(TOP_FLOW_SDC) \
	  $(ECO_MATCHER_LIBS) $(TOP_RCX_RULES) $(ECO_TOP_ROUTE_SCRIPTS),THREADS CORNERS)

$(ECO_TOP)/route/trg_top.odb: $(ECO_TOP)/route/inputs.sha
	env $(ECO_TOP_SETTINGS) INPUT=$(ECO_START)/trg_top.odb START_SPEF_DIR=$(ECO_START) NETLIST=$(ECO_TOP)/netlist/trg_top.v EDITS=$(ECO_TOP)/netlist/edits.tcl \
	  SDC=$(TOP_FLOW_SDC) RCX_RULES=$(TOP_RCX_RULES) OUT=$(@D) $(LAYOUT) -log $(@D)/eco.log flow/eco/trg_top.tcl
	@test -s $@

# the reset coupling fix and a repair round on extracted wires, then the routed netlist and the
# parasitics of each corner, extracted as sign-off extracts them
$(ECO_TOP)/final/inputs.sha: $(ECO_TOP)/route/trg_top.odb force
	$(call stamp,$< $(TOP_FLOW_SDC) $(ECO_MATCHER_LIBS) $(ECO_MATCHER_LEF) $(TOP_RCX_RULES) flow/trg_top/spef.tcl $(ECO_TOP_SCRIPTS),THREADS CORNERS \
	  COUPLING_BAR ECO_TOP_COUPLING_MARGIN ECO_TOP_ROUNDS ECO_TOP_SLEW_MARGIN ECO_TOP_RESET_CHAINS)

$(ECO_TOP)/final/trg_top.def: $(ECO_TOP)/final/inputs.sha
	env $(ECO_TOP_SETTINGS) INPUT=$(ECO_TOP)/route/trg_top.odb SDC=$(TOP_FLOW_SDC) RCX_RULES=$(TOP_RCX_RULES) OUT=$(@D) \
	  COUPLING_BAR=$(COUPLING_BAR) COUPLING_MARGIN=$(ECO_TOP_COUPLING_MARGIN) ECO_ROUNDS=$(ECO_TOP_ROUNDS) SLEW_MARGIN=$(ECO_TOP_SLEW_MARGIN) RESET_CHAINS=$(ECO_TOP_RESET_CHAINS) ASYNC_LIBERTY='$(firstword $(SLOW_LIB_FILES))' \
	  BLOCK_RESET_PINS='$(COUPLING_BLOCK_RESETS_trg_top)' $(LAYOUT) -log $(@D)/eco.log flow/eco/trg_top_final.tcl
	env $(ECO_TOP_SETTINGS) DEF=$@ MATCHER_LEF=$(ECO_MATCHER_LEF) RCX_RULES=$(TOP_RCX_RULES) OUT=$(@D) \
	openroad -no_splash -exit -threads $(THREADS) -log $(@D)/spef.log flow/trg_top/spef.tcl || { rm -f $@; exit 1; }
	@for file in $@ $(@D)/trg_top.v $(foreach corner,$(VIEW_CORNERS),$(@D)/trg_top_$(corner).spef); do \
	  test -s $$file || { echo "eco: no $$file"; rm -f $@; exit 1; }; \
	done

# stream with the cells', SRAMs' and partitions' layouts merged in
$(ECO_TOP)/final/trg_top.gds: $(ECO_TOP)/final/trg_top.def $(ECO_MATCHER_GDS) scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def_file=$< -rd top=trg_top -rd out=$@ \
	  -rd tech=$(KLAYOUT_TECH) -rd layer_map=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(abspath $(ECO_MATCHER_LEF))" \
	  -rd gds="$(CELL_GDS) $(SRAM_GDS) $(ECO_MATCHER_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(@D)/stream.log
	@test -s $@

# metal fill of the spine and channels, as for release 1.0
$(ECO_TOP)/fill/inputs.sha: $(ECO_TOP)/final/trg_top.gds force
	$(call stamp,$< scripts/metal_fill.py $(TOP_CONFIG),FILL_THREADS FILL_MEMORIES TOP_KEEP_OUT)

$(ECO_TOP)/fill/trg_top.gds: $(ECO_TOP)/fill/inputs.sha
	@test -n '$(TOP_KEEP_OUT)' || { echo "fill: no KEEP_OUT in $(TOP_CONFIG)"; exit 1; }
	python3 scripts/metal_fill.py --input $(ECO_TOP)/final/trg_top.gds --top trg_top --output $@ --threads $(FILL_THREADS) \
	  --blocks trg_matcher --memories '$(FILL_MEMORIES)' --keep-out '$(TOP_KEEP_OUT)' 2>&1 | tee $(@D)/fill.log
	@test -s $@

# views of each corner in a session of its own, and the abstract
$(ECO_TOP)/views/inputs.sha: $(ECO_TOP)/final/trg_top.def force
	$(call stamp,$(ECO_TOP)/final/trg_top.odb $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP)/final/trg_top_$(corner).spef \
	  $(ECO_MATCHER_VIEWS)/trg_matcher_$(corner).lib) $(TOP_FLOW_SDC) flow/trg_top/views.tcl flow/trg_top/abstract.tcl $(TOP_CONFIG),VIEW_CORNERS)

$(ECO_TOP)/views/trg_top.lef: $(ECO_TOP)/views/inputs.sha
	for corner in $(VIEW_CORNERS); do \
	  env $(ECO_TOP_SETTINGS) INPUT=$(ECO_TOP)/final/trg_top.odb SPEF=$(ECO_TOP)/final/trg_top_$$corner.spef SDC=$(TOP_FLOW_SDC) \
	    OUT=$(@D) VIEW_CORNER=$$corner $(LAYOUT) -log $(@D)/views_$$corner.log flow/trg_top/views.tcl || exit 1; \
	  test -s $(@D)/trg_top_$$corner.lib || { echo "views: no $(@D)/trg_top_$$corner.lib"; exit 1; }; \
	done
	env $(ECO_TOP_SETTINGS) INPUT=$(ECO_TOP)/final/trg_top.odb OUT=$(@D) $(LAYOUT) -log $(@D)/abstract.log flow/trg_top/abstract.tcl
	@test -s $@

# The [frozen] except list of the top's sign-off is written from the start and the ECO's layout,
# and committed, so it is written again whenever the ECO's layout changes.
# The channel rows of ECO_TOP_RESET_CHAINS=1 widen the core's bounding box, so core is excepted too.
FROZEN_TOML ?= signoff/trg_top_eco.toml
.PHONY: frozen-except-trg_top
frozen-except-trg_top: $(ECO_TOP)/final/trg_top.def
	python3 flow/eco/frozen_except.py --start $(ECO_START)/trg_top.def --final $< --toml $(FROZEN_TOML) \
	  $(if $(filter 1,$(ECO_TOP_RESET_CHAINS)),--extra core)
