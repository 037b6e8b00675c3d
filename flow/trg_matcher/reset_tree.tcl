# Reset distribution, built on the global placement ahead of the last placement pass, repair,
# clock tree and routing. Clear pins held high or low get tie cells of their own near them, and
# every other net into clear pins is rebuilt as a tree of short nets. The cells go where the
# plan puts them, and the placement pass that follows gives them room. The figures are derived
# in the plan, section Coupled glitches on resets and clocks.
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

# rectilinear spanning tree length of a list of {x y ...}, the wire that the router needs at most
# about this much of
proc spanning_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0
  }
  set reached [lrepeat $count 0]
  set cost [lrepeat $count inf]
  lset cost 0 0
  set total 0
  for {set step 0} {$step < $count} {incr step} {
    set next -1
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $reached $index] && ($next < 0 || [lindex $cost $index] < [lindex $cost $next])} {
        set next $index
      }
    }
    lset reached $next 1
    set total [expr {$total + [lindex $cost $next]}]
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $reached $index]} {
        lset cost $index [expr {min([lindex $cost $index], [distance [lindex $points $next] [lindex $points $index]])}]
      }
    }
  }
  return $total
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

proc nearest {points target} {
  set best [lindex $points 0]
  foreach point $points {
    if {[distance $point $target] < [distance $best $target]} {
      set best $point
    }
  }
  return [lrange $best 0 1]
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
# Pins within TIE_REACH um of a group's first pin share its tie, TIE_GROUP at most. The
# router prices a tie net as if a sg13g2_buf_1 drove it, so these nets stay a few tens of um.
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
puts "reset tree: $tied_pins clear pins held by $tie_count tie cells"

# the trees of the reset nets
# The pins are halved along the longer side of their box until a group has at most
# RESET_LEAF_FANOUT pins within a spanning length of RESET_LEAF_LENGTH um, which a leaf buffer
# drives from the pin nearest its centre. Above the leaves, each node sits at the pin of its
# group nearest to where the signal comes in, so that the tree walks out from its root and is
# about as deep as the longest distance needs. A node then takes over the children of a child
# node while it drives at most RESET_NODE_FANOUT inputs within RESET_NODE_LENGTH um, which
# removes the stages that would sit on the same spot.
proc split_points {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc plan_tree {points entry} {
  set count [llength $points]
  if {$count <= $::env(RESET_LEAF_FANOUT)} {
    set place [nearest $points [centre $points]]
    if {$count == 1 || [spanning_length [concat [list $place] $points]] <= [um $::env(RESET_LEAF_LENGTH)]} {
      return [list leaf $place $points]
    }
  }
  set place [nearest $points $entry]
  set kids [lmap half [split_points $points] { plan_tree $half $place }]
  return [collapse [list node $place $kids]]
}

proc collapse {plan} {
  lassign $plan kind place kids
  set changed 1
  while {$changed} {
    set changed 0
    foreach kid [lsort -command [list by_distance $place] $kids] {
      if {[lindex $kid 0] ne "node"} {
        continue
      }
      set others [lsearch -all -inline -not -exact $kids $kid]
      set merged [concat $others [lindex $kid 2]]
      if {[llength $merged] <= $::env(RESET_NODE_FANOUT)
          && [spanning_length [concat [list $place] [lmap other $merged { lindex $other 1 }]]] <= [um $::env(RESET_NODE_LENGTH)]} {
        set kids $merged
        set changed 1
        break
      }
    }
  }
  return [list node $place $kids]
}

proc by_distance {place a b} {
  return [expr {[distance $place [lindex $a 1]] - [distance $place [lindex $b 1]]}]
}

# A branch that the node's net cannot take gets repeaters along an L-shaped path, the first
# RESET_BRANCH_LINK um out and the rest every RESET_SEGMENT um. Of the two L paths, the one
# with fewer repeaters over a macro is taken.
proc repeater_points {from to} {
  set link [um $::env(RESET_BRANCH_LINK)]
  set segment [um $::env(RESET_SEGMENT)]
  set total [distance $from $to]
  if {$total <= $link} {
    return {}
  }
  lassign $from x0 y0
  lassign $to x1 y1
  set best {}
  set best_blocked inf
  foreach first {x y} {
    set points {}
    set blocked 0
    for {set along $link} {$along < $total} {incr along $segment} {
      if {$first eq "x"} {
        set leg [expr {abs($x1 - $x0)}]
        set point [expr {$along <= $leg ? [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0] \
          : [list $x1 [expr {$y0 + ($y1 > $y0 ? $along - $leg : $leg - $along)}]]}]
      } else {
        set leg [expr {abs($y1 - $y0)}]
        set point [expr {$along <= $leg ? [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]] \
          : [list [expr {$x0 + ($x1 > $x0 ? $along - $leg : $leg - $along)}] $y1]}]
      }
      if {[over_macro $point]} {
        incr blocked
      }
      lappend points $point
    }
    if {$blocked < $best_blocked} {
      set best $points
      set best_blocked $blocked
    }
  }
  return [lmap point $best { outside_macros $point }]
}

# a point over a macro moves to the nearest point 5 um outside its edges
proc outside_macros {point} {
  lassign $point x y
  set margin [um 5]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set moves [list [list [expr {$x - $x0 + $margin}] [expr {$x0 - $margin}] $y] [list [expr {$x1 - $x + $margin}] [expr {$x1 + $margin}] $y] \
        [list [expr {$y - $y0 + $margin}] $x [expr {$y0 - $margin}]] [list [expr {$y1 - $y + $margin}] $x [expr {$y1 + $margin}]]]
      return [lrange [lindex [lsort -integer -index 0 $moves] 0] 1 2]
    }
  }
  return $point
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc over_macro {point} {
  lassign $point x y
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# An inverter takes about half the time of a buffer, but the router's estimate carries most of
# the glitch on an inverter's input over to its output, and a chain of inverters adds these up.
# Stages above the leaves therefore alternate: a RESET_STAGE_CELL inverter after a buffer, a
# RESET_LONG_CELL buffer after an inverter. A leaf is a buffer or an inverter as the polarity
# needs, of the size of RESET_SHORT_CELL for nets planned at most RESET_SHORT_NET um long and
# of RESET_LONG_CELL for longer ones.
proc stage_cell {after_inverter} {
  return [expr {$after_inverter ? $::env(RESET_LONG_CELL) : $::env(RESET_STAGE_CELL)}]
}

proc leaf_cell {length inverted} {
  set cell [expr {$length <= [um $::env(RESET_SHORT_NET)] ? $::env(RESET_SHORT_CELL) : $::env(RESET_LONG_CELL)}]
  return [expr {$inverted ? [string map {_buf_ _inv_} $cell] : $cell}]
}

# a chain of stages along the points, fed by a net after the given inversions and kind of
# cell; returns its output net, the inversions and whether its last cell inverts
proc build_chain {points feed inverted after_inverter} {
  foreach point $points {
    set master [stage_cell $after_inverter]
    set repeater [new_cell $master reset_repeater_[incr ::reset_repeaters] $point]
    [$repeater findITerm A] connect $feed
    set feed [output_net $repeater]
    set after_inverter [string match *_inv_* $master]
    incr inverted $after_inverter
  }
  return [list $feed $inverted $after_inverter]
}

# builds a planned subtree below the net that feeds it, and returns the depth in cells
# Children join the node's net, nearest first, while it stays within RESET_NODE_LENGTH um, and
# the rest are reached by repeaters.
proc build_tree {plan input inverted after_inverter} {
  lassign $plan kind place members
  if {$kind eq "leaf"} {
    set length [spanning_length [concat [list $place] $members]]
    set inst [new_cell [leaf_cell $length [expr {$inverted % 2}]] reset_leaf_[incr ::reset_leaves] $place]
    [$inst findITerm A] connect $input
    set net [output_net $inst]
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $net
    }
    return 1
  }
  set ends [list $place]
  set chains {}
  set kids {}
  foreach kid [lsort -command [list by_distance $place] $members] {
    set chain {}
    if {[spanning_length [concat $ends [list [lindex $kid 1]]]] > [um $::env(RESET_NODE_LENGTH)]} {
      set chain [repeater_points $place [lindex $kid 1]]
    }
    lappend ends [expr {[llength $chain] ? [lindex $chain 0] : [lindex $kid 1]}]
    lappend chains $chain
    lappend kids $kid
  }
  set master [stage_cell $after_inverter]
  set inst [new_cell $master reset_node_[incr ::reset_nodes] $place]
  [$inst findITerm A] connect $input
  set net [output_net $inst]
  set after_inverter [string match *_inv_* $master]
  incr inverted $after_inverter
  set depth 0
  foreach kid $kids chain $chains {
    lassign [build_chain $chain $net $inverted $after_inverter] feed kid_inverted kid_after
    set depth [expr {max($depth, [llength $chain] + [build_tree $kid $feed $kid_inverted $kid_after])}]
  }
  return [expr {$depth + 1}]
}

