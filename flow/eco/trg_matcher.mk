# Release 1.1 of the partition: the 1.0 routed database gets stronger drivers and split wires on
# the reset nets that switching neighbours could flip. build/trg_matcher holds release 1.0 and is
# only read here.
ECO_MATCHER := build/eco/trg_matcher
ECO_MATCHER_START := build/trg_matcher/final/trg_matcher
ECO_MATCHER_FINAL := $(ECO_MATCHER)/final/trg_matcher
ECO_MATCHER_SPEFS := $(foreach corner,slow typ fast,$(ECO_MATCHER_FINAL)_$(corner).spef)
ECO_MATCHER_SCRIPTS = flow/eco/trg_matcher_coupling.tcl scripts/coupling_nets.tcl scripts/tie_trees.tcl $(wildcard flow/common/*.tcl) \
	flow/trg_matcher/config.mk $(LAYOUT_HOOKS)

# the cure aims this far under the coupling check's bar, for the change that routing and extraction bring
ECO_MATCHER_MARGIN := 0.04
# loads within this many um of each other share a tie cell
ECO_MATCHER_TIE_RADIUS := 20
# layers of a spaced net that still needs more room
ECO_MATCHER_COUPLING_LAYERS := Metal4-Metal5
# setup slack kept in hand on the released parasitics, for the new wires that they lack
ECO_MATCHER_SETUP_MARGIN := 0.1

.PHONY: eco-trg_matcher route-eco-trg_matcher final-eco-trg_matcher fill-eco-trg_matcher views-eco-trg_matcher
eco-trg_matcher: $(ECO_MATCHER_FINAL).def $(ECO_MATCHER_FINAL).gds $(ECO_MATCHER_SPEFS) $(ECO_MATCHER)/fill/trg_matcher.gds \
	$(ECO_MATCHER)/views/trg_matcher.lef
route-eco-trg_matcher: $(ECO_MATCHER)/route/route.odb
final-eco-trg_matcher: $(ECO_MATCHER_FINAL).def $(ECO_MATCHER_FINAL).gds $(ECO_MATCHER_SPEFS)
fill-eco-trg_matcher: $(ECO_MATCHER)/fill/trg_matcher.gds
views-eco-trg_matcher: $(ECO_MATCHER)/views/trg_matcher.lef

# the cure, rerouted and filled, on the released database and its sign-off parasitics
$(ECO_MATCHER)/route/inputs.sha: force
	@for file in $(ECO_MATCHER_START).odb $(foreach corner,$(CORNERS),$(ECO_MATCHER_START)_$(corner).spef); do \
	  test -s $$file || { echo "eco: no $$file, the release 1.0 partition"; exit 1; }; \
	done
	$(call stamp,$(ECO_MATCHER_START).odb $(MATCHER_FLOW_SDC) $(MATCHER_RCX_RULES) $(ECO_MATCHER_SCRIPTS),THREADS CORNERS COUPLING_BAR ECO_MATCHER_MARGIN ECO_MATCHER_TIE_RADIUS ECO_MATCHER_COUPLING_LAYERS ECO_MATCHER_SETUP_MARGIN ANTENNA_MARGIN FILL_CELLS)

$(ECO_MATCHER)/route/route.odb: $(ECO_MATCHER)/route/inputs.sha
	INPUT=$(ECO_MATCHER_START).odb SPEF_PREFIX=$(ECO_MATCHER_START) SDC=$(MATCHER_FLOW_SDC) RCX_RULES=$(MATCHER_RCX_RULES) OUT=$(@D) \
	  COUPLING_BAR=$(COUPLING_BAR) COUPLING_MARGIN=$(ECO_MATCHER_MARGIN) ECO_SETUP_MARGIN=$(ECO_MATCHER_SETUP_MARGIN) TIE_RADIUS=$(ECO_MATCHER_TIE_RADIUS) COUPLING_LAYERS=$(ECO_MATCHER_COUPLING_LAYERS) \
	  $(LAYOUT) -log $(@D)/eco.log flow/eco/trg_matcher_coupling.tcl
	@test -s $@

# final database, netlist, stream and parasitics, by release 1.0's scripts
$(ECO_MATCHER_FINAL).def $(ECO_MATCHER_FINAL).odb $(ECO_MATCHER_FINAL).v &: $(ECO_MATCHER)/route/route.odb flow/trg_matcher/final.tcl
	mkdir -p $(@D)
	INPUT=$< OUT=$(@D) $(LAYOUT) -log $(@D)/final.log flow/trg_matcher/final.tcl
	@test -s $(ECO_MATCHER_FINAL).def && test -s $(ECO_MATCHER_FINAL).v

$(ECO_MATCHER_FINAL).gds: $(ECO_MATCHER_FINAL).def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def_file=$< -rd top=trg_matcher -rd out=$@ \
	  -rd tech=$(KLAYOUT_TECH) -rd layer_map=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	  -rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(@D)/stream.log
	@test -s $@

$(ECO_MATCHER_SPEFS) &: $(ECO_MATCHER_FINAL).def flow/trg_matcher/spef.tcl
	DEF=$< RCX_RULES=$(MATCHER_RCX_RULES) OUT=$(@D) \
	openroad -no_splash -no_init -exit -threads $(THREADS) -log $(@D)/spef.log flow/trg_matcher/spef.tcl
	@for file in $(ECO_MATCHER_SPEFS); do test -s $$file || { echo "spef: no $$file"; exit 1; }; done

# metal fill as release 1.0's
$(ECO_MATCHER)/fill/trg_matcher.gds: $(ECO_MATCHER_FINAL).gds scripts/metal_fill.py
	mkdir -p $(@D)
	python3 scripts/metal_fill.py --input $< --top trg_matcher --output $@ --threads $(FILL_THREADS) \
	  --memories '$(FILL_MEMORIES)' --topmetal2-straps '$(MATCHER_TOPMETAL2_STRAPS)' --report $(@D)/density.txt \
	  2>&1 | tee $(@D)/fill.log
	@test -s $@

# timing views and abstract, one session per corner
$(ECO_MATCHER)/views/trg_matcher.lef: $(ECO_MATCHER_FINAL).odb flow/trg_matcher/views.tcl
	mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	  INPUT=$< SDC=$(MATCHER_FLOW_SDC) OUT=$(@D) VIEW_CORNER=$$corner \
	  $(LAYOUT) -log $(@D)/views_$$corner.log flow/trg_matcher/views.tcl || exit 1; \
	done
	@test -s $@

# a share of the machine's cores beside the other ECO
ECO_MATCHER_THREADS ?= 4
$(ECO_MATCHER)/%: THREADS = $(ECO_MATCHER_THREADS)
