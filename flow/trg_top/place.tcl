source flow/common/libraries.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source flow/common/parasitics.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_dfrbp_2}

# global placement
global_placement -density $::env(PLACE_DENSITY) -timing_driven

# scan chains
source flow/trg_top/stitch.tcl

# port buffers and electrical repair
# scan_en and test_mode are constant under the functional SDC, which would leave their nets
# unbuffered: -case_ports buffers them too, and scan_en reaches every flop.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# setup repair at placement, with ideal clocks
# Cells stay where detailed placement put them: in rows this full, moving cells for timing
# pushed others far and lost more than it gained.
repair_timing -setup -skip_last_gasp -skip_cell_moves
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $::env(OUT)/setup_slow.rpt
report_checks -corner slow -path_delay min -group_path_count 20 -format full_clock_expanded > $::env(OUT)/hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT)/electrical.rpt
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

write_db $::env(OUT)/place.odb
write_def $::env(OUT)/place.def