set reset_leaves 0
set reset_nodes 0
set reset_repeaters 0
set reset_keepers 0
foreach net [$block getNets] {
  set driver [driver_cell $net]
  set pins [clear_pins $net $async]
  if {$driver eq "" || [llength $pins] <= $::env(RESET_LEAF_FANOUT) || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
    continue
  }
  $net setDoNotTouch 0
  set points [lmap iterm $pins { pin_point $iterm }]

  # The test bypass multiplexer at the root goes to the middle of the pins, which takes the
  # longest distance off the tree and puts it on the paths into the multiplexer, which have
  # the more time. Its data inputs come in through repeaters, and the cells that drive them
  # keep short nets: a buffer takes their other loads, and a buffer at the port is raised.
  if {[string match sg13g2_mux2_* [[$driver getMaster] getName]]} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set target [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    $driver setLocation {*}$target
    foreach pin {A0 A1} {
      set input [$driver findITerm $pin]
      set source_net [$input getNet]
      set source [driver_cell $source_net]
      if {$source eq ""} {
        error "reset tree: [$source_net getName] into [$driver getName]/$pin has no driving cell"
      }
      set box [$source getBBox]
      set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      $source_net setDoNotTouch 0
      if {[string match sg13g2_buf_* [[$source getMaster] getName]]} {
        $source swapMaster [$db findMaster $::env(RESET_LONG_CELL)]
        lappend reset_cells $source
      }
      set others {}
      foreach iterm [$source_net getITerms] {
        if {![$iterm isOutputSignal] && $iterm ne $input && [lsearch -exact $pins $iterm] < 0
            && ![dict exists $async [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]} {
          lappend others $iterm
        }
      }
      if {[llength $others]} {
        set keeper [new_cell $::env(RESET_SHORT_CELL) reset_keeper_[incr reset_keepers] $start]
        set reset_cells [lrange $reset_cells 0 end-1]
        [$keeper findITerm A] connect $source_net
        set kept_net [odb::dbNet_create $block [$keeper getName]_net]
        [$keeper findITerm X] connect $kept_net
        foreach iterm $others {
          $iterm disconnect
          $iterm connect $kept_net
        }
      }
      $input disconnect
      set feeds [concat [list $start] [repeater_points $start $target]]
      lassign [build_chain $feeds $source_net 0 0] feed inverted after_inverter
      if {$inverted % 2} {
        set inverter [new_cell $::env(RESET_STAGE_CELL) reset_repeater_[incr reset_repeaters] $target]
        [$inverter findITerm A] connect $feed
        set feed [output_net $inverter]
      }
      $input connect $feed
      lappend reset_nets $source_net
      puts "reset tree: [$driver getName]/$pin fed from [$source getName] through [llength $feeds] repeaters,\
        [llength $others] other load(s) behind a buffer"
    }
  }

  # each channel's subtree, fed by an inverter at its mouth whose input joins the main tree as a pin
  set outside {}
  set inside {}
  foreach point $points {
    dict lappend inside [region_of $point] $point
  }
  set placeholders {}
  dict for {region members} $inside {
    if {$region == 0} {
      set outside $members
      continue
    }
    lassign [lindex $channels [expr {$region - 1}]] x0 y0 x1 y1
    set mouth [list $x1 [expr {($y0 + $y1) / 2}]]
    set placeholder [odb::dbNet_create $block reset_channel_${region}_net]
    lappend placeholders $placeholder
    lassign [build_chain [list $mouth] $placeholder 0 0] feed inverted after_inverter
    set depth [build_tree [plan_tree $members $mouth] $feed $inverted $after_inverter]
    foreach iterm [$placeholder getITerms] {
      lappend outside [list {*}$mouth $iterm]
    }
    puts "reset tree: channel $region, [llength $members] clear pins, $depth levels from its mouth"
  }
  set points $outside

  set box [$driver getBBox]
  set origin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set plan [plan_tree $points $origin]

  # The root's driver is weak and switches the whole tree, so its net ends at a buffer beside it.
  set chain [concat [list $origin] [repeater_points $origin [lindex $plan 1]]]
  lassign [build_chain $chain $net 0 0] feed inverted after_inverter
  set depth [expr {[llength $chain] + [build_tree $plan $feed $inverted $after_inverter]}]
  foreach placeholder $placeholders {
    odb::dbNet_destroy $placeholder
  }
  lappend reset_nets $net
  puts "reset tree: [$net getName] from [[$driver getMaster] getName] [$driver getName], [llength $pins] clear pins,\
    $depth levels"
}
global_connect

# Later steps would size, merge or remove these cells, so they are kept as built.
foreach inst $reset_cells {
  $inst setDoNotTouch 1
}
foreach net $reset_nets {
  $net setDoNotTouch 1
}
set area 0.0
set masters {}
foreach inst $reset_cells {
  set master [$inst getMaster]
  dict incr masters [$master getName]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts "reset tree: $reset_leaves leaves, $reset_nodes nodes, $reset_repeaters repeaters, $tie_count ties,\
  [format %.0f $area] um2 ([join [lmap {master count} $masters { string cat "$count $master" }] {, }])"
