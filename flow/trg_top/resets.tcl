# Reset trees of rst_n and presetn. Each port enters through a buffer at its pin. The raw
# port signal is carried to its synchronizer and, for rst_n, to the partitions' rst_n pins,
# and the synchronizer's bypass multiplexer drives the tree of its domain's registers.
# Every distribution has the same form. Its sinks are cut into tiles along the two logic
# bands, each tile's sinks are gathered by leaf and middle buffers into a rib buffer, and a
# trunk of repeaters runs along each band from the root to the ribs. The wire that each
# buffer drives is bounded so that the router's glitch estimate stays under the coupling bar
# (plan, section Coupled glitches on resets and clocks).

set block [ord::get_db_block]
set db [ord::get_db]
lassign $::env(SPINE) spine_left spine_bottom spine_right spine_top
lassign $::env(SRAM_BAND) band_bottom band_top

# geometry
# A trunk repeater stands every 160 um of a band. Leaves take at most 8 pins within 60 um
# (width plus height) and middle buffers at most 8 leaves within 160 um, so that no tree
# net of a leaf carries more than about 100 um of wire, and none of a sg13g2_buf_16 more
# than about 250 um. A sg13g2_buf_2 leaf reads at most 0.33 of the supply on such a net,
# against 0.28 for a sg13g2_buf_4, and takes 5.4 um2 less, which the rows need.
set reset_pitch 160.0
set reset_levels {
  leaf sg13g2_buf_2 8 60
  middle sg13g2_buf_16 8 160
}
set reset_trunk_master sg13g2_buf_16
set reset_trunk_y [dict create south [expr {($spine_bottom + $band_bottom) / 2.0}] north [expr {($band_top + $spine_top) / 2.0}]]
set reset_middle_y [expr {($band_bottom + $band_top) / 2.0}]

# The nets of the largest buffers, which carry the long wires, keep to Metal5 and TopMetal1,
# whose capacitance per um is about half that of Metal2 to Metal4, and keep double spacing.
create_ndr -name RESET_TRUNK -spacing *2
set reset_trunk_layers Metal5-TopMetal1
set reset_trunk_nets {}

