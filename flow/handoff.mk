# hand-off of the block to the chip: views of the routed layouts as they stand in build/,
# which the hand-off never rebuilds, each remade where the content it comes from has changed
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
RELEASE_ROOT ?= build
HANDOFF_TOP_FINAL := $(RELEASE_ROOT)/trg_top/final
HANDOFF_MATCHER_FINAL := $(RELEASE_ROOT)/trg_matcher/final
HANDOFF_MATCHER_VIEWS := $(RELEASE_ROOT)/trg_matcher/views

# the block's stream with the partitions, SRAMs and cells merged and the metal fill of both levels
HANDOFF_GDS ?= $(RELEASE_ROOT)/trg_top/fill/trg_top.gds

$(HANDOFF)/% $(HANDOFF_WORK)/%: THREADS = $(HANDOFF_THREADS)
$(HANDOFF)/% $(HANDOFF_WORK)/%: TOP_MATCHER_VIEWS = $(HANDOFF_MATCHER_VIEWS)

handoff_libraries = $($(if $(filter slow,$(1)),SLOW,$(if $(filter fast,$(1)),FAST,TYP))_LIB_FILES)
handoff_timing_inputs = $(HANDOFF_TOP_FINAL)/trg_top.v $(HANDOFF_MATCHER_FINAL)/trg_matcher.v \
	$(HANDOFF_TOP_FINAL)/trg_top_$(1).spef $(HANDOFF_MATCHER_FINAL)/trg_matcher_$(1).spef
handoff_need = @for file in $(1); do test -s $$file || { echo "handoff: no $$file, so the layouts must be built first"; exit 1; }; done
handoff_layout_note = the layout with netlists trg_top.v $$(sha256sum $(HANDOFF_TOP_FINAL)/trg_top.v | cut -c1-12) and \
	trg_matcher.v $$(sha256sum $(HANDOFF_MATCHER_FINAL)/trg_matcher.v | cut -c1-12), flow at commit $$(git rev-parse --short HEAD)

.PHONY: handoff-trg_top handoff-trg_matcher handoff-check flat-figures

# constraints of each mode and corner, with the port budgets as plain delays
define handoff_corner
$(HANDOFF_WORK)/timing_$(1).sha: force
	$$(call handoff_need,$$(call handoff_timing_inputs,$(1)))
	$$(call stamp,$$(call handoff_timing_inputs,$(1)) $$(call handoff_libraries,$(1)) constraints/trg_top_func.sdc \
	  constraints/trg_top_shift.sdc scripts/handoff/sdc.tcl scripts/handoff/read_flat.tcl /opt/signoff/sdc.tcl,LAYOUT)

$(HANDOFF_WORK)/views_$(1).sha: force
	$$(call handoff_need,$(HANDOFF_TOP_FINAL)/trg_top.odb $(HANDOFF_MATCHER_VIEWS)/trg_matcher_$(1).lib)
	$$(call stamp,$(HANDOFF_TOP_FINAL)/trg_top.odb $(HANDOFF_TOP_FINAL)/trg_top_$(1).spef \
	  $(HANDOFF_MATCHER_VIEWS)/trg_matcher_$(1).lib flow/trg_top/views.tcl flow/common/libraries.tcl $(TOP_CONFIG),)

# Liberty of the corner, in a session with that corner alone, from the function mode's
# constraints as handed off, which the view script reads without set_driving_cell
$(HANDOFF)/trg_top_$(1).lib: $(HANDOFF)/trg_top_func_$(1).sdc $(HANDOFF_WORK)/views_$(1).sha
	mkdir -p $(HANDOFF_WORK)/views_$(1)
	env $$(TOP_SETTINGS) INPUT=$(HANDOFF_TOP_FINAL)/trg_top.odb SPEF=$(HANDOFF_TOP_FINAL)/trg_top_$(1).spef SDC=$$< \
	  OUT=$(HANDOFF_WORK)/views_$(1) VIEW_CORNER=$(1) $$(LAYOUT) -log $(HANDOFF_WORK)/views_$(1)/views.log flow/trg_top/views.tcl
	cp $(HANDOFF_WORK)/views_$(1)/trg_top_$(1).lib $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

