# sustained rate of the partition at each lane count, from a copy of the committed rtl folder and the
# own bench of tests/sizing, which overrides LANES; sign-off's partition bench keeps the planned value
SIZING_FRAME_HEIGHT ?= 198
SIZING_RATES := $(SIZING)/rates_h$(SIZING_FRAME_HEIGHT)

.PHONY: sizing-rates
sizing-rates: $(foreach lanes,$(SIZING_LANES),$(SIZING_RATES)/lanes_$(lanes)/rate.log)
	@for lanes in $(SIZING_LANES); do \
	  echo "LANES $$lanes: $$(sed -n 's/^FIGURE hits_per_tick //p' $(SIZING_RATES)/lanes_$$lanes/rate.log) hits per tick" \
	    "at frame $(SIZING_FRAME_HEIGHT)"; \
	done

$(SIZING)/rtl_commit/trg_matcher.sv: force
	@test -n '$(MATCHER_RTL_TREE)' || { echo "sizing: $(MATCHER_COMMIT) has no rtl folder"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(MATCHER_RTL_TREE) | tar -x -C $(@D)

# The case is generated for the lane count that it runs on, since the rank changes the candidates' order.
$(SIZING_RATES)/lanes_%/rate.log: $(SIZING)/rtl_commit/trg_matcher.sv force
	rm -rf $(@D) && mkdir -p $(@D)
	python3 tests/sizing/sustained.py --out $(@D) --lanes $* --frame-height $(SIZING_FRAME_HEIGHT)
	$(call SIMULATE,sizing_tb,SIZING_LANES=$*,$(<D),$< tb/sg13g2_slgcp_1.sv $(SRAM_MODELS) tests/sizing/sizing_tb.sv \
	  +cases=$(@D)/sustained) > $@ 2>&1 || { tail -30 $@; exit 1; }
	@grep -q '^BENCH PASS' $@ || { grep '^ERROR' $@ | head; echo "sizing: LANES $* gave wrong words"; exit 1; }
	@grep -q '^FIGURE hits_per_tick' $@ || { echo "sizing: no rate from LANES $*"; exit 1; }
