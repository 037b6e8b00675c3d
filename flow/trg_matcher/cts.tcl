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

# the spare flops hang on the tree now, and are kept from here on
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_stage cts

# setup, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_hold_cells

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts_repair
report_clock_skew > $::env(OUT)/skew.rpt
report_clock_skew -hold >> $::env(OUT)/skew.rpt

write_db $::env(OUT)/cts.odb
write_def $::env(OUT)/cts.def