define handoff_sdc
$(HANDOFF)/trg_top_$(1)_$(2).sdc $(HANDOFF_WORK)/sdc/$(1)_$(2).original &: $(HANDOFF_WORK)/timing_$(2).sha
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)/sdc
	PARTITION=trg_matcher MODE=$(1) CORNER=$(2) SDC=constraints/trg_top_$(1).sdc LIB_FILES='$$(call handoff_libraries,$(2))' \
	  TOP_NETLIST=$(HANDOFF_TOP_FINAL)/trg_top.v PARTITION_NETLIST=$(HANDOFF_MATCHER_FINAL)/trg_matcher.v \
	  TOP_SPEF=$(HANDOFF_TOP_FINAL)/trg_top_$(2).spef PARTITION_SPEF=$(HANDOFF_MATCHER_FINAL)/trg_matcher_$(2).spef \
	  OUT=$(HANDOFF)/trg_top_$(1)_$(2).sdc ORIGINAL=$(HANDOFF_WORK)/sdc/$(1)_$(2).original \
	  LAYOUT_NOTE="$$(handoff_layout_note)" \
	  $$(LAYOUT) -log $(HANDOFF_WORK)/sdc/$(1)_$(2).log scripts/handoff/sdc.tcl | grep '^sdc:\|^Error'
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# abstract, checked to leave the keep-out open below TopMetal2
$(HANDOFF_WORK)/abstract.sha: force
	$(call handoff_need,$(HANDOFF_TOP_FINAL)/trg_top.odb $(HANDOFF_TOP_FINAL)/trg_top.v)
	$(call stamp,$(HANDOFF_TOP_FINAL)/trg_top.odb $(HANDOFF_TOP_FINAL)/trg_top.v flow/trg_top/abstract.tcl \
	  scripts/handoff/check_lef.tcl $(TOP_CONFIG),)

$(HANDOFF)/trg_top.lef: $(HANDOFF_WORK)/abstract.sha
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)/abstract
	env $(TOP_SETTINGS) INPUT=$(HANDOFF_TOP_FINAL)/trg_top.odb OUT=$(HANDOFF_WORK)/abstract \
	  $(LAYOUT) -log $(HANDOFF_WORK)/abstract/abstract.log flow/trg_top/abstract.tcl
	env $(TOP_SETTINGS) BLOCK_LEF=$(HANDOFF_WORK)/abstract/trg_top.lef NETLIST=$(HANDOFF_TOP_FINAL)/trg_top.v \
	  openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff/check_lef.tcl | grep '^lef check'
	cp $(HANDOFF_WORK)/abstract/trg_top.lef $@

# stream, netlists, parasitics and the H-tree script as the layouts hold them
HANDOFF_TOP_COPIES := $(HANDOFF_GDS) $(HANDOFF_TOP_FINAL)/trg_top.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_FINAL)/trg_top_$(corner).spef) flow/trg_top/htree.tcl
HANDOFF_MATCHER_COPIES := $(HANDOFF_MATCHER_FINAL)/trg_matcher.v $(HANDOFF_MATCHER_VIEWS)/trg_matcher.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MATCHER_FINAL)/trg_matcher_$(corner).spef \
	  $(HANDOFF_MATCHER_VIEWS)/trg_matcher_$(corner).lib)

$(HANDOFF_WORK)/copies_trg_top.sha: force
	$(call handoff_need,$(HANDOFF_TOP_COPIES))
	$(call stamp,$(HANDOFF_TOP_COPIES),HANDOFF_GDS)

$(HANDOFF)/trg_top.copied: $(HANDOFF_WORK)/copies_trg_top.sha
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_GDS) $(HANDOFF)/trg_top.gds
	cp $(filter-out $(HANDOFF_GDS),$(HANDOFF_TOP_COPIES)) $(HANDOFF)/
	cp $< $@

$(HANDOFF_WORK)/copies_trg_matcher.sha: force
	$(call handoff_need,$(HANDOFF_MATCHER_COPIES))
	$(call stamp,$(HANDOFF_MATCHER_COPIES),)

# The partition goes inside the block, so its constraints stay out and its budgets are the
# view below. Its netlist and parasitics serve a flat timing of the block.
$(HANDOFF)/trg_matcher/trg_matcher.copied: $(HANDOFF_WORK)/copies_trg_matcher.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(HANDOFF_MATCHER_COPIES) $(@D)/
	cp $< $@

