source flow/common/libraries.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source flow/common/parasitics.tcl
source flow/common/report.tcl

# Tie nets into clear pins are held through the repairs of timing-driven placement, which
# would otherwise buffer them into large trees of their own, and reset_ties.tcl gives them
# tie cells near their pins.
source scripts/coupling_nets.tcl
set async [async_pins [lindex $::env(SLOW_LIB_FILES) 0] {}]
set held {}
foreach net [[ord::get_db_block] getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $async [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]} {
      lappend held $net
      break
    }
  }
}
foreach net $held {
  $net setDoNotTouch 1
}

# global placement and scan chains
global_placement -timing_driven -density $::env(PLACE_DENSITY)
foreach net $held {
  $net setDoNotTouch 0
}
source flow/common/scan_stitch.tcl

# a buffer at every port, so that the top drives one pin and sees one cell's drive
buffer_ports

# reset ties, then the last placement pass
source flow/trg_matcher/reset_ties.tcl
global_placement -incremental -density $::env(PLACE_DENSITY)

# spare cells, on a legal placement
detailed_placement
source flow/trg_matcher/reset_reassign.tcl
source flow/trg_matcher/spares.tcl
detailed_placement
check_placement -verbose

# electrical repair, with the buffer tree of scan_en
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair against ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place

write_db $::env(OUT)/place.odb
write_def $::env(OUT)/place.def
