include tools/sim.mk

CHECKS := build/own_checks
CHECK_LEVELS := trg_matcher trg_top
CHECK_THREADS ?= 4
CHECK_TARGETS := scan-shift reset-check flat-timing hold-area utilization

.PHONY: $(CHECK_TARGETS)
$(CHECK_TARGETS): THREADS = $(CHECK_THREADS)

# layouts and RTL that the checks read
RELEASE_ROOT ?= build
RELEASE_RTL ?= rtl

# a database given as CHECK_DATABASE_<level>, else the level's furthest, and its stage by folder
check_database = $(or $(CHECK_DATABASE_$(1)),$(firstword $(wildcard $(RELEASE_ROOT)/$(1)/final/$(1).odb $(RELEASE_ROOT)/$(1)/route/route.odb \
	$(RELEASE_ROOT)/$(1)/cts/cts.odb $(RELEASE_ROOT)/$(1)/place/place.odb)))
check_stage = $(notdir $(patsubst %/,%,$(dir $(call check_database,$(1)))))
check_no_database = { echo "$(1): no layout database of $(2) under $(RELEASE_ROOT)/$(2)"; exit 1; }

# scan shift through every chain, the partition alone and the assembled block
SCAN_SHIFT := $(CHECKS)/scan_shift
CELL_LIBERTY := $(firstword $(SLOW_LIB_FILES))
MACRO_LIBERTY := $(wordlist 2,$(words $(SLOW_LIB_FILES)),$(SLOW_LIB_FILES))
SCAN_SHIFT_MODELS := $(SCAN_SHIFT)/models/cells.v $(SCAN_SHIFT)/models/macros.v tb/sg13g2_slgcp_1.sv

# a netlist given as SCAN_SHIFT_NETLIST_<level>, else the routed one, else one written from the furthest database
scan_shift_source = $(or $(SCAN_SHIFT_NETLIST_$(1)),$(wildcard $(RELEASE_ROOT)/$(1)/final/$(1).v),$(call check_database,$(1)))
scan_shift_netlist = $(if $(filter %.v,$(call scan_shift_source,$(1))), \
	cp $(call scan_shift_source,$(1)) $(2)/$(1).v, \
	INPUT=$(call scan_shift_source,$(1)) OUTPUT=$(2)/$(1).v \
	$(LAYOUT) -log $(2)/$(1)_netlist.log scripts/scan_shift/netlist.tcl > /dev/null)

.PHONY: scan-shift-models scan-shift-trg_matcher scan-shift-trg_top
scan-shift: scan-shift-trg_matcher scan-shift-trg_top

scan-shift-models:
	rm -rf $(SCAN_SHIFT)/models
	mkdir -p $(SCAN_SHIFT)/models
	$(call LIBERTY_MODELS,$(CELL_LIBERTY),$(MACRO_LIBERTY),$(SCAN_SHIFT)/models/cells.v,$(SCAN_SHIFT)/models/macros.v)

# a level's run: its top, the levels whose netlists it reads, the bench's defines and the tracer's options
define scan_shift_run
scan-shift-$(1): THREADS = $(CHECK_THREADS)
scan-shift-$(1): scan-shift-models
	$(foreach level,$(2),@test -n "$$(call scan_shift_source,$(level))" || $$(call check_no_database,scan-shift,$(level))
	)
	@echo "scan-shift: $(1) from $(foreach level,$(2),$$(call scan_shift_source,$(level)))"
	rm -rf $(SCAN_SHIFT)/$(1)
	mkdir -p $(SCAN_SHIFT)/$(1)
	$(foreach level,$(2),$$(call scan_shift_netlist,$(level),$(SCAN_SHIFT)/$(1))
	)
	python3 scripts/scan_shift/chains.py --top $(1) $(4) --report $(SCAN_SHIFT)/$(1)/chains.txt \
	  --arguments $(SCAN_SHIFT)/$(1)/bench.args $(foreach level,$(2),$(SCAN_SHIFT)/$(1)/$(level).v)
	$$(call SIMULATE_NETLIST,scan_shift_tb,$(3),$(SCAN_SHIFT)/$(1)/bench,$$(SCAN_SHIFT_MODELS) \
	  $(foreach level,$(2),$(SCAN_SHIFT)/$(1)/$(level).v) scripts/scan_shift/scan_shift_tb.sv) \
	  > $(SCAN_SHIFT)/$(1)/build.log 2>&1 || { tail -20 $(SCAN_SHIFT)/$(1)/build.log; exit 1; }
	$$(call NETLIST_BENCH,scan_shift_tb,$(SCAN_SHIFT)/$(1)/bench) $$$$(cat $(SCAN_SHIFT)/$(1)/bench.args) \
	  2>&1 | tee $(SCAN_SHIFT)/$(1)/shift.log | grep 'scan shift'
	@grep -q '^scan shift: every chain delivered its pattern intact' $(SCAN_SHIFT)/$(1)/shift.log
endef
$(eval $(call scan_shift_run,trg_matcher,trg_matcher,,))
$(eval $(call scan_shift_run,trg_top,trg_matcher trg_top,BLOCK,--partition trg_matcher))

# reset from an unknown state, in four states
RESET_CHECK := $(CHECKS)/reset_check
RESET_CHECK_RTL_DIR ?= $(RELEASE_RTL)
SRAM_MODELS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: reset-check-trg_matcher reset-check-trg_top
reset-check: reset-check-trg_matcher reset-check-trg_top
reset-check-trg_matcher reset-check-trg_top: THREADS = $(CHECK_THREADS)
reset-check-trg_matcher: RESET_CHECK_DEFINES =
reset-check-trg_top: RESET_CHECK_DEFINES = BLOCK

