EQUIV_TOOL := eqcheck

EQUIV_RTL_DIR ?= rtl
EQUIV_BUDGET_S ?= 1800
EQUIV_LIBS ?= $(SLOW_LIB_FILES)
EQUIV_SCAN_OUTPUTS := scan_out

# partitions are black boxes at the top, compared at their pins
EQUIV_BLACKBOXES_trg_top := trg_matcher

# The stitched top feeds the partitions' scan inputs from its own flops, where the RTL feeds them
# from the ports. These pins are tied low on both sides, since the partition's own check shows
# that it ignores them while scan_en is low.
EQUIV_TIED_BOX_INPUTS_trg_top := trg_matcher/scan_in

# synthesis as the flow runs it, again with its stages for hints
equiv-trg_matcher: SYNTH_TOP = trg_matcher
equiv-trg_matcher: SYNTH_LIBS = $(SLOW_LIB_FILES)
equiv-trg_matcher: SYNTH_LEFS = $(CELL_LEF) $(SRAM_LEFS)
equiv-trg_matcher: SYNTH_SDC = $(MATCHER_FLOW_SDC)
equiv-trg_top: SYNTH_TOP = trg_top
equiv-trg_top: SYNTH_BLACKBOXES = trg_matcher
equiv-trg_top: SYNTH_LIBS = $(SLOW_LIB_FILES) $(EQUIV_VIEWS)/trg_matcher_slow.lib
equiv-trg_top: SYNTH_LEFS = $(CELL_LEF) $(SRAM_LEFS) $(EQUIV_VIEWS)/trg_matcher.lef
equiv-trg_top: SYNTH_SDC = $(TOP_FLOW_SDC)
equiv-%: SYNTH_FILES = $(EQUIV_RTL_DIR)/$*.sv
equiv-%: SYNTH_LIBRARY_DIRS = $(EQUIV_RTL_DIR)
equiv-%: SYNTH_OUT = $(call equiv_folder,$*)/synthesis
EQUIV_VIEWS ?= $(or $(TOP_MATCHER_VIEWS),build/trg_matcher/views)

# the furthest stage that the flow has written, unless EQUIV_NETLIST names a netlist
equiv_root = $(or $(EQUIV_ROOT_$(1)),build/$(1))
equiv_netlist = $(or $(EQUIV_NETLIST),$(firstword $(wildcard $(addprefix $(call equiv_root,$(1))/,final/$(1).v final/$(1).odb \
	repair/repair.odb cts/cts.odb place/place.odb synth/$(1).v))))

# the flow's synthesized netlist, the golden or candidate of the jobs that name in/synthesis.v
equiv_synthesis = $(call equiv_root,$(1))/synth/$(1).v
equiv_through_synthesis = $(shell grep -ls in/synthesis.v tools/equiv/$(1)_*.yaml)

# The checker refuses a path through a symbolic link and inputs in its working folder.
equiv_folder = $(shell realpath -m build)/equiv/$(1)

equiv_comma := ,
equiv_space := $(subst x,,x x)
equiv_libraries = $(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(abspath $(EQUIV_LIBS))))

.PHONY: equiv-trg_matcher equiv-trg_top
equiv-trg_matcher equiv-trg_top: equiv-%:
	@test -n "$(call equiv_netlist,$*)" || { echo "equiv-$*: no netlist of $*"; exit 1; }
	@test -f "$(call equiv_netlist,$*)" || { echo "equiv-$*: no file $(call equiv_netlist,$*)"; exit 1; }
	@test -f $(EQUIV_RTL_DIR)/$*.sv || { echo "equiv-$*: no $(EQUIV_RTL_DIR)/$*.sv"; exit 1; }
	@test -n "$(wildcard tools/equiv/$*_*.yaml)" || { echo "equiv-$*: no job settings tools/equiv/$*_*.yaml"; exit 1; }
	@test -z "$(call equiv_through_synthesis,$*)" || test -f $(call equiv_synthesis,$*) \
	  || { echo "equiv-$*: no synthesized netlist $(call equiv_synthesis,$*)"; exit 1; }
	@echo "equiv-$*: $(call equiv_netlist,$*) against $(EQUIV_RTL_DIR)"
	rm -rf $(call equiv_folder,$*)
	mkdir -p $(call equiv_folder,$*)/in

# reference
	$(SYNTHESIS_TOOL) ref --top $* $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BLACKBOXES_$*)) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --threads $(THREADS) \
	  --findings $(call equiv_folder,$*)/in/findings.txt -o $(call equiv_folder,$*)/in/reference.v \
	  -y $(EQUIV_RTL_DIR) $(EQUIV_RTL_DIR)/$*.sv > $(call equiv_folder,$*)/reference.log 2>&1 \
	  || { cat $(call equiv_folder,$*)/reference.log; exit 1; }
	$(if $(EQUIV_TIED_BOX_INPUTS_$*),python3 tools/equiv/functional_copy.py $(call equiv_folder,$*)/in/reference.v \
	  $(call equiv_folder,$*)/in/reference.v --top $* $(addprefix --tie-box-input ,$(EQUIV_TIED_BOX_INPUTS_$*)) \
	  --boxes $(call equiv_folder,$*)/in/reference.v.boxes)

