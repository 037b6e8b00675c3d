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

# The kit's filler rules on each level's filled stream (scripts/fill_drc.py). Sign-off's release
# leaves the kit's extra rules out above 10,000 cells, and the fill width and fill-to-fill space rules
# are among them: the whole die's fill layers go through the kit's sg13g2_maximal.drc.
FILL_DRC := $(CHECKS)/fill_drc
.PHONY: fill-drc $(addprefix fill-drc-,$(CHECK_LEVELS))
fill-drc: $(addprefix fill-drc-,$(CHECK_LEVELS))
$(addprefix fill-drc-,$(CHECK_LEVELS)): fill-drc-%:
	@test -s $(RELEASE_ROOT)/$*/fill/$*.gds || { echo "fill-drc: no filled stream $(RELEASE_ROOT)/$*/fill/$*.gds"; exit 1; }
	rm -rf $(FILL_DRC)/$*
	python3 scripts/fill_drc.py --gds $(RELEASE_ROOT)/$*/fill/$*.gds --top $* --out $(FILL_DRC)/$* --threads $(CHECK_THREADS)

# Places where the fill of releases up to 2.3 broke the kit's fill width and fill-to-fill space
# rules, as x,y in um of each level's own origin: a window of 60 um around each is cut out with every
# layer and goes through the kit's main deck and sg13g2_maximal.drc.
FILL_DRC_PLACES_trg_matcher := 12.240,57.330 396.660,247.380 908.640,1069.088 11.550,458.640 366.207,202.230 \
	874.240,343.560 9.223,35.073 361.200,393.540 1096.560,35.490 12.082,515.967 388.360,361.200 950.880,1183.140 \
	58.580,266.910 516.225,57.540 966.600,35.800 20.148,176.373 466.127,177.240 20.200,35.800 423.345,462.105 \
	868.977,669.915 633.602,294.000 1006.010,680.400
FILL_DRC_PLACES_trg_top := 33.843,1207.290 1006.077,1302.630 2062.130,1454.670 2.400,1222.200 1156.322,1212.120 \
	2092.830,1335.600 6.480,1260.003 1667.280,1534.680 2218.320,1413.300 30.240,1654.382 1960.800,1411.620 \
	2218.560,1504.860 23.172,1206.660 1081.443,1666.285 2053.807,1193.640 69.597,1564.500 765.122,1205.190 \
	1711.678,1667.190 48.960,1648.290 628.320,1541.610 1549.200,1201.410 19.742,1351.530 1061.215,1536.675 \
	1835.108,1632.435
fill_drc_comma := ,
.PHONY: fill-drc-places $(addprefix fill-drc-places-,$(CHECK_LEVELS))
fill-drc-places: $(addprefix fill-drc-places-,$(CHECK_LEVELS))
$(addprefix fill-drc-places-,$(CHECK_LEVELS)): fill-drc-places-%:
	@test -s $(RELEASE_ROOT)/$*/fill/$*.gds || { echo "fill-drc-places: no filled stream $(RELEASE_ROOT)/$*/fill/$*.gds"; exit 1; }
	rm -rf $(FILL_DRC)/$*_places
	python3 scripts/fill_drc.py --gds $(RELEASE_ROOT)/$*/fill/$*.gds --top $* --out $(FILL_DRC)/$*_places \
	  --threads $(CHECK_THREADS) $(foreach place,$(FILL_DRC_PLACES_$*),--window '$(subst $(fill_drc_comma), ,$(place))')
