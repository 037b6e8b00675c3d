# A flop that takes an SRAM's read data is fixed on the rows next to that SRAM's pin edge,
# as near its pin as its neighbours allow. The SRAM's clock-to-output leaves no time for a
# longer wire.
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
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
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
  set candidates [lmap entry [lsort -integer -index 1 $candidates] { lindex $entry 0 }]

  set order {}
  foreach flop $flops {
    foreach iterm [[[$flop findITerm D] getNet] getITerms] {
      if {[$iterm getInst] eq $sram} {
        lappend order [list $flop [lindex [$iterm getAvgXY] 0]]
      }
    }
  }
  set order [lsort -integer -index 1 $order]

  set row_index 0
  set cursor 0
  foreach entry $order {
    lassign $entry flop pin_x
    set width [[$flop getMaster] getWidth]
    while 1 {
      set row [lindex $candidates $row_index]
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      set start [expr {max($cursor, [$row_box xMin], $pin_x - $width / 2)}]
      set x [expr {[$row_box xMin] + (($start - [$row_box xMin] + $site - 1) / $site) * $site}]
      if {$x + $width <= [$row_box xMax]} {
        break
      }
      incr row_index
      set cursor 0
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x [$row_box yMin]
    $flop setPlacementStatus FIRM
    set cursor [expr {$x + $width}]
    incr fixed
  }
}
puts "floorplan: $fixed read-capture flops fixed beside their SRAMs"
