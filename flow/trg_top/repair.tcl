source flow/common/libraries.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source flow/common/parasitics.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# constraints against the built tree
# The port budgets count from the registers' mean clock arrival, which the constraints
# measure only when they are read with the tree built.
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$area / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
}
proc report_slacks {stage} {
  foreach corner $::env(CORNERS) {
    puts "timing: $stage $corner setup wns [format %.3f [sta::worst_slack -max -scene $corner]]\
      tns [format %.3f [sta::total_negative_slack -max -scene $corner]],\
      hold wns [format %.3f [sta::worst_slack -min -scene $corner]] tns [format %.3f [sta::total_negative_slack -min -scene $corner]]"
  }
}
report_slacks tree

# setup and hold repair at both corners
# SRAM inputs hold up to 1 ns after the clock at the slow corner. A delay cell on the clock of
# the flops that drive them cost more hold cells than it saved, as their own data and scan
# inputs hold by only 0.1 to 0.6 ns, and clocking the SRAMs earlier took the setup slack of
# their address paths. Hold is therefore mended on the data paths alone.
repair_timing -setup -skip_last_gasp
set area_before [cell_area]
repair_timing -hold
set hold_area [expr {[cell_area] - $area_before}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slacks repair
puts "repair: hold cells take [format %.0f $hold_area] um2, [format %.2f [expr {100 * $hold_area / [cell_area]}]]% of the cell area"

# reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $::env(OUT)/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $::env(OUT)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT)/electrical.rpt
report_design_area
write_db $::env(OUT)/repair.odb
write_def $::env(OUT)/repair.def
