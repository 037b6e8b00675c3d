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
