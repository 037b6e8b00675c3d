source flow/common/libraries.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source flow/common/parasitics.tcl
source flow/common/report.tcl

# clock tree
# The library's fanout limit of 8 binds the tree as well. The builder spaces its own buffers:
# a distance between buffers of 160 or 200 um made the tree 15 to 25 levels deep.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_stage cts

# setup, then hold at both corners
repair_timing -setup
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# hold cells
set dbu [$block getDbUnitsPerMicron]
set hold_cells 0
set hold_area 0.0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set area [expr {$area + $cell_area}]
  if {![dict exists $before [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
set hold_share [expr {100 * $hold_area / $area}]
puts "hold: $hold_cells cells, [format %.0f $hold_area] um2, [format %.2f $hold_share]% of the cell area"
if {$hold_share >= $::env(HOLD_AREA_LIMIT)} {
  error "hold: cells take [format %.2f $hold_share]% of the cell area, limit $::env(HOLD_AREA_LIMIT)%"
}

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts_repair
report_clock_skew > $::env(OUT)/skew.rpt
report_clock_skew -hold >> $::env(OUT)/skew.rpt

write_db $::env(OUT)/cts.odb
write_def $::env(OUT)/cts.def