# stages for hints, which the checker reads only with the boxes declared in each
# A failed run leaves the proof without hints.
	EQUIV_STAGES=$(call equiv_folder,$*)/in/stages $(subst tools/synth.tcl,tools/equiv/hints.tcl,$(SYNTHESIZE)) \
	  > $(call equiv_folder,$*)/synthesis.log 2>&1 || echo "equiv-$*: synthesis for hints failed, see $(call equiv_folder,$*)/synthesis.log"
	@if cmp -s $(call equiv_folder,$*)/synthesis/$*.v $(call equiv_synthesis,$*); then \
	  echo "equiv-$*: hints from a synthesis equal to the flow's"; \
	else \
	  echo "equiv-$*: note: the hints come from a synthesis that differs from $(call equiv_synthesis,$*)"; \
	fi
	$(if $(EQUIV_BLACKBOXES_$*),for stage in $(call equiv_folder,$*)/in/stages/*.v; do \
	  [ -f $$stage ] || continue; tail -n +2 $(call equiv_folder,$*)/in/reference.v.boxes >> $$stage; done)

# netlists, the last one written from the layout database if need be, without the scan outputs
	$(if $(filter %.odb,$(call equiv_netlist,$*)), \
	  INPUT=$(call equiv_netlist,$*) OUTPUT=$(call equiv_folder,$*)/layout.v \
	  $(LAYOUT) -log $(call equiv_folder,$*)/layout.log tools/equiv/netlist.tcl > /dev/null, \
	  cp $(call equiv_netlist,$*) $(call equiv_folder,$*)/layout.v)
	python3 tools/equiv/functional_copy.py $(call equiv_folder,$*)/layout.v $(call equiv_folder,$*)/in/netlist.v --top $* \
	  $(addprefix --remove-output ,$(EQUIV_SCAN_OUTPUTS)) $(addprefix --tie-box-input ,$(EQUIV_TIED_BOX_INPUTS_$*)) \
	  --boxes $(call equiv_folder,$*)/in/reference.v.boxes

	$(if $(call equiv_through_synthesis,$*), \
	  python3 tools/equiv/functional_copy.py $(call equiv_synthesis,$*) $(call equiv_folder,$*)/in/synthesis.v --top $* \
	    $(addprefix --remove-output ,$(EQUIV_SCAN_OUTPUTS)) $(addprefix --tie-box-input ,$(EQUIV_TIED_BOX_INPUTS_$*)) \
	    --boxes $(call equiv_folder,$*)/in/reference.v.boxes)

# one job for each settings file, all run, each passing on exit 0 alone
# An x of the RTL may be any value only where the reference's findings report one, and the
# stages of synthesis guide only the jobs whose golden is the reference.
	@cd $(call equiv_folder,$*) && rtl_x=free && \
	if grep -qE '^(x|z|undriven|full_case|parallel_case) ' in/findings.txt; then rtl_x=dont_care; fi && \
	status=0 && \
	for settings in $(abspath $(wildcard tools/equiv/$*_*.yaml)); do \
	  job=$$(basename $$settings .yaml); \
	  golden=$$(sed -n "s|^  - \['\(in/[a-z]*\.v\)'.*|\1|p" $$settings | head -1); \
	  golden_x=free; \
	  if [ "$$golden" = in/reference.v ]; then golden_x=$$rtl_x; fi; \
	  sed -e "s|@TOP@|$*|; s|@LIBRARIES@|$(equiv_libraries)|; s|@GOLDEN_X@|$$golden_x|" \
	      -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|; s|@THREADS@|$(THREADS)|; s|@JOB@|$$job|" $(abspath tools/equiv/job.yaml) > $$job.yaml; \
	  cat $$settings >> $$job.yaml; \
	  if [ "$$golden" = in/reference.v ] && [ -f in/stages/hints.lec ]; then echo "hints: ['in/stages']" >> $$job.yaml; fi; \
	  start=$$(date +%s); \
	  code=0; \
	  timeout $$(($(EQUIV_BUDGET_S) + 300)) $(EQUIV_TOOL) --config $$job.yaml > $$job.out 2>&1 || code=$$?; \
	  verdict=$$(sed -n 's/.*Verdict: //p' $$job.out | tail -1); \
	  echo "equiv-$*: $$job exit $$code in $$(($$(date +%s) - start)) s: $${verdict:-no verdict, see $(call equiv_folder,$*)/$$job.out}"; \
	  if [ $$code -ne 0 ]; then \
	    status=1; \
	    python3 -c 'import json, sys; print("  " + json.load(open(sys.argv[1])).get("why", ""))' $$job.json 2> /dev/null || true; \
	  fi; \
	done; \
	exit $$status