proc reset_microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc reset_point {iterm} {
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  return [list [reset_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [reset_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc reset_cell {master name x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# a new net from the output of a cell to the given input pins
proc reset_drive {inst name loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$inst findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  if {[[$inst getMaster] getName] eq $::reset_trunk_master} {
    lappend ::reset_trunk_nets $name
  }
  return $net
}

proc reset_span {nodes} {
  set xs [lmap node $nodes { lindex $node 0 }]
  set ys [lmap node $nodes { lindex $node 1 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc reset_centre {nodes} {
  set sum_x 0.0
  set sum_y 0.0
  foreach node $nodes {
    set sum_x [expr {$sum_x + [lindex $node 0]}]
    set sum_y [expr {$sum_y + [lindex $node 1]}]
  }
  return [list [expr {$sum_x / [llength $nodes]}] [expr {$sum_y / [llength $nodes]}]]
}

# Groups of at most count nodes within span um, cut across the longer side. A cut for
# count leaves full groups on one side.
proc reset_groups {nodes count span} {
  set size [llength $nodes]
  set wide [reset_span $nodes]
  if {$size == 1 || ($size <= $count && $wide <= $span)} {
    return [list $nodes]
  }
  set xs [lmap node $nodes { lindex $node 0 }]
  set ys [lmap node $nodes { lindex $node 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $nodes]
  if {$size > $count} {
    set cut [expr {$count * (($size + $count - 1) / $count / 2)}]
  } else {
    set cut [expr {$size / 2}]
  }
  set cut [expr {max(1, $cut)}]
  return [concat [reset_groups [lrange $sorted 0 $cut-1] $count $span] [reset_groups [lrange $sorted $cut end] $count $span]]
}

# One level of buffers, one at the centre of each group. A node is {x y input_pin}.
proc reset_level {tree kind master nodes count span} {
  set next {}
  foreach group [reset_groups $nodes $count $span] {
    set index [incr ::reset_count]
    lassign [reset_centre $group] x y
    set buffer [reset_cell $master reset_${tree}_${kind}_$index $x $y]
    reset_drive $buffer reset_${tree}_${kind}_${index}_net [lmap node $group { lindex $node 2 }]
    lappend next [list $x $y [$buffer findITerm A]]
  }
  return $next
}

# Repeaters on the way from x y to a node, along a path through the given corners, at most
# step um apart, the first within first um of x y. Returns the node that takes the place of
# the given one.
proc reset_link {tree from node first step {corners {}}} {
  lassign $node x1 y1 pin
  set points [concat [list $from] $corners [list [list $x1 $y1]]]
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  if {$length <= $first} {
    return $node
  }
  set marks [list $first]
  while {[lindex $marks end] + $step < $length} {
    lappend marks [expr {[lindex $marks end] + $step}]
  }
  set input $pin
  foreach mark [lreverse $marks] {
    set walked 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      lassign $a xa ya
      lassign $b xb yb
      set part [expr {abs($xb - $xa) + abs($yb - $ya)}]
      if {$walked + $part >= $mark} {
        set share [expr {$part > 0 ? ($mark - $walked) / $part : 0}]
        set x [expr {$xa + ($xb - $xa) * $share}]
        set y [expr {$ya + ($yb - $ya) * $share}]
        break
      }
      set walked [expr {$walked + $part}]
    }
    set index [incr ::reset_count]
    set repeater [reset_cell $::reset_trunk_master reset_${tree}_link_$index $x $y]
    reset_drive $repeater reset_${tree}_link_${index}_net [list $input]
    set input [$repeater findITerm A]
    set last [list $x $y]
  }
  return [list {*}$last $input]
}

# Columns where rows cross the SRAM band, from the rows themselves: the gap between the
# alignment and record SRAMs, the passage and the stretch east of the keep-out.
proc reset_crossings {} {
  upvar #0 band_bottom bottom band_top top
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[reset_microns [$box yMin]] >= $bottom && [reset_microns [$box yMax]] <= $top} {
      lappend spans [list [reset_microns [$box xMin]] [reset_microns [$box xMax]]]
    }
  }
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged $span
    }
  }
  return [lmap span $merged { expr {[lindex $span 1] - [lindex $span 0] >= 20 ? $span : [continue]} }]
}

# the x nearest to x where a link can cross the SRAM band, 10 um inside a crossing
proc reset_crossing_x {x} {
  set best ""
  foreach span [reset_crossings] {
    lassign $span low high
    set inside [expr {min(max($x, $low + 10), $high - 10)}]
    if {$best eq "" || abs($inside - $x) < abs($best - $x)} {
      set best $inside
    }
  }
  return $best
}

# The distribution of one tree from the output of its root cell to its sinks.
proc reset_tree {tree root sinks} {
  upvar #0 reset_pitch pitch reset_levels levels reset_trunk_y trunk_y reset_middle_y middle_y reset_trunk_master trunk_master
  set root_point [reset_point [$root findITerm X]]

  # tiles along each band, the sinks between the bands taken by the nearer one
  set tiles {}
  foreach sink $sinks {
    lassign $sink x y
    set band [expr {$y < $middle_y ? "south" : "north"}]
    dict lappend tiles [list $band [expr {int(floor($x / $pitch))}]] $sink
  }

  # leaves and middle buffers, and a rib for each tile
  set ribs {}
  dict for {key nodes} $tiles {
    foreach {kind master count span} $levels {
      if {[llength $nodes] > 1 || $kind eq "leaf"} {
        set nodes [reset_level $tree $kind $master $nodes $count $span]
      }
    }
    while {[llength $nodes] > 8} {
      set nodes [reset_level $tree middle $trunk_master $nodes 8 [expr {2 * $pitch}]]
    }
    lassign [reset_centre $nodes] x y
    set index [incr ::reset_count]
    set rib [reset_cell $trunk_master reset_${tree}_rib_$index $x $y]
    reset_drive $rib reset_${tree}_rib_${index}_net [lmap node $nodes { lindex $node 2 }]
    dict set ribs $key [list $x $y [$rib findITerm A]]
  }

  # trunk repeaters from the tile nearest the root out to the last tile with a rib, each
  # driving the next one out and its own tile's rib
  # The head of the root's own band stands in the root's tile. The other band's head stands
  # where the nearest crossing of the SRAM band meets it.
  lassign $root_point root_x root_y
  set root_band [expr {$root_y < $::band_bottom ? "south" : $root_y > $::band_top ? "north" : ""}]
  set heads {}
  foreach band {south north} {
    set indices [lmap key [dict keys $ribs] { expr {[lindex $key 0] eq $band ? [lindex $key 1] : [continue]} }]
    if {![llength $indices]} {
      continue
    }
    set y [dict get $trunk_y $band]
    if {$band eq $root_band} {
      set turn $root_x
      set corners {}
    } else {
      set turn [reset_crossing_x $root_x]
      set corners [list [list $turn $root_y] [list $turn $y]]
    }
    set head [expr {int(floor($turn / $pitch))}]
    set repeaters {}
    foreach direction {-1 1} {
      set far [expr {$direction < 0 ? [tcl::mathfunc::min $head {*}$indices] : [tcl::mathfunc::max $head {*}$indices]}]
      set outer ""
      for {set tile $far} {$direction * ($tile - $head) > 0} {incr tile [expr {-$direction}]} {
        set index [incr ::reset_count]
        set x [expr {($tile + 0.5) * $pitch}]
        set repeater [reset_cell $trunk_master reset_${tree}_trunk_$index $x $y]
        set loads {}
        if {$outer ne ""} {
          lappend loads $outer
        }
        if {[dict exists $ribs [list $band $tile]]} {
          lappend loads [lindex [reset_link $tree [list $x $y] [dict get $ribs [list $band $tile]] 40 $pitch] 2]
        }
        reset_drive $repeater reset_${tree}_trunk_${index}_net $loads
        set outer [$repeater findITerm A]
      }
      if {$outer ne ""} {
        lappend repeaters $outer
      }
    }
    set index [incr ::reset_count]
    set x [expr {($head + 0.5) * $pitch}]
    set repeater [reset_cell $trunk_master reset_${tree}_head_$index $x $y]
    set loads $repeaters
    if {[dict exists $ribs [list $band $head]]} {
      lappend loads [lindex [reset_link $tree [list $x $y] [dict get $ribs [list $band $head]] 40 $pitch] 2]
    }
    reset_drive $repeater reset_${tree}_head_${index}_net $loads
    lappend heads [list $x $y [$repeater findITerm A]] $corners
  }

  # The root's own net reaches the heads, each within its share of the pitch.
  set loads [lmap {head corners} $heads { lindex [reset_link $tree $root_point $head [expr {2 * $pitch / [llength $heads]}] $pitch $corners] 2 }]
  reset_drive $root reset_${tree}_root_net $loads
}

# Buffers that timed placement put on a net are taken out, and the net gets their loads.
proc reset_unbuffer {net} {
  set block [ord::get_db_block]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match sg13g2_inv_* $master]} {
      error "resets: an inverter [$inst getName] stands on [$net getName]"
    }
    if {[string match sg13g2_buf_* $master]} {
      set output [[$inst findITerm X] getNet]
      reset_unbuffer $output
      set loads [lmap load [$output getITerms] { expr {[$load getInst] ne $inst ? $load : [continue]} }]
      odb::dbInst_destroy $inst
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      odb::dbNet_destroy $output
    }
  }
}

# loads of a net as nodes
proc reset_loads {net} {
  set nodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend nodes [list {*}[reset_point $iterm] $iterm]
    }
  }
  return $nodes
}

