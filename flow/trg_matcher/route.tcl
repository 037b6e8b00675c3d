source flow/common/libraries.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/common/parasitics.tcl
source flow/common/report.tcl

# global route
# The vote SRAMs' read data leave their channel through its mouths, and the strip left of
# the stack is only 20 um wide. With 0.5 taken off Metal3 the channel's horizontal tracks
# could not carry the right mouth's share, and the strip overflowed.
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $::env(OUT)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# setup and hold against the global routes
# The global routes' estimate read the slow corner 0.67 ns better than the routed wires at
# sign-off's capacitance (run trg_matcher/020: -0.028 against -0.699). A margin here made it
# worse (0.4 ns in hand left -1.09 ns, 0.7 left -0.63 and 4,000 more cells), and so did
# estimates at sign-off's capacitance (-1.13 ns once routed, at 79.4% of the rows), so the
# margin stays 0 and the repair on extracted wires closes the gap.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(GLOBAL_ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT)/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage global_route_repair
report_hold_cells

# reset nets against the coupling bar
source flow/trg_matcher/reset_coupling.tcl

# antennas
repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $::env(OUT)/route_drc.rpt -verbose 1

# setup and hold on extracted wires
# Weak gates on long routed wires lost 0.4 ns against the global routes' estimate. Setup and
# limits are repaired on the slow corner's capacitance as sign-off extracts it, and hold then
# on the rules' own, nearer the fast corner's.
# Setup takes every gain: with rounds kept only for large gains it stopped 0.70 ns short,
# and with every gain it gained about 0.035 ns a round and stood at -0.218 ns after three.
use_lef_cut_resistance
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set slow_rules [slow_corner_rules $rules $::env(OUT)/rcx_slow.rules]
repair_on_extracted_wires -setup_margin $::env(ROUTED_SETUP_MARGIN) -setup_only -every_gain -rounds $::env(ROUTED_SETUP_ROUNDS) \
  -rules $slow_rules
repair_on_extracted_wires -hold_margin $::env(ROUTED_HOLD_MARGIN) -rules $rules
check_antennas -report_file $::env(OUT)/antenna.rpt

# fill
# Decap cells break the kit's Metal1 spacing (M1.b), so the rows take plain fill only.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the database is written ahead of extraction, which drops the router's patches
write_db $::env(OUT)/route.odb
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage route
# The slow corner again at sign-off's capacitance, which decides setup.
extract_parasitics -for_timing -ext_model_file $slow_rules
puts "timing: route slow setup at sign-off capacitance wns [format %.3f [sta::worst_slack -max -scene slow]]\
  tns [format %.3f [sta::total_negative_slack -max -scene slow]]"
report_hold_cells
