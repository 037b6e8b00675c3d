read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

# The outline first held the cell area of synthesis at 62% of the free rows, and the clock tree,
# scan stitching and repairs may add up to 8 points before the rows are judged too full to
# route. A level whose settings centre its band elsewhere passes its own target and bound.
set target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 62.0}]
set bound [expr {$target + ([info exists ::env(UTILIZATION_BOUND)] ? $::env(UTILIZATION_BOUND) : 8.0)}]

# macros, hardened partitions and hard blockages, each with its halo
set blockers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend blockers [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# free row area: a site that a blocker touches takes no cell
set rows 0.0
set free 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  foreach blocker $blockers {
    lassign $blocker x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} {
      continue
    }
    lappend spans [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]
  }
  set blocked 0
  set reach [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    set x0 [expr {max($x0, $reach)}]
    if {$x1 > $x0} {
      incr blocked [expr {$x1 - $x0}]
      set reach $x1
    }
  }
  set height [$box dy]
  set rows [expr {$rows + [$box dx] * double($height) / ($dbu * $dbu)}]
  set free [expr {$free + ([$box dx] - $blocked) * double($height) / ($dbu * $dbu)}]
}
if {$free <= 0} {
  error "utilization: $::env(INPUT) has no free rows"
}

set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
}

set utilization [expr {100 * $area / $free}]
set report [open $::env(OUT) w]
puts $report "utilization $level at $::env(STAGE): $cells cells, [format %.0f $area] um2 in [format %.0f $free] um2 of\
  free rows ([format %.0f $rows] um2 of rows), [format %.1f $utilization]%, planned $target%, bound $bound%"
if {$utilization > $bound} {
  puts $report "utilization $level: FAIL: [format %.1f $utilization]% is above $bound%"
} else {
  puts $report "utilization $level: pass"
}
close $report
set handle [open $::env(OUT)]
puts -nonewline [read $handle]
close $handle
if {$utilization > $bound} {
  exit 1
}
