# hit to merged candidate, observed at the merger's output inside the block, and last hit of a tick to its primitive
LATENCY := build/latency
LATENCY_CASE := $(LATENCY)/case
CELL_MODELS := $(CELL_DIR)/verilog/sg13g2_udp.v $(CELL_DIR)/verilog/sg13g2_stdcell.v

# The synthesized netlists are read where they stand and are not prerequisites, so that this target never
# rebuilds a level's synthesis.
LATENCY_TOP_NETLIST ?= build/trg_top/synth/trg_top.v
LATENCY_PARTITION_NETLIST ?= build/trg_matcher/synth/trg_matcher.v

# A phase over a limit passes as open only while signoff/pending lists it as trg_top/latency/ITEM, the item
# being the first word of its 'over:' line, and a listed phase that meets the limits fails.
LATENCY_VERDICT = grep '^ERROR' $@ | head -20; python3 scripts/own_pending.py $@ --key trg_top/latency \
	--verdict '^latency check: ' --items-verdict 'FAIL, [0-9]+ case\(s\) over the limits$$' \
	|| { echo "latency: failed, see $@"; exit 1; }

.PHONY: latency latency-rtl latency-netlist
latency: latency-rtl latency-netlist

latency-rtl: $(LATENCY)/rtl/latency.log
	@echo "latency at the RTL:"; grep '^FIGURE\|^over: \|^outside: ' $<

latency-netlist: $(LATENCY)/netlist/latency.log
	@echo "latency on the synthesized netlists:"; grep '^FIGURE\|^over: \|^outside: ' $<

$(LATENCY_CASE)/apb.hex: tests/latency/gen_latency.py force
	rm -rf $(@D)
	python3 tests/latency/gen_latency.py --out $(@D)

# LATENCY_RTL names a folder to read in place of the committed RTL
LATENCY_RTL ?=

$(LATENCY)/rtl/latency.log: $(LATENCY_CASE)/apb.hex
	@test -n '$(TOP_RTL_TREE)' || { echo "latency: $(TOP_COMMIT) has no rtl folder"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)/rtl_commit
	$(if $(LATENCY_RTL),cp $(LATENCY_RTL)/*.sv $(@D)/rtl_commit,git archive $(TOP_RTL_TREE) | tar -x -C $(@D)/rtl_commit)
	$(call SIMULATE,latency_tb,,$(@D)/rtl_commit,$(@D)/rtl_commit/trg_top.sv tb/sg13g2_slgcp_1.sv $(SRAM_MODELS) \
	  tests/latency/latency_tb.sv +cases=$(LATENCY_CASE) $(LATENCY_ARGUMENTS)) > $@ 2>&1 || { tail -30 $@; exit 1; }
	@$(LATENCY_VERDICT)

$(LATENCY)/netlist/latency.log: $(LATENCY_CASE)/apb.hex
	@for netlist in $(LATENCY_TOP_NETLIST) $(LATENCY_PARTITION_NETLIST); do \
	  test -s $$netlist || { echo "latency: no netlist $$netlist"; exit 1; }; done
	rm -rf $(@D) && mkdir -p $(@D)
	python3 tests/latency/probe.py $(LATENCY_TOP_NETLIST) $(@D)/merger_probe.svh
	$(call SIMULATE_GATES,latency_tb,NETLIST,$(@D),$(LATENCY_TOP_NETLIST) $(LATENCY_PARTITION_NETLIST) $(CELL_MODELS) \
	  $(SRAM_MODELS) tests/latency/latency_tb.sv +cases=$(LATENCY_CASE) $(LATENCY_ARGUMENTS)) > $@ 2>&1 \
	  || { tail -30 $@; exit 1; }
	@$(LATENCY_VERDICT)
