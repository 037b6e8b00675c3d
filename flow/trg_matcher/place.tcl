source flow/common/libraries.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source flow/common/parasitics.tcl

# global placement and scan chains
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source flow/common/scan_stitch.tcl
global_placement -incremental -density $::env(PLACE_DENSITY)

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
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $::env(OUT)/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT)/electrical.rpt
puts "timing: setup wns [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]],\
  hold wns [format %.3f [sta::worst_slack -min]]"

write_db $::env(OUT)/place.odb
write_def $::env(OUT)/place.def
