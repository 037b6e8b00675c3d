# synthesis of the partition at each accepted lane count, from the same committed RTL as the layout
SIZING := build/sizing
SIZING_LANES ?= 2 3 4

.PHONY: sizing
sizing: $(foreach lanes,$(SIZING_LANES),$(SIZING)/lanes_$(lanes)/counts.txt)
	@for lanes in $(SIZING_LANES); do echo "LANES $$lanes: $$(tr '\n' ' ' < $(SIZING)/lanes_$$lanes/counts.txt)"; done

$(SIZING)/lanes_%/counts.txt: SYNTH_TOP = trg_matcher
$(SIZING)/lanes_%/counts.txt: SYNTH_FILES = $(MATCHER_RTL_COPY)/trg_matcher.sv
$(SIZING)/lanes_%/counts.txt: SYNTH_LIBRARY_DIRS = $(MATCHER_RTL_COPY)
$(SIZING)/lanes_%/counts.txt: SYNTH_LIBS = $(SLOW_LIB_FILES)
$(SIZING)/lanes_%/counts.txt: SYNTH_LEFS = $(CELL_LEF) $(SRAM_LEFS)
$(SIZING)/lanes_%/counts.txt: SYNTH_SDC = $(MATCHER_FLOW_SDC)
$(SIZING)/lanes_%/counts.txt: SYNTH_OUT = $(SIZING)/lanes_$*
$(SIZING)/lanes_%/counts.txt: SYNTH_PARAMETERS = LANES=$*
$(SIZING)/lanes_%/counts.txt: $(MATCHER_NETLIST)
	mkdir -p $(@D)
	$(SYNTHESIZE) 2>&1 | tee $(@D)/synth.log
	@test -s $@

# sustained rate of the partition bench at each lane count, the input always offered and cand_ready always high
# The committed RTL before the collection test has no FRAME_HEIGHT, and takes SIZING_FRAME_REGISTER=0.
SIZING_FRAME_HEIGHT ?= 198
SIZING_FRAME_REGISTER ?= $(SIZING_FRAME_HEIGHT)

.PHONY: sizing-workload
sizing-workload: $(foreach lanes,$(SIZING_LANES),$(SIZING)/lanes_$(lanes)/sustained.log)
	@for lanes in $(SIZING_LANES); do \
	  echo "LANES $$lanes: $$(sed -n 's/^FIGURE hits_per_tick //p' $(SIZING)/lanes_$$lanes/sustained.log) hits per tick"; \
	done

$(SIZING)/rtl_commit/trg_matcher.sv: force
	@test -n '$(MATCHER_RTL_TREE)' || { echo "sizing: $(MATCHER_COMMIT) has no rtl folder"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(MATCHER_RTL_TREE) | tar -x -C $(@D)

# A rate below 75 hits per tick is the bench's one expected error here. Any other error fails the target.
$(SIZING)/lanes_%/sustained.log: SIMULATE_PARAMETERS = LANES=$*
$(SIZING)/lanes_%/sustained.log: $(SIZING)/rtl_commit/trg_matcher.sv force
	rm -rf $(@D)/cases && mkdir -p $(@D)
	python3 model/gen_matcher_cases.py --out $(@D)/cases --lanes $* --frame-height $(SIZING_FRAME_HEIGHT) \
	  --frame-register $(SIZING_FRAME_REGISTER) sustained
	$(call SIMULATE,trg_matcher_tb,,$(<D),$< tb/sg13g2_slgcp_1.sv $(SRAM_MODELS) tb/trg_matcher_tb.sv \
	  +test=sustained +cases=$(@D)/cases) > $@ 2>&1 || { tail -30 $@; exit 1; }
	@grep -q '^FIGURE hits_per_tick' $@ || { tail -30 $@; echo "sizing: no rate from LANES $*"; exit 1; }
	@! grep '^ERROR' $@ | grep -v 'sustained input' || { echo "sizing: LANES $* gave wrong words"; exit 1; }
