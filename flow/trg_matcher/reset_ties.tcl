# Clear pins held high or low get tie cells of their own near them, built on the global
# placement ahead of the last placement pass. The router prices a tie net as if a sg13g2_buf_1
# drove it, so these nets stay a few tens of um. rst_n keeps the buffer tree that repair builds.
source scripts/coupling_nets.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set async [async_pins [lindex $::env(SLOW_LIB_FILES) 0] {}]

proc um {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

proc driver_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clear_pins {net async} {
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[dict exists $async [$master getName] [[$iterm getMTerm] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc new_cell {master name point} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
  $inst setPlacementStatus PLACED
  lappend ::reset_cells $inst
  return $inst
}

proc output_net {inst} {
  set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lappend ::reset_nets $net
  return $net
}

set reset_cells {}
set reset_nets {}

# The channels between the SRAMs open only at their mouths, so a wire between a channel and the
# rows outside goes round by the mouth. Pins in a channel share no tie with pins outside, and
# each channel's pins get a subtree of their own fed at the mouth.
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc region_of {point} {
  set index 0
  foreach box $::channels {
    lassign $box x0 y0 x1 y1
    incr index
    if {[lindex $point 0] >= $x0 && [lindex $point 0] <= $x1 && [lindex $point 1] >= $y0 && [lindex $point 1] <= $y1} {
      return $index
    }
  }
  return 0
}

# tie cells near the clear pins
# Pins within TIE_REACH um of a group's first pin share its tie, TIE_GROUP at most.
set tie_reach [um $::env(TIE_REACH)]
set tie_count 0
set tied_pins 0
foreach net [$block getNets] {
  set driver [driver_cell $net]
  if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
    continue
  }
  set pins [clear_pins $net $async]
  if {![llength $pins]} {
    continue
  }
  $net setDoNotTouch 0
  set points [lsort -integer -index 0 [lmap iterm $pins { pin_point $iterm }]]
  set used [lrepeat [llength $points] 0]
  for {set first 0} {$first < [llength $points]} {incr first} {
    if {[lindex $used $first]} {
      continue
    }
    lset used $first 1
    set origin [lindex $points $first]
    set near {}
    for {set other [expr {$first + 1}]} {$other < [llength $points]} {incr other} {
      set point [lindex $points $other]
      if {[lindex $point 0] - [lindex $origin 0] > $tie_reach} {
        break
      }
      if {![lindex $used $other] && [distance $origin $point] <= $tie_reach && [region_of $point] == [region_of $origin]} {
        lappend near [list [distance $origin $point] $other]
      }
    }
    set members [list $origin]
    foreach entry [lrange [lsort -integer -index 0 $near] 0 [expr {$::env(TIE_GROUP) - 2}]] {
      lset used [lindex $entry 1] 1
      lappend members [lindex $points [lindex $entry 1]]
    }
    set tie [new_cell [[$driver getMaster] getName] reset_tie_[incr tie_count] [centre $members]]
    set tie_net [output_net $tie]
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $tie_net
      incr tied_pins
    }
  }
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
puts "reset ties: $tied_pins clear pins held by $tie_count tie cells"

global_connect

# Repair would merge or buffer these, so they are kept as built.
foreach inst $reset_cells {
  $inst setDoNotTouch 1
}
foreach net $reset_nets {
  $net setDoNotTouch 1
}
set area 0.0
foreach inst $reset_cells {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts "reset ties: $tie_count tie cells, [format %.0f $area] um2"