# partition budgets against the flat run, which reruns on every call
$(HANDOFF)/trg_matcher_budgets.rst: force
	$(call handoff_need,$(HANDOFF_MATCHER_FINAL)/trg_matcher.v)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	LIB_FILES='$(SLOW_LIB_FILES)' NETLIST=$(HANDOFF_MATCHER_FINAL)/trg_matcher.v SDC=constraints/trg_matcher_func.sdc \
	  OUT=$(HANDOFF_WORK)/trg_matcher_budgets.sdc $(LAYOUT) -log $(HANDOFF_WORK)/budgets.log scripts/handoff/budgets.tcl > /dev/null
	rm -f $(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),$(FLAT_TIMING)/$(mode)_$(corner).rpt))
	$(MAKE) -k -j 4 flat-timing || echo "handoff: flat timing fails on this layout, and the budgets view shows by how much"
	python3 scripts/handoff/budgets.py --budgets $(HANDOFF_WORK)/trg_matcher_budgets.sdc --source constraints/trg_matcher.sdc \
	  --note "Flat run of $(handoff_layout_note)." --out $@ \
	  $(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),$(FLAT_TIMING)/$(mode)_$(corner).rpt))

handoff-trg_top: $(HANDOFF)/trg_top.copied $(HANDOFF)/trg_top.lef $(HANDOFF)/trg_matcher_budgets.rst \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/trg_top_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/trg_top_$(mode)_$(corner).sdc))
	@echo "handoff: $(HANDOFF) holds the block's views, its stream from $(HANDOFF_GDS)"

handoff-trg_matcher: $(HANDOFF)/trg_matcher/trg_matcher.copied

# read-back of the views in a fresh timing session of the open timer, the partitions as their
# own netlist and parasitics, against the original constraints and make flat-timing
# Each figure is held to one of the same timer, so the same files are also read back in the layout
# tool, which times the original constraints. The two timers read some paths of this block 2 to 6 ps
# apart: the open timer drops coupling capacitance at the partition's ports (up to 5 fF a net, so 6 ps
# on scan_out[0] through u_matcher0), and its effective capacitance on long nets differs (2 ps on
# hit3_data[42]). It also times an output delay with a reference pin from the reference's late clock
# arrival without the shared clock path's credit, 0.19 ns above the layout tool at the slow corner,
# so it can't time the original constraints as they are meant. The delays are written to 0.1 ps,
# while a view of another corner or layout moves the slack by tens of ps. Besides the worst
# figures, each port's worst path is held to the original in the layout tool.
# A session that fails stands open while signoff/pending lists trg_top/handoff/MODE_CORNER.
HANDOFF_TOLERANCE := 0.002
HANDOFF_CHECK_CORNERS := slow fast
HANDOFF_CHECK_DIR ?= $(HANDOFF)
HANDOFF_CHECK := $(HANDOFF_WORK)/readback

handoff_readback_inputs = PARTITION=trg_matcher MODE=$(1) CORNER=$(2) LIB_FILES='$(call handoff_libraries,$(2))' \
	SDC=$(HANDOFF_CHECK_DIR)/trg_top_$(1)_$(2).sdc TOP_NETLIST=$(HANDOFF_CHECK_DIR)/trg_top.v \
	PARTITION_NETLIST=$(HANDOFF_CHECK_DIR)/trg_matcher/trg_matcher.v TOP_SPEF=$(HANDOFF_CHECK_DIR)/trg_top_$(2).spef \
	PARTITION_SPEF=$(HANDOFF_CHECK_DIR)/trg_matcher/trg_matcher_$(2).spef