# pins that a net reaches through the trees' own buffers
proc reset_reach {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match reset_* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        incr count [reset_reach $output]
      }
    } else {
      incr count
    }
  }
  return $count
}
proc reset_verify {what net expected} {
  set reached [reset_reach $net]
  if {$reached != $expected} {
    error "resets: $what reaches $reached of its $expected pins"
  }
}

# ports, synchronizers and roots
# A synchronizer is the pair of flops whose clear pins the port drives, and its bypass is the
# multiplexer that selects between the port and the second flop on test_mode.
set test_mode_net [[$block findBTerm test_mode] getNet]
set reset_count 0
foreach {port tree} {rst_n core presetn apb} {
  set port_net [[$block findBTerm $port] getNet]
  reset_unbuffer $port_net
  set flops {}
  set bypass ""
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend flops $inst
    } elseif {[string match sg13g2_mux2_* $master] && [[$inst findITerm S] getNet] eq $test_mode_net} {
      set bypass $inst
    }
  }
  set second ""
  foreach inst $flops {
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm getInst] eq $bypass} {
        set second $inst
      }
    }
  }
  if {[llength $flops] != 2 || $bypass eq "" || $second eq ""} {
    error "resets: $port drives [llength $flops] synchronizer flops and [expr {$bypass eq "" ? "no" : "a"}] bypass"
  }

  # The second flop's scan successor goes behind a buffer of its own, so that the flop's
  # output net stays a few um long.
  set stage_net [[$second findITerm Q] getNet]
  set scan_loads [lmap iterm [$stage_net getITerms] { expr {[$iterm isInputSignal] && [$iterm getInst] ne $bypass ? $iterm : [continue]} }]
  lassign [reset_point [$second findITerm Q]] x y
  if {[llength $scan_loads]} {
    set buffer [reset_cell sg13g2_buf_1 reset_${tree}_scan_buffer $x $y]
    reset_drive $buffer reset_${tree}_scan_net $scan_loads
    [$buffer findITerm A] connect $stage_net
  }

  # The estimate puts a glitch of half the supply on the flop's few um of wire into the
  # bypass's data input, whose capacitance is small, and under a tenth behind a strong
  # buffer, so the flop drives the bypass through one.
  set buffer [reset_cell $reset_trunk_master reset_${tree}_sync_buffer $x $y]
  reset_drive $buffer reset_${tree}_sync_net [list [$bypass findITerm A0]]
  [$buffer findITerm A] connect $stage_net

  # The synchronizer, its bypass and the tree's root buffer stand together.
  set tree_net [[$bypass findITerm X] getNet]
  reset_unbuffer $tree_net
  set sinks [reset_loads $tree_net]
  set root [reset_cell $reset_trunk_master reset_${tree}_root $x $y]
  [$root findITerm A] connect $tree_net
  foreach inst [concat $flops [list $bypass]] {
    $inst setLocation [[$second getBBox] xMin] [[$second getBBox] yMin]
  }
  reset_tree $tree $root $sinks
  reset_verify "the $tree tree" $tree_net [llength $sinks]
  reset_verify [$second getName] $stage_net [expr {1 + [llength $scan_loads]}]
  puts "resets: $tree tree from [$second getName], [llength $sinks] sinks"

  # the raw port signal, from a buffer at the pin, or where the pin's channel meets the spine
  set port_sinks [reset_loads $port_net]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [reset_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {min(max([reset_microns [expr {([$box yMin] + [$box yMax]) / 2}]], $spine_bottom + 2), $spine_top - 6)}]
  set entry [reset_cell $reset_trunk_master reset_${tree}_port $x $y]
  foreach node $port_sinks {
    [lindex $node 2] disconnect
  }
  [$entry findITerm A] connect $port_net
  reset_tree ${tree}_feed $entry $port_sinks
  reset_verify $port $port_net [llength $port_sinks]
  puts "resets: $port feeds [llength $port_sinks] pins"
}

