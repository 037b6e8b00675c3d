source flow/common/libraries.tcl
read_db $::env(INPUT)
set corner $::env(VIEW_CORNER)

# The views are written without the port drivers, whose delay would be counted into every
# arc at the top, and with only this corner loaded, so that each corner keeps its own delays.
# They come from behind the clock tree, since before it the clk pin carries the capacitance
# of every register's clock pin.
set constraints [open $::env(SDC)]
set lines [split [read $constraints] \n]
close $constraints
set view_sdc $::env(OUT)/trg_matcher_$corner.sdc
set filtered [open $view_sdc w]
puts $filtered [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $filtered
set ::clock_tree_built 1
read_sdc $view_sdc
source flow/common/parasitics.tcl

set block [ord::get_db_block]
if {[[[$block findBTerm clk] getNet] getWire] ne "NULL"} {
  use_lef_cut_resistance
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name trg_matcher_$corner $::env(OUT)/trg_matcher_$corner.lib
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/trg_matcher.lef
}
