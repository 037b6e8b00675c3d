source flow/common/libraries.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(INPUT)
set_mode func
read_sdc $::env(SDC)
source flow/common/parasitics.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/trg_top/modes.tcl

# parasitics as sign-off extracts them, the slow corner with 12% more capacitance and the fast
# corner with 12% less
use_lef_cut_resistance
define_process_corner -ext_model_index 0 nominal
# a layout whose route did not close cannot be extracted, and is timed on placement estimates
if {[info exists ::env(ESTIMATE)]} {
  estimate_parasitics -placement
  report_slacks estimate
  report_checks -path_delay max -group_path_count 30 -format end > $::env(OUT)/setup_ends.rpt
  exit
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(OUT)/timing_nominal.spef
write_spef $nominal
set file [open $nominal]
set text [read $file]
close $file
file delete $nominal
foreach corner $::env(CORNERS) {
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled
  set spef $::env(OUT)/timing_$corner.spef
  set file [open $spef w]
  puts -nonewline $file $scaled
  close $file
  read_spef -corner $corner $spef
  read_spef -corner ${corner}_shift $spef
  file delete $spef
}
report_slacks eco
puts "timing: [sta::max_capacitance_violation_count] pins over their load limits, [sta::max_slew_violation_count] over their slew limits"
report_checks -path_delay max -group_path_count 30 -format end > $::env(OUT)/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::env(OUT)/setup.rpt
report_checks -path_delay min -group_path_count 30 -format end > $::env(OUT)/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT)/electrical.rpt
if {[info exists ::env(PATH_TO)]} {
  report_checks -path_delay max -to [get_pins -quiet [string trim [read [open $::env(PATH_TO)]]]] -fields {slew cap fanout} -digits 3 > $::env(OUT)/path.rpt
}
