FILL_THREADS ?= 4
MATCHER_STREAM := build/trg_matcher/final/trg_matcher.gds
MATCHER_FILLED := build/trg_matcher/fill/trg_matcher.gds
TOP_STREAM = $(TOP)/final/trg_top.gds
TOP_FILLED = $(TOP)/fill/trg_top.gds
FILL_MEMORIES := RM_IHPSG13_*

# The top's TopMetal2 straps, 8 um wide on a 25 um pitch, cross every partition from 8.5 to
# 16.5 um above its own origin in both of its orientations, so its TopMetal2 fill takes the gaps.
MATCHER_TOPMETAL2_STRAPS := 25 8.5 16.5

# the monitor keep-out of the top takes no fill on any layer
TOP_KEEP_OUT = $(shell sed -n 's/^export KEEP_OUT := //p' flow/trg_top/config.mk)

.PHONY: fill-trg_matcher fill-trg_top
fill-trg_matcher: $(MATCHER_FILLED)
fill-trg_top: $(TOP_FILLED)

build/trg_matcher/fill/inputs.sha: $(MATCHER_STREAM) force
	$(call stamp,$< scripts/metal_fill.py,FILL_THREADS FILL_MEMORIES MATCHER_TOPMETAL2_STRAPS)

$(MATCHER_FILLED): build/trg_matcher/fill/inputs.sha
	python3 scripts/metal_fill.py --input $(MATCHER_STREAM) --top trg_matcher --output $@ --threads $(FILL_THREADS) \
	  --memories '$(FILL_MEMORIES)' --topmetal2-straps '$(MATCHER_TOPMETAL2_STRAPS)' --report $(@D)/density.txt \
	  2>&1 | tee $(@D)/fill.log
	@test -s $@

# the top fills the spine and the channels, around the filled partitions that its stream merged
# Its own density figures are left to sign-off's density deck, as measuring them over the flat
# die took 20 minutes against 2 for the fill.
$(TOP)/fill/inputs.sha: $(TOP_STREAM) force
	$(call stamp,$< scripts/metal_fill.py flow/trg_top/config.mk,FILL_THREADS FILL_MEMORIES TOP_KEEP_OUT)

$(TOP_FILLED): $(TOP)/fill/inputs.sha
	@test -n '$(TOP_KEEP_OUT)' || { echo "fill: no KEEP_OUT in flow/trg_top/config.mk"; exit 1; }
	python3 scripts/metal_fill.py --input $(TOP_STREAM) --top trg_top --output $@ --threads $(FILL_THREADS) \
	  --blocks trg_matcher --memories '$(FILL_MEMORIES)' --keep-out '$(TOP_KEEP_OUT)' 2>&1 | tee $(@D)/fill.log
	@test -s $@
