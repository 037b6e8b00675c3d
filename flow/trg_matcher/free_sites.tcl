# Free sites of the legal placement, found by query: each row keeps the spans that its cells
# take, and a new cell goes to the gap nearest the point asked for. Cells placed here join the
# spans, so later queries see them.

proc index_free_sites {} {
  set block [ord::get_db_block]
  set ::free_rows {}
  set ::free_taken {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::free_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $::free_rows [$box yMin]]} {
      dict lappend ::free_taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  dict for {y spans} $::free_taken {
    dict set ::free_taken $y [lsort -integer -index 0 $spans]
  }
  set ::free_row_ys [lsort -integer [dict keys $::free_rows]]
}

# the nearest place {x y orient} for a cell of the given width to x y, within a reach counted
# in x and y (database units); empty if none
proc find_free_site {x y width reach} {
  set best {}
  set best_cost {}
  foreach row_y $::free_row_ys {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach || ($best_cost ne "" && $dy >= $best_cost)} {
      continue
    }
    set taken [expr {[dict exists $::free_taken $row_y] ? [dict get $::free_taken $row_y] : {}}]
    foreach segment [dict get $::free_rows $row_y] {
      lassign $segment row_start row_end orient site
      set start $row_start
      foreach span [concat $taken [list [list $row_end $row_end]]] {
        lassign $span span_start span_end
        if {$span_end <= $start} {
          continue
        }
        set gap_end [expr {min($span_start, $row_end)}]
        if {$gap_end - $start >= $width} {
          set place [expr {min(max($x, $start), $gap_end - $width)}]
          set place [expr {$row_start + (($place - $row_start) / $site) * $site}]
          if {$place < $start} {
            incr place $site
          }
          if {$place + $width <= $gap_end} {
            set cost [expr {abs($place - $x) + $dy}]
            if {$cost <= $reach && ($best_cost eq "" || $cost < $best_cost)} {
              set best [list $place $row_y $orient]
              set best_cost $cost
            }
          }
        }
        set start [expr {max($start, $span_end)}]
        if {$start >= $row_end} {
          break
        }
      }
    }
  }
  return $best
}

# places the instance at the free site nearest x y, and returns 1; where none lies within
# reach, the instance goes to x y for the legalizer to make room, and 0 is returned
proc place_at_free_site {inst x y reach} {
  set width [[$inst getMaster] getWidth]
  set site [find_free_site $x $y $width $reach]
  if {$site eq ""} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return 0
  }
  lassign $site place row_y orient
  $inst setOrient $orient
  $inst setLocation $place $row_y
  $inst setPlacementStatus PLACED
  dict lappend ::free_taken $row_y [list $place [expr {$place + $width}]]
  dict set ::free_taken $row_y [lsort -integer -index 0 [dict get $::free_taken $row_y]]
  return 1
}
