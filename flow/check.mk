CHECK_FLOW := build/check_flow
CHECK_FLOW_PENDING ?= signoff/pending

# the modes and constraints that the flow uses, the main mode first, and its abstract views
# The partition's constraints leave test_mode and scan_en free, so its one mode times the shift
# paths as well.
CHECK_FLOW_MODES_trg_matcher = func
CHECK_FLOW_MODES_trg_top = func shift
CHECK_FLOW_SDC_trg_matcher_func = $(MATCHER_FLOW_SDC)
CHECK_FLOW_SDC_trg_top_func = $(TOP_FLOW_SDC)
CHECK_FLOW_SDC_trg_top_shift = $(TOP_SHIFT_SDC)

CHECK_FLOW_VIEWS ?= $(or $(TOP_MATCHER_VIEWS),build/trg_matcher/views)
CHECK_FLOW_BLOCK_LEFS_trg_top = $(CHECK_FLOW_VIEWS)/trg_matcher.lef
check_flow_block_lib_trg_top = $(CHECK_FLOW_VIEWS)/trg_matcher_$(1).lib

# the furthest stage of the layout, the clock tree's repair counted with the tree, unless
# CHECK_FLOW_DEF and CHECK_FLOW_STAGE name another
# the level's build folder, build/<level> unless CHECK_FLOW_ROOT_<level> names another
check_flow_root = $(or $(CHECK_FLOW_ROOT_$(1)),build/$(1))
check_flow_stage = $(or $(CHECK_FLOW_STAGE),$(if $(wildcard $(call check_flow_root,$(1))/final/$(1).def),route,$(if $(wildcard $(call check_flow_root,$(1))/repair/repair.def $(call check_flow_root,$(1))/cts/cts.def),cts,place)))
check_flow_def = $(or $(CHECK_FLOW_DEF),$(firstword $(wildcard $(addprefix $(call check_flow_root,$(1))/,final/$(1).def repair/repair.def cts/cts.def place/place.def))))

# the router's own rule reports of the final layout, from the final step where it writes them
# and else from the route
# The top's ECO routes the layout again and checks it, so a fault in the route's reports may
# be gone from the final layout.
check_flow_router_reports = $(or $(CHECK_FLOW_DRC),$(wildcard $(call check_flow_root,$(1))/final/*drc*.rpt),$(wildcard $(call check_flow_root,$(1))/route/*drc*.rpt))

# the floorplan's core, which is the whole die where the floorplan names no other
check_flow_setting = $(shell sed -n 's/^export $(2) := //p' flow/$(1)/config.mk)
check_flow_core = $(or $(call check_flow_setting,$(1),CORE_AREA),$(call check_flow_setting,$(1),DIE_AREA))
check_flow_upper = $(shell echo $(1) | tr a-z A-Z)
check_flow_libraries = $(foreach corner,$(CORNERS),$(call check_flow_upper,$(corner))_LIB_FILES='$($(call check_flow_upper,$(corner))_LIB_FILES) $(call check_flow_block_lib_$(1),$(corner))')

# the parasitics of each corner, which the flow extracts from the routed layout
check_flow_routed = $(filter route,$(call check_flow_stage,$(1)))
check_flow_spef = $(call check_flow_root,$(1))/final/$(1)_$(2).spef

# one timing session for each mode and corner, of which the first also checks the layout
check_flow_scenes = $(foreach mode,$(CHECK_FLOW_MODES_$(1)),$(foreach corner,$(CORNERS),$(mode)_$(corner)))
define check_flow_session
	env $(call check_flow_libraries,$(1)) STAGE=$(call check_flow_stage,$(1)) DEF=$(call check_flow_def,$(1)) \
	  MODE=$(2) SDC=$(CHECK_FLOW_SDC_$(1)_$(2)) CORNER=$(3) $(if $(call check_flow_routed,$(1)),SPEF=$(call check_flow_spef,$(1),$(3))) \
	  LAYOUT_CHECKS=$(if $(filter $(2)_$(3),$(firstword $(call check_flow_scenes,$(1)))),1,0) \
	  BLOCK_LEFS='$(CHECK_FLOW_BLOCK_LEFS_$(1))' CORE_AREA='$(call check_flow_core,$(1))' REPORT=$(CHECK_FLOW)/$(1)/$(2)_$(3).txt \
	  openroad -no_splash -threads $(THREADS) -exit scripts/flow_report.tcl > $(CHECK_FLOW)/$(1)/$(2)_$(3).log 2>&1 \
	  || { tail -5 $(CHECK_FLOW)/$(1)/$(2)_$(3).log; exit 1; }

endef

.PHONY: check-flow-trg_matcher check-flow-trg_top
check-flow-trg_matcher check-flow-trg_top: check-flow-%:
	@test -n "$(call check_flow_def,$*)" || { echo "check-flow-$*: no layout of $*"; exit 1; }
	@test -f "$(call check_flow_def,$*)" || { echo "check-flow-$*: no file $(call check_flow_def,$*)"; exit 1; }
	@for sdc in $(foreach mode,$(CHECK_FLOW_MODES_$*),'$(CHECK_FLOW_SDC_$*_$(mode))'); do \
	  test -f "$$sdc" || { echo "check-flow-$*: no constraints '$$sdc'"; exit 1; }; \
	done
	@for spef in $(if $(call check_flow_routed,$*),$(foreach corner,$(CORNERS),$(call check_flow_spef,$*,$(corner)))); do \
	  test -f $$spef || { echo "check-flow-$*: no parasitics $$spef of the routed layout"; exit 1; }; \
	done
	@test -n "$(call check_flow_core,$*)" || { echo "check-flow-$*: flow/$*/config.mk gives no core"; exit 1; }
	@echo "check-flow-$*: $(call check_flow_stage,$*) stage, $(call check_flow_def,$*), modes $(CHECK_FLOW_MODES_$*)"
	rm -rf $(CHECK_FLOW)/$*
	mkdir -p $(CHECK_FLOW)/$*
	$(foreach mode,$(CHECK_FLOW_MODES_$*),$(foreach corner,$(CORNERS),$(call check_flow_session,$*,$(mode),$(corner))))
	python3 scripts/check_flow.py $(foreach scene,$(call check_flow_scenes,$*),$(CHECK_FLOW)/$*/$(scene).txt) \
	  --name $* --pending $(CHECK_FLOW_PENDING) $(if $(call check_flow_routed,$*),$(addprefix --drc ,$(call check_flow_router_reports,$*)))

# the top's floorplan, wires and scan chains, on the routed layout or else the placed one
CHECK_FLOORPLAN_TOP_DEF ?= $(firstword $(wildcard build/trg_top/final/trg_top.def build/trg_top/place/place.def))

.PHONY: check-floorplan-trg_top
check-floorplan-trg_top:
	@test -n "$(CHECK_FLOORPLAN_TOP_DEF)" || { echo "check-floorplan-trg_top: no layout of trg_top"; exit 1; }
	MATCHER_LEF=$(TOP_MATCHER_LEF) openroad -python -exit -threads 1 scripts/check_floorplan_top.py \
	  $(CHECK_FLOORPLAN_TOP_DEF) flow/trg_top/config.mk
