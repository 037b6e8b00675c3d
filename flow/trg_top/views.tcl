source flow/common/libraries.tcl
read_db $::env(INPUT)
set corner $::env(VIEW_CORNER)

# The view is timed on the corner's parasitics, read ahead of the constraints, whose port
# budgets count from the registers' mean clock arrival. It is written without the port
# drivers, whose delay would be counted into every arc at the chip, and with only this corner
# loaded, so that each corner keeps its own delays.
read_spef $::env(SPEF)
set constraints [open $::env(SDC)]
set lines [split [read $constraints] \n]
close $constraints
set view_sdc $::env(OUT)/trg_top_$corner.sdc
set filtered [open $view_sdc w]
puts $filtered [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $filtered
set ::clock_tree_built 1
read_sdc $view_sdc
write_timing_model -corner $corner -library_name trg_top_$corner $::env(OUT)/trg_top_$corner.lib
