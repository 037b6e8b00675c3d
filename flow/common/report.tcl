proc report_stage {stage} {
  set out $::env(OUT)
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $out/setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $out/hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
  foreach scene [sta::scenes] {
    set corner [$scene name]
    puts "timing: $stage $corner setup wns [format %.3f [sta::worst_slack -max -scene $corner]]\
      tns [format %.3f [sta::total_negative_slack -max -scene $corner]],\
      hold wns [format %.3f [sta::worst_slack -min -scene $corner]]\
      tns [format %.3f [sta::total_negative_slack -min -scene $corner]]"
  }

  # cells and utilization of the logic rows
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [$box dx] * [$box dy] / double($dbu * $dbu)}]
  }
  puts "cells: $stage $cells cells, [format %.0f $area] um2, [format %.1f [expr {100 * $area / $rows}]]% of the logic rows"
}

# Hold repair names its buffers hold*, and these must stay under HOLD_AREA_LIMIT percent of
# the cell area.
proc report_hold_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set hold_area 0.0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} {
      incr cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  set share [expr {100 * $hold_area / $area}]
  puts "hold: $cells cells, [format %.0f $hold_area] um2, [format %.2f $share]% of the cell area"
  if {$share >= $::env(HOLD_AREA_LIMIT)} {
    error "hold: cells take [format %.2f $share]% of the cell area, limit $::env(HOLD_AREA_LIMIT)%"
  }
}