define handoff_readback
.PHONY: handoff-check-$(1)-$(2)
handoff-check: handoff-check-$(1)-$(2)
handoff-check-$(1)-$(2): THREADS = $(HANDOFF_THREADS)
handoff-check-$(1)-$(2): handoff-trg_top handoff-trg_matcher
	mkdir -p $(HANDOFF_CHECK)
	rm -f $(HANDOFF_CHECK)/$(1)_$(2).layout $(HANDOFF_CHECK)/$(1)_$(2).rpt
	$$(call handoff_readback_inputs,$(1),$(2)) OUT=$(HANDOFF_CHECK)/$(1)_$(2).layout \
	  $$(LAYOUT) -log $(HANDOFF_CHECK)/$(1)_$(2).layout.log scripts/handoff/figures.tcl | grep '^figures:\|^Error' || true
	$$(call handoff_readback_inputs,$(1),$(2)) BLOCK_LEF=$(HANDOFF_CHECK_DIR)/trg_top.lef \
	  BLOCK_LIBERTY=$(HANDOFF_CHECK_DIR)/trg_top_$(2).lib ORIGINAL=$(HANDOFF_WORK)/sdc/$(1)_$(2).original \
	  LAYOUT_FIGURES=$(HANDOFF_CHECK)/$(1)_$(2).layout FLAT_REPORT=$(FLAT_TIMING)/$(1)_$(2).rpt \
	  TOLERANCE=$(HANDOFF_TOLERANCE) OUT=$(HANDOFF_CHECK)/$(1)_$(2).rpt \
	  sta -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff/readback.tcl > $(HANDOFF_CHECK)/$(1)_$(2).log 2>&1 \
	  || grep '^Error' $(HANDOFF_CHECK)/$(1)_$(2).log || true
	-cat $(HANDOFF_CHECK)/$(1)_$(2).rpt
	python3 scripts/own_pending.py $(HANDOFF_CHECK)/$(1)_$(2).rpt --key trg_top/handoff/$(1)_$(2) \
	  --verdict '^readback $(1) $(2): (pass|FAIL)'
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(eval $(call handoff_readback,$(mode),$(corner)))))

# flat sign-off figures of the assembled block, named by the run they are recorded as
FLAT_FIGURES := $(HANDOFF_WORK)/flat_figures
FLAT_FIGURES_CORNERS := slow fast

define flat_figures_session
.PHONY: flat-figures-$(1)-$(2)
flat-figures-$(1)-$(2): THREADS = $(HANDOFF_THREADS)
flat-figures-$(1)-$(2):
	$$(call handoff_need,$$(call handoff_timing_inputs,$(2)))
	mkdir -p $(FLAT_FIGURES)
	PARTITION=trg_matcher MODE=$(1) CORNER=$(2) SDC=constraints/trg_top_$(1).sdc LIB_FILES='$$(call handoff_libraries,$(2))' \
	  TOP_NETLIST=$(HANDOFF_TOP_FINAL)/trg_top.v PARTITION_NETLIST=$(HANDOFF_MATCHER_FINAL)/trg_matcher.v \
	  TOP_SPEF=$(HANDOFF_TOP_FINAL)/trg_top_$(2).spef PARTITION_SPEF=$(HANDOFF_MATCHER_FINAL)/trg_matcher_$(2).spef \
	  OUT=$(FLAT_FIGURES)/$(1)_$(2).txt $$(TIMER) scripts/handoff/flat_figures.tcl 2>&1 | tee $(FLAT_FIGURES)/$(1)_$(2).log \
	  | grep '^flat figures\|^Error'
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(FLAT_FIGURES_CORNERS),$(eval $(call flat_figures_session,$(mode),$(corner)))))

flat-figures: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(FLAT_FIGURES_CORNERS),flat-figures-$(mode)-$(corner)))
	@test -n '$(FLAT_FIGURES_RUN)' || { echo "flat-figures: name the run, as FLAT_FIGURES_RUN=trg_top/NNN"; exit 1; }
	rm -f $(CHECKS)/hold_area/trg_matcher.rpt $(CHECKS)/hold_area/trg_top.rpt
	$(MAKE) -k hold-area CHECK_DATABASE_trg_matcher=$(HANDOFF_MATCHER_FINAL)/trg_matcher.odb \
	  CHECK_DATABASE_trg_top=$(HANDOFF_TOP_FINAL)/trg_top.odb || echo "flat-figures: hold area over its limit"
	python3 scripts/handoff/flat_summary.py --run $(FLAT_FIGURES_RUN) --commit $$(git rev-parse --short HEAD) \
	  --layout "$(handoff_layout_note)" --out $(FLAT_FIGURES)/summary.rst \
	  --hold-area $(CHECKS)/hold_area/trg_matcher.rpt --hold-area $(CHECKS)/hold_area/trg_top.rpt \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(FLAT_FIGURES_CORNERS),$(mode):$(corner):$(FLAT_FIGURES)/$(mode)_$(corner).txt))
