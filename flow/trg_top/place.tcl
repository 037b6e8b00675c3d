source flow/common/libraries.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(INPUT)
read_sdc $::env(SDC)
source flow/common/parasitics.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_dfrbp_2}

# global placement
global_placement -density $::env(PLACE_DENSITY) -timing_driven

# scan chains
# The lockup latch and its tie cell take their supplies, and the chains' new wires pull the
# placement once more.
source flow/trg_top/stitch.tcl
global_connect
global_placement -incremental -density $::env(PLACE_DENSITY)

# reset trees
source flow/trg_top/resets.tcl

# port buffers and electrical repair
# scan_en and test_mode are constant under the functional SDC, and the estimates give the nets
# of constant ports no wire, so even repair_design -case_ports built the scan_en tree by fanout
# alone and left test_mode one net from its port to the four partitions (2.86 ns of slew
# against 2.51 at their pins in release 2.1's first layout). Their case analysis is lifted for
# this repair.
buffer_ports -inputs -outputs
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
read_sdc $::env(SDC)
detailed_placement

# spare cells
source flow/trg_top/spares.tcl

# Sign-off asks for a buffer at every port, which setup repair took away from some inputs
# with long budgets, so the wire between each port and its buffer is left as it is. The
# clock ports are left to the clock trees.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $clock_ports} {
    set_dont_touch [$net getName]
  }
}

# setup repair at placement, with ideal clocks
# The repair moves no cells: in full rows such moves pushed neighbours far and lost more
# than they gained.
repair_timing -setup -skip_last_gasp -skip_cell_moves
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $::env(OUT)/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $::env(OUT)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT)/electrical.rpt
report_design_area
puts "timing: setup wns [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]],\
  hold wns [format %.3f [sta::worst_slack -min]]"

# utilization of the rows
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box getDX]) * [$box getDY]}]
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
  }
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts "placement: $cells cells, [format %.0f [expr {$cell_area / $dbu2}]] um2 of cells in [format %.0f [expr {$row_area / $dbu2}]] um2 of rows,\
  [format %.1f [expr {100 * $cell_area / $row_area}]]% used"

write_db $::env(OUT)/place.odb
write_def $::env(OUT)/place.def
