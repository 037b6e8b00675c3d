# Spare cell groups on a lattice over the spine, each on free sites found near its lattice
# point. A group holds the gates that a metal-only change needs most: a NAND2, a NOR2, an
# inverter, a buffer, a MUX2 and a flop with reset, with tie cells that hold their inputs. The flop is clocked by clk, so that the clock tree counts it as a register.
# It joins no scan chain.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
lassign $::env(SPINE) spine_left spine_bottom spine_right spine_top

# lattice
# Release 1.1's join fix added 777 gates (stand-alone synthesis of the four changed modules),
# so about 160 groups of five gates take a fix of that size, one every 75 um in x and 70 um
# in y over the spine's rows.
set spare_pitch_x 75.0
set spare_pitch_y 70.0
set spare_reach 25.0
# The H-tree's root and bar buffers are placed at the die's centre once the tree is built, and
# legalization moves them round fixed cells, which can bring a bar's wire across the trunk: no
# group stands within 60 um of the centre.
lassign $::env(DIE_AREA) die_left die_bottom die_right die_top
set spare_clear 60.0
set centre_x [expr {($die_left + $die_right) / 2.0}]
set centre_y [expr {($die_bottom + $die_top) / 2.0}]
# The flop's clear pin is a reset net, which the coupling check reads with its tie cell
# driven, so the flop's own high tie abuts it. Each low tie holds at most 8 inputs, the
# fanout limit.
set spare_cells {
  flop sg13g2_dfrbp_1 {D low RESET_B high CLK clock}
  tiehi sg13g2_tiehi {L_HI high}
  nand2 sg13g2_nand2_1 {A low B low}
  nor2 sg13g2_nor2_1 {A low B low}
  inv sg13g2_inv_1 {A low}
  buf sg13g2_buf_2 {A low}
  tielo sg13g2_tielo {L_LO low}
  mux2 sg13g2_mux2_1 {A0 select A1 select S select}
  tielo2 sg13g2_tielo {L_LO select}
}

# occupied spans of each row, from the placed cells and the hard placement blockages
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set spare_rows [$row getName] [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
}
proc spare_take {row_name low high} {
  upvar #0 spare_rows rows
  set entry [dict get $rows $row_name]
  lset entry 5 [lsort -integer -index 0 [concat [lindex $entry 5] [list [list $low $high]]]]
  dict set rows $row_name $entry
}
proc spare_cover {box} {
  upvar #0 spare_rows rows
  dict for {name entry} $rows {
    lassign $entry row x0 y0 x1 y1
    if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
      spare_take $name [$box xMin] [$box xMax]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    spare_cover [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    spare_cover [$blockage getBBox]
  }
}

# The free place for a cell of the given width nearest to x y within the reach, on the
# rows' sites, as {row x}, or empty.
proc spare_site {width x y reach} {
  upvar #0 spare_rows rows
  set best {}
  dict for {name entry} $rows {
    lassign $entry row x0 y0 x1 y1 taken
    if {abs(($y0 + $y1) / 2 - $y) > $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set edge $x0
    foreach span [concat $taken [list [list $x1 $x1]]] {
      lassign $span low high
      set first [expr {$x0 + $site * int(ceil(double($edge - $x0) / $site))}]
      if {$low - $first >= $width} {
        set place [expr {min(max($first, $site * int(round(double($x - $x0 - $width / 2) / $site)) + $x0), $low - $width)}]
        set place [expr {$x0 + $site * int(floor(double($place - $x0) / $site))}]
        if {$place >= $first} {
          set distance [expr {abs($place + $width / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
          if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 2])} {
            set best [list $name $place $distance]
          }
        }
      }
      set edge [expr {max($edge, $high)}]
    }
  }
  return [lrange $best 0 1]
}

# groups
set clock_net [[$block findBTerm clk] getNet]
set reach [expr {int($spare_reach * $units)}]
set groups 0
set skipped 0
for {set y [expr {$spine_bottom + $spare_pitch_y / 2}]} {$y < $spine_top} {set y [expr {$y + $spare_pitch_y}]} {
  for {set x [expr {$spine_left + $spare_pitch_x / 2}]} {$x < $spine_right} {set x [expr {$x + $spare_pitch_x}]} {
    if {abs($x - $centre_x) < $spare_clear && abs($y - $centre_y) < $spare_clear} {
      incr skipped
      continue
    }
    set target_x [expr {int($x * $units)}]
    set target_y [expr {int($y * $units)}]
    set places {}
    foreach {kind master pins} $spare_cells {
      set width [[$db findMaster $master] getWidth]
      if {$kind eq "tiehi"} {
        # beside the flop, on the span taken with it
        lappend places $kind $master $pins $flop_row [expr {$flop_place + $flop_width}]
        continue
      }
      if {$kind eq "flop"} {
        set flop_width $width
        set width [expr {$width + [[$db findMaster sg13g2_tiehi] getWidth]}]
      }
      set site [spare_site $width $target_x $target_y $reach]
      if {$site eq ""} {
        break
      }
      lassign $site row_name place
      spare_take $row_name $place [expr {$place + $width}]
      lappend places $kind $master $pins $row_name $place
      if {$kind eq "flop"} {
        lassign [list $row_name $place] flop_row flop_place
      }
    }
    if {[llength $places] != [llength $spare_cells] / 3 * 5} {
      # Spans taken by a group that did not fit stay taken, which only leaves free sites free.
      incr skipped
      continue
    }
    set group $groups
    incr groups
    set low [odb::dbNet_create $block spare_${group}_low]
    set high [odb::dbNet_create $block spare_${group}_high]
    set select [odb::dbNet_create $block spare_${group}_select]
    foreach {kind master pins row_name place} $places {
      set row [lindex [dict get $spare_rows $row_name] 0]
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$kind]
      $inst setOrient [$row getOrient]
      $inst setLocation $place [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      foreach {pin value} $pins {
        [$inst findITerm $pin] connect [dict get [list low $low high $high select $select clock $clock_net] $value]
      }
      if {$kind ne "flop"} {
        set_dont_touch [$inst getName]
      }
    }
    foreach net [list $low $high $select] {
      set_dont_touch [$net getName]
    }
  }
}
global_connect

set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $units / $units}]
  }
}
puts "spares: $groups groups of [expr {[llength $spare_cells] / 3}] cells, [format %.0f $spare_area] um2, $skipped lattice points without room"
