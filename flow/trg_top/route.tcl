source flow/common/libraries.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(INPUT)
set_mode func
read_sdc $::env(SDC)
source flow/common/parasitics.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
# The rows are little over half full, so the repairs may spend more area on each gain.
set_repair_area_per_period 20
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/trg_top/modes.tcl

set block [ord::get_db_block]
set db [ord::get_db]

source flow/trg_top/diodes.tcl
puts "route: [protect_gates antenna_partition] antenna diodes at the partitions and input ports"
detailed_placement

# global route
# The south logic band carries the west half's traffic past the SRAM row to the passage.
# With capacity cuts of 0.65, 0.5 and 0.15 on Metal2, Metal3 and above, that band could not
# take it (GRT-1285).
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
global_route -congestion_report_file $::env(OUT)/congestion.rpt
estimate_parasitics -global_routing
report_slacks global_route

# setup repair on the global routes
# Hold waits for extracted wires, as the global routes' estimate called for 528 hold cells
# where extraction found no miss.
# The repair keeps 0.3 ns in hand, as the estimate on global routes runs ahead of the wires that
# follow: on the first layouts of release 2.5 it read +0.17 to +0.32 ns at the repair's end,
# -0.35 to -1.22 ns once the changed nets were routed again, and -0.29 to -0.38 ns on extracted
# wires after the route's own repair.
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -skip_last_gasp -setup_margin 0.3
puts "route: [protect_gates antenna_repaired] antenna diodes at gates that repair added"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slacks global_repair

# antennas
# Diodes for long wires go in on the global routes, and the router cures what is left with
# diodes and bridges, for which it needs free sites, so the filler cells come after it.
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement -verbose

# clock tree wires
# The router takes up any wire above its top layer and moves others to make way, so the nets
# that the tree script drew in full, the only ones with wire before the route, are held as
# special nets, which it leaves as they are, until the last route is done.
set held {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    $net setSpecial
    lappend held $net
  }
}
puts "route: [llength $held] drawn nets held, [lmap net $held { $net getName }]"

# detailed route and repair on extracted wires
# Setup and limits are repaired first, on the slow corner's capacitance as sign-off extracts
# it (the rules plus 12%), with 12% of each load and slew limit in hand. In one call with hold
# the repair spent its rounds on the few hold and limit misses that routing left and never
# repaired setup: on release 2.1 it stood at -0.73 ns after three rounds. Hold follows on the
# rules' own capacitance.
# The platform's wire values give the cuts a tenth of the technology LEF's resistance, which
# sign-off extracts with, so the repair on extracted wires takes the LEF's too.
# Hold is aimed at 0.02 ns, the margin of release 1.0, and ends that meet it are not padded
# further: that padding took 322 hold cells (3,800 um2) and put the rows over their band.
use_lef_cut_resistance
detailed_route -output_drc $::env(OUT)/route_drc.rpt
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set slow_rules [slow_corner_rules $rules $::env(OUT)/rcx_slow.rules]
repair_on_extracted_wires -setup_only -every_gain -setup_margin 0.1 -limit_margin 12 -rounds 6 -rules $slow_rules
repair_on_extracted_wires -hold_margin 0.02 -hold_missed_only -limit_margin 12 -rules $rules
foreach net $held {
  $net clearSpecial
}

# fill, without decap cells, whose Metal1 breaks the rules
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

# checks
set antenna_count [check_antennas -report_file $::env(OUT)/antenna.rpt]
set wiring_faults [count_wiring_faults]
drt::check_drc -output_file $::env(OUT)/drc.rpt
puts "route: $antenna_count antenna violations, $wiring_faults wiring faults"
write_db $::env(OUT)/trg_top.odb
write_def $::env(OUT)/trg_top.def
write_verilog -remove_cells $fillers $::env(OUT)/trg_top.v

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_slacks route
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $::env(OUT)/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $::env(OUT)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT)/electrical.rpt
report_design_area

# hold cells, the repairs' own and the delay cells at the ports
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] || ([string match sg13g2_dlygate* [$master getName]] && ![string match *clk_delay_* [$inst getName]])} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
puts "route: $hold_cells hold cells take [format %.0f $hold_area] um2, [format %.2f [expr {100 * $hold_area / $cell_area}]]% of [format %.0f $cell_area] um2 of cells"
