set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# standard cells first, since the first library sets the units
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $env(SYNTH_TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
  read_lef -library $lef
}
set_dont_use $env(SYNTH_DONT_USE)

# registers keep their names, values and polarity for the RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

set blackboxes {}
if {[info exists env(SYNTH_BLACKBOXES)]} {
  set blackboxes $env(SYNTH_BLACKBOXES)
}
foreach box $blackboxes {
  read_rtl -blackbox $box
}
# other modules come from the library folders, one module to a file of its name
foreach folder $env(SYNTH_LIBRARY_DIRS) {
  read_rtl -library_dir $folder
}
# parameters of the top module, as name=value words
if {[info exists env(SYNTH_PARAMETERS)]} {
  foreach parameter $env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
  }
}
read_rtl -top $top {*}$env(SYNTH_FILES)

read_sdc -read_dir [file dirname $env(SYNTH_SDC)] -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -effort $env(SYNTH_EFFORT)

report_results > $out/results.rpt
report_checks -path_count 20 > $out/paths.rpt
report_cell_usage > $out/cells.rpt
write_netlist $out/$top.v

# cell counts
set total 0
set buffers 0
set macros 0
set area 0.0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    incr macros
    continue
  }
  incr total
  if {[get_property $cell is_buffer]} {
    incr buffers
  }
  set area [expr {$area + [get_property $cell area]}]
}
set registers 0
foreach cell [all_registers -cells] {
  if {![get_property $cell is_macro]} {
    incr registers
  }
}
set counts [open $out/counts.txt w]
puts $counts "cells $total"
puts $counts "cells_without_buffers [expr {$total - $buffers}]"
puts $counts "buffers $buffers"
puts $counts "registers $registers"
puts $counts "macros $macros"
puts $counts "area_um2 [format %.0f $area]"
close $counts
puts "cells $total, without buffers [expr {$total - $buffers}], registers $registers, macros $macros, cell area [format %.0f $area] um2"