# constant clear pins
# Registers without reset hold their clear pins high from a tie cell, which timed placement
# has buffered into a tree across the spine. Each group of the tie's loads within 40 um
# gets a tie cell of its own beside it, so that no tree and no long wire carries the constant.
set ties [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} ? $inst : [continue]} }]
foreach tie $ties {
  set master [[$tie getMaster] getName]
  set output [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  reset_unbuffer $net
  set clears [lmap iterm [$net getITerms] { expr {[[$iterm getMTerm] getName] in {RESET_B SET_B} ? $iterm : [continue]} }]
  if {![llength $clears] || [llength [$net getITerms]] <= 2} {
    continue
  }
  set groups [reset_groups [reset_loads $net] 8 40]
  foreach group $groups {
    lassign [reset_centre $group] x y
    set index [incr reset_count]
    set local [reset_cell $master reset_tie_$index $x $y]
    set local_net [odb::dbNet_create $block reset_tie_${index}_net]
    [lindex [lmap iterm [$local getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] connect $local_net
    foreach node $group {
      [lindex $node 2] disconnect
      [lindex $node 2] connect $local_net
    }
  }
  puts "resets: [$tie getName] replaced by [llength $groups] tie cells near its [llength [concat {*}$groups]] pins"
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}

# Repairs leave the trees as they are built, and the long nets get their rule and layers.
foreach inst [$block getInsts] {
  if {[string match reset_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
foreach net [$block getNets] {
  if {[string match reset_* [$net getName]]} {
    set_dont_touch [$net getName]
  }
}
# A net of a few um keeps the default rule and layers, as the via stacks up to Metal5 would
# only add to its capacitance.
set reset_long_nets {}
foreach name $reset_trunk_nets {
  set points [lmap iterm [[$block findNet $name] getITerms] { reset_point $iterm }]
  if {[reset_span $points] > 50} {
    assign_ndr -ndr RESET_TRUNK -net $name
    lappend reset_long_nets $name
  }
}
set reset_trunk_nets $reset_long_nets
keep_nets_on_layers $reset_trunk_nets $reset_trunk_layers
foreach port {rst_n presetn} {
  set_dont_touch [[[$block findBTerm $port] getNet] getName]
}
global_connect
puts "resets: [llength $reset_trunk_nets] nets on $reset_trunk_layers with double spacing, $reset_count groups"
