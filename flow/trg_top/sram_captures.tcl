# A flop that takes an SRAM's read data is fixed on the rows next to that SRAM's pin edge,
# as near its pin as its neighbours allow. The SRAM's clock-to-output (5.4 ns of 6.67 at the
# slow corner) leaves no time for a longer wire: left to the placer, the record bank of the
# north SRAM went to the south band, and its read data ran round the SRAM row. Partition
# outputs, which also feed flops directly, are left to the placer.
set block [ord::get_db_block]
set rows [$block getRows]

set captures {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$data getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend captures [$iterm getInst] $inst
    }
  }
}

set fixed 0
dict for {sram flops} $captures {
  set box [$sram getBBox]
  # rows on the pin side of the SRAM, nearest first
  set candidates {}
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    set pins_below [expr {[$sram getOrient] eq "R0"}]
    if {$pins_below && [$row_box yMax] <= [$box yMin]} {
      lappend candidates [list $row [expr {[$box yMin] - [$row_box yMax]}]]
    } elseif {!$pins_below && [$row_box yMin] >= [$box yMax]} {
      lappend candidates [list $row [expr {[$row_box yMin] - [$box yMax]}]]
    }
  }
  set candidates [lrange [lsort -integer -index 1 $candidates] 0 5]

  set order {}
  foreach flop $flops {
    foreach iterm [[[$flop findITerm D] getNet] getITerms] {
      if {[$iterm getInst] eq $sram} {
        # getAvgXY gives a flag ahead of x and y
        lappend order [list $flop [lindex [$iterm getAvgXY] 1]]
      }
    }
  }
  set order [lsort -integer -index 1 $order]

  # The flops are wider than the pins' pitch, so each takes whichever of the nearest rows
  # puts it nearest its pin.
  set cursors {}
  foreach entry $order {
    lassign $entry flop pin_x
    set width [[$flop getMaster] getWidth]
    set best {}
    foreach candidate $candidates {
      lassign $candidate row distance
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      set cursor [expr {[dict exists $cursors $row] ? [dict get $cursors $row] : 0}]
      set start [expr {max($cursor, [$row_box xMin], $pin_x - $width / 2)}]
      set x [expr {[$row_box xMin] + (($start - [$row_box xMin] + $site - 1) / $site) * $site}]
      if {$x + $width > [$row_box xMax]} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $pin_x) + $distance}]
      if {$best eq "" || $cost < [lindex $best 2]} {
        set best [list $row $x $cost]
      }
    }
    if {$best eq ""} {
      error "floorplan: no row beside [$sram getName] takes [$flop getName]"
    }
    lassign $best row x
    $flop setOrient [$row getOrient]
    $flop setLocation $x [[$row getBBox] yMin]
    $flop setPlacementStatus FIRM
    dict set cursors $row [expr {$x + $width}]
    incr fixed
  }
}
puts "floorplan: $fixed SRAM read-capture flops fixed beside their SRAMs"
