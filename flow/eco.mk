# signal matching between the RTL and the routed top, for the metal-only ECO
ECO_NETMATCH := build/eco/netmatch
ECO_NETLIST ?= build/trg_top/final/trg_top.v
ECO_RTL ?= rtl
ECO_PATCHED ?=
ECO_NAMES ?=
NETMATCH = python3 scripts/eco/netmatch.py --netlist $(ECO_NETLIST) --rtl $(ECO_RTL) --out $(ECO_NETMATCH)

# self-check of the RTL against the netlist, failing on any point outside the allowed list
.PHONY: eco-netmatch eco-find eco-extract
eco-netmatch:
	$(NETMATCH) check

# netlist nets of the same and of the complement function as ECO_NAMES (reference wire names)
eco-find:
	@test -n '$(ECO_NAMES)' || { echo "eco-find: give ECO_NAMES"; exit 1; }
	$(NETMATCH) find --names $(ECO_NAMES) > $(ECO_NETMATCH)/find.json
	@echo "written $(ECO_NETMATCH)/find.json"

# patch logic for the RTL folder ECO_PATCHED on top of the netlist
eco-extract:
	@test -n '$(ECO_PATCHED)' || { echo "eco-extract: give ECO_PATCHED"; exit 1; }
	$(NETMATCH) extract --patched $(ECO_PATCHED)
