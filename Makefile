SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/common/common.mk

# A stage's stamp holds the sums of its inputs and its settings, and is rewritten only
# when these change, so a stage reruns on new content and not on a new date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach name,$(2),echo '$(name)=$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: help force
force:

help:
	@echo "make synth-trg_matcher place-trg_matcher cts-trg_matcher route-trg_matcher final-trg_matcher views-trg_matcher check-floorplan-trg_matcher handoff-trg_matcher"

include flow/trg_matcher/rules.mk
include flow/sizing.mk
include flow/sizing_rates.mk
include flow/latency.mk
-include flow/trg_top/rules.mk
include flow/fill.mk
include flow/formal.mk
-include ci.mk
include flow/handoff.mk
include flow/coupling.mk