reset-check-trg_matcher reset-check-trg_top: reset-check-%:
	mkdir -p $(RESET_CHECK)
	@echo "reset-check: $* from $(RESET_CHECK_RTL_DIR)"
	$(call SIMULATE,reset_check_tb,$(RESET_CHECK_DEFINES),$(RESET_CHECK_RTL_DIR),$(RESET_CHECK_RTL_DIR)/$*.sv \
	  tb/sg13g2_slgcp_1.sv $(SRAM_MODELS) scripts/reset_check/reset_check_tb.sv) > $(RESET_CHECK)/$*.log 2>&1 \
	  || { grep -v warning $(RESET_CHECK)/$*.log | tail -30; exit 1; }
	@grep '^reset check' $(RESET_CHECK)/$*.log
	@grep -q '^reset check: every control output known' $(RESET_CHECK)/$*.log

# flat timing of the routed block with extracted parasitics, each mode and corner in its own session
FLAT_TIMING := $(CHECKS)/flat_timing
FLAT_TIMING_MODES := func shift
FLAT_TIMING_CORNERS := slow fast
FLAT_TIMING_ROOT ?= $(RELEASE_ROOT)
flat_timing_netlist = $(FLAT_TIMING_ROOT)/$(1)/final/$(1).v
flat_timing_spef = $(FLAT_TIMING_ROOT)/$(1)/final/$(1)_$(2).spef

# flat timing reads the libraries of the layout flow, which are sign-off's, in OpenSTA, the timer
# that sign-off and the read-back of the views use (tools/README.rst gives the reason)
TIMER = sta -no_splash -threads $(THREADS) -exit
flat_timing_libraries_slow = $(SLOW_LIB_FILES)
flat_timing_libraries_fast = $(FAST_LIB_FILES)
flat_timing_inputs = $(foreach level,$(CHECK_LEVELS),$(call flat_timing_netlist,$(level)) $(call flat_timing_spef,$(level),$(1)))
flat_timing_missing = $(filter-out $(wildcard $(call flat_timing_inputs,$(1))),$(call flat_timing_inputs,$(1)))

define flat_timing_session
.PHONY: flat-timing-$(1)-$(2)
flat-timing: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2): THREADS = $(CHECK_THREADS)
flat-timing-$(1)-$(2):
	@$$(if $$(call flat_timing_missing,$(2)),echo "flat-timing: no $$(call flat_timing_missing,$(2))"; exit 1,true)
	mkdir -p $(FLAT_TIMING)
	PARTITION=trg_matcher MODE=$(1) CORNER=$(2) SDC=constraints/trg_top_$(1).sdc LIB_FILES='$$(flat_timing_libraries_$(2))' \
	  TOP_NETLIST=$$(call flat_timing_netlist,trg_top) PARTITION_NETLIST=$$(call flat_timing_netlist,trg_matcher) \
	  TOP_SPEF=$$(call flat_timing_spef,trg_top,$(2)) PARTITION_SPEF=$$(call flat_timing_spef,trg_matcher,$(2)) \
	  OUT=$(FLAT_TIMING)/$(1)_$(2).rpt $$(TIMER) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_TIMING)/$(1)_$(2).log \
	  | grep '^flat timing\|^Error'
endef
$(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),$(eval $(call flat_timing_session,$(mode),$(corner)))))

# hold cells and utilization of each level's furthest database, the partition against the band of
# its floorplan check and the top against the first 62 +- 8%
UTILIZATION_TARGET_trg_matcher := $(UTILIZATION_TARGET)
UTILIZATION_BOUND_trg_matcher := $(UTILIZATION_BOUND)
UTILIZATION_TARGET_trg_top := 62
UTILIZATION_BOUND_trg_top := 8

define level_area_checks
.PHONY: hold-area-$(1) utilization-$(1)
hold-area: hold-area-$(1)
utilization: utilization-$(1)
hold-area-$(1) utilization-$(1): THREADS = $(CHECK_THREADS)

hold-area-$(1):
	@test -n "$$(call check_database,$(1))" || $$(call check_no_database,hold-area,$(1))
	mkdir -p $(CHECKS)/hold_area
	INPUT=$$(call check_database,$(1)) STAGE=$$(call check_stage,$(1)) OUT=$(CHECKS)/hold_area/$(1).rpt \
	  $$(LAYOUT) -log $(CHECKS)/hold_area/$(1).log scripts/hold_area.tcl | grep '^hold area\|^  \|^Error'

utilization-$(1):
	@test -n "$$(call check_database,$(1))" || $$(call check_no_database,utilization,$(1))
	mkdir -p $(CHECKS)/utilization
	rm -f $(CHECKS)/utilization/$(1).rpt
	-INPUT=$$(call check_database,$(1)) STAGE=$$(call check_stage,$(1)) OUT=$(CHECKS)/utilization/$(1).rpt \
	  UTILIZATION_TARGET=$$(UTILIZATION_TARGET_$(1)) UTILIZATION_BOUND=$$(UTILIZATION_BOUND_$(1)) \
	  $$(LAYOUT) -log $(CHECKS)/utilization/$(1).log scripts/utilization.tcl | grep '^utilization\|^Error'
	python3 scripts/own_pending.py $(CHECKS)/utilization/$(1).rpt --key $(1)/utilization --verdict '^utilization [a-z_]+: '
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call level_area_checks,$(level))))
