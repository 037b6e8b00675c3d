source flow/common/libraries.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source flow/common/parasitics.tcl
source flow/common/report.tcl

# global placement and scan chains
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source flow/common/scan_stitch.tcl
global_placement -incremental -density $::env(PLACE_DENSITY)

# a buffer at every port, so that the top drives one pin and sees one cell's drive
buffer_ports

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
