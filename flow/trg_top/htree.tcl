source flow/common/libraries.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source flow/common/parasitics.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_dfrbp_2}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc dbu {microns} {
  return [expr {int(round($microns * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

lassign $::env(DIE_AREA) die_left die_bottom die_right die_top
lassign $::env(SPINE) spine_left spine_bottom spine_right spine_top
lassign $::env(KEEP_OUT) keep_left keep_bottom keep_right keep_top
set centre_x [expr {($die_left + $die_right) / 2.0}]
set centre_y [expr {($die_bottom + $die_top) / 2.0}]

# clock sinks
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set partitions {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq "clk"} {
    lappend partitions $iterm
  } else {
    lappend top_sinks $iterm
  }
}
if {[llength $partitions] != 4} {
  error "htree: clk reaches [llength $partitions] partitions"
}
puts "htree: clk reaches [llength $partitions] partitions and [llength $top_sinks] other pins"

# strap gaps
# The tree's wires run in the gaps between the power straps of their layer. A gap is a free
# span across the straps that cross the given span of the other axis.
proc strap_gaps {layer_name axis low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set taken {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$axis eq "x"} {
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] across_low across_high first last
        } else {
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] across_low across_high first last
        }
        if {$across_high > [dbu $low] && $across_low < [dbu $high]} {
          lappend taken [list [microns $first] [microns $last]]
        }
      }
    }
  }
  set gaps {}
  set edge -1e9
  foreach span [lsort -real -index 0 $taken] {
    lassign $span first last
    if {$first > $edge} {
      lappend gaps [list $edge $first]
    }
    set edge [expr {max($edge, $last)}]
  }
  lappend gaps [list $edge 1e9]
  return $gaps
}

proc clearance {gaps position} {
  foreach gap $gaps {
    lassign $gap first last
    if {$position > $first && $position < $last} {
      return [expr {min($position - $first, $last - $position)}]
    }
  }
  return 0
}

# A wire at position on the layer, from low to high along it, keeps 8 um from the straps.
proc check_clearance {layer position low high what} {
  set room [clearance [strap_gaps $layer [expr {$layer eq "TopMetal1" ? "x" : "y"}] $low $high] $position]
  if {$room < 8} {
    error "htree: $what at $position leaves $room um to the power straps"
  }
}

proc middles {gaps} {
  return [lmap gap $gaps { expr {([lindex $gap 0] + [lindex $gap 1]) / 2.0} }]
}

# partitions
set drops {}
foreach iterm $partitions {
  lassign [centre [$iterm getBBox]] x y
  set half [expr {$x < $centre_x ? "west" : "east"}]
  set side [expr {$y < $centre_y ? "south" : "north"}]
  check_clearance TopMetal1 $x $spine_bottom $spine_top "the drop to [[$iterm getInst] getName]"
  dict set drops $half $side [list $iterm $x $y]
}

# geometry
# The trunk climbs from the clock pin to just below the die centre. The bar leaves the centre
# both ways. East of the centre it rises before the keep-out to the first TopMetal2 gap 40 um
# above it, passes the keep-out there and comes down in the first TopMetal1 gap 60 um beyond
# it. The west half is its mirror image about the middle of the two drop columns, so that both
# halves have the same wire on each layer.
lassign [centre [$clock_port getBBox]] trunk_x
set axis [expr {([lindex [dict get $drops west north] 1] + [lindex [dict get $drops east north] 1]) / 2.0}]
check_clearance TopMetal1 $trunk_x $die_bottom $centre_y "the trunk"
check_clearance TopMetal2 $centre_y $spine_left $spine_right "the bar"

set detour_y ""
foreach middle [middles [strap_gaps TopMetal2 y $spine_left $spine_right]] {
  if {$detour_y eq "" && $middle >= $keep_top + 40} {
    set detour_y $middle
  }
}
set rise_x ""
set fall_x ""
foreach middle [middles [strap_gaps TopMetal1 x $centre_y $detour_y]] {
  if {$middle <= $keep_left - 60} {
    set rise_x $middle
  }
  if {$fall_x eq "" && $middle >= $keep_right + 60} {
    set fall_x $middle
  }
}
foreach x [list $rise_x $fall_x [expr {2 * $axis - $rise_x}] [expr {2 * $axis - $fall_x}]] {
  check_clearance TopMetal1 $x $centre_y $detour_y "a detour"
}
check_clearance TopMetal2 $detour_y [expr {2 * $axis - $fall_x}] $fall_x "the detour"
puts "htree: trunk at x $trunk_x, bar at y $centre_y, detour from x $rise_x to $fall_x at y $detour_y, mirrored about x $axis"

# tap sites
# The floorplan holds each tap site with a placement blockage, which gives way to the buffer.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach iterm $partitions {
    lassign [centre [$iterm getBBox]] x y
    if {[microns [$box xMin]] < $x && [microns [$box xMax]] > $x
        && [microns [$box yMin]] <= $y + 1 && [microns [$box yMax]] >= $y - 1} {
      odb::dbBlockage_destroy $blockage
      break
    }
  }
}

# cells
# A cell never takes the name of a net, since a netlist cannot hold both.
proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}
proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# An antenna diode sits beside each input that a long wire of the tree reaches only through
# TopMetal2, as the wire below counts against that gate alone until TopMetal2 is made.
proc add_diode {inst} {
  set box [$inst getBBox]
  set diode [add_cell sg13g2_antennanp [$inst getName]_diode [microns [$box xMax]] [microns [$box yMin]]]
  [$diode findITerm A] connect [[$inst findITerm A] getNet]
  return $diode
}

# The root, the two bar buffers and the branch to the top's own registers stand together
# in the passage east of the centre, where the rows begin.
# The bar buffers stand two rows off the centre line, as the bar's first vias stand on it.
set root [add_cell sg13g2_buf_16 clk_root_buffer [expr {$centre_x + 4}] [expr {$centre_y - 16}]]
set west [add_cell sg13g2_buf_16 clk_bar_west_buffer [expr {$centre_x + 4}] [expr {$centre_y - 8}]]
set east [add_cell sg13g2_buf_16 clk_bar_east_buffer [expr {$centre_x + 4}] [expr {$centre_y + 8}]]
set branch [add_cell sg13g2_buf_16 clk_branch_buffer [expr {$centre_x + 30}] $centre_y]
set root_net [add_net clk_root]
set top_net [add_net clk_top]
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $root_net
foreach inst [list $west $east $branch] {
  [$inst findITerm A] connect $root_net
}
[$branch findITerm X] connect $top_net
foreach iterm $top_sinks {
  $iterm disconnect
  $iterm connect $top_net
}
set root_diode [add_diode $root]
set tree_cells [list $root $west $east $root_diode]

# The tap buffers stand in the logic band in front of each partition's clock pin, with their
# input under the drop.
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set row_height [microns [$tap_master getHeight]]
set tap_input_x [lindex [centre [[$tap_master findMTerm A] getBBox]] 0]
set tap_nets {}
set taps {}
foreach half {west east} {
  set bar_net [add_net clk_bar_$half]
  [[set $half] findITerm X] connect $bar_net
  foreach side {south north} {
    lassign [dict get $drops $half $side] iterm x y
    set name [[$iterm getInst] getName]
    set tap_y [expr {$side eq "south" ? $y : $y - $row_height}]
    set tap [add_cell sg13g2_buf_8 clk_tap_${name}_buffer [expr {$x - $tap_input_x}] $tap_y]
    set tap_net [add_net clk_tap_$name]
    [$tap findITerm A] connect $bar_net
    [$tap findITerm X] connect $tap_net
    $iterm disconnect
    $iterm connect $tap_net
    set diode [add_diode $tap]
    lappend tree_cells $tap $diode
    lappend tap_nets $tap_net
    dict set taps $half $side [list $tap $diode]
  }
}
detailed_placement

# Where a row is full, legalization can push a diode off its gate's row, and the wires then
# miss one of the two stacks. Such a diode goes back beside its gate, and the cells it lands
# on are placed again around the tree's fixed cells.
set pairs [list $root $root_diode]
dict for {half sides} $taps {
  dict for {side pair} $sides {
    lappend pairs {*}$pair
  }
}
set moved 0
foreach {inst diode} $pairs {
  set box [$inst getBBox]
  if {[[$diode getBBox] yMin] != [$box yMin]} {
    $diode setOrient [$inst getOrient]
    $diode setLocation [$box xMax] [$box yMin]
    puts "htree: [$diode getName] back beside [$inst getName]"
    incr moved
  }
}
# Legalization can push the west bar buffer onto the row across the centre line, where its
# landing meets the east half's first via: it goes back down by an even number of rows, which
# keeps its orientation, to stand clear of the line.
set row_dbu [$tap_master getHeight]
set clear [dbu 2.6]
set west_box [$west getBBox]
set over [expr {[$west_box yMax] - ([dbu $centre_y] - $clear)}]
if {$over > 0} {
  set rows [expr {int(ceil(double($over) / $row_dbu))}]
  incr rows [expr {$rows % 2}]
  $west setLocation [$west_box xMin] [expr {[$west_box yMin] - $rows * $row_dbu}]
  puts "htree: clk_bar_west_buffer $rows rows down, clear of the centre line"
  incr moved
}

# The bar buffers' outputs take their stacks at the pin ends nearest the centre line, so in
# adjacent rows the two TopMetal1 landings met there (a short between clk_bar_west and
# clk_bar_east): the east buffer keeps one free row above the west one, in the west one's
# orientation.
set west_box [$west getBBox]
set east_box [$east getBBox]
if {[$east_box yMin] - [$west_box yMin] < 2 * $row_dbu} {
  $east setOrient [$west getOrient]
  $east setLocation [$east_box xMin] [expr {[$west_box yMin] + 2 * $row_dbu}]
  puts "htree: clk_bar_east_buffer two rows above clk_bar_west_buffer"
  incr moved
}
set west_box [$west getBBox]
if {[$west_box yMax] > [dbu $centre_y] - $clear || [[$east getBBox] yMin] < [dbu $centre_y] + $clear} {
  error "htree: the bar buffers stand within 2.6 um of the centre line, where the bar's first vias stand"
}
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}
if {$moved} {
  detailed_placement
}

# wires
# The trunk, the bar and the drops are drawn from each driver's pin to its loads' pins, and
# the route holds them as they are. A stack of vias joins each pin to its wire, with pads on
# Metal2 to Metal4 of 0.2 by 0.76 um, over the least area of 0.144 um2. The wires take the
# clock trunks' rule of double spacing.
create_ndr -name CLOCK_TRUNK -spacing *2
set clock_rule [$block findNonDefaultRule CLOCK_TRUNK]
set drawn_segments {}
set drawn_pads {}
proc grid {value} {
  set step [[ord::get_db_tech] getManufacturingGrid]
  return [expr {$step * round($value / double($step))}]
}
proc snap {value} {
  return [microns [grid [dbu $value]]]
}

# The place nearest to x y where a via from Metal1 fits inside one shape of the pin.
proc pin_via {iterm x y} {
  set tech [ord::get_db_tech]
  set step [$tech getManufacturingGrid]
  set transform [[$iterm getInst] getTransform]
  set best {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "Metal1"} {
        continue
      }
      set shape [odb::Rect]
      $shape init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $shape
      foreach name {Via1_XY Via1_YY} {
        foreach part [[$tech findVia $name] getBoxes] {
          if {[[$part getTechLayer] getName] eq "Metal1"} {
            set enclosure $part
          }
        }
        set low_x [expr {$step * int(ceil(double([$shape xMin] - [$enclosure xMin]) / $step))}]
        set high_x [expr {$step * int(floor(double([$shape xMax] - [$enclosure xMax]) / $step))}]
        set low_y [expr {$step * int(ceil(double([$shape yMin] - [$enclosure yMin]) / $step))}]
        set high_y [expr {$step * int(floor(double([$shape yMax] - [$enclosure yMax]) / $step))}]
        if {$low_x > $high_x || $low_y > $high_y} {
          continue
        }
        set via_x [expr {min(max([grid [dbu $x]], $low_x), $high_x)}]
        set via_y [expr {min(max([grid [dbu $y]], $low_y), $high_y)}]
        set distance [expr {abs($via_x - [dbu $x]) + abs($via_y - [dbu $y])}]
        if {$best eq "" || $distance < [lindex $best 3]} {
          set best [list $name [microns $via_x] [microns $via_y] $distance]
        }
      }
    }
  }
  if {$best eq ""} {
    error "htree: no via fits the pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lrange $best 0 2]
}

proc stack {first x y top} {
  set items [list [list via $first $x $y]]
  foreach layer {Metal2 Metal3 Metal4} via {Via2_YX Via3_XY Via4_YX} {
    lappend items [list pad $layer $x $y] [list via $via $x $y]
  }
  if {$top eq "TopMetal1"} {
    lappend items [list via TopVia1EWNS $x $y]
  }
  return $items
}

proc path {layer points} {
  set items {}
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    if {$from ne $to} {
      lappend items [list wire $layer {*}$from {*}$to]
    }
  }
  return $items
}

proc length {items layer} {
  set total 0.0
  foreach item $items {
    lassign $item kind name x1 y1 x2 y2
    if {$kind eq "wire" && $name eq $layer} {
      set total [expr {$total + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
  }
  return $total
}

proc draw {net items} {
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach item $items {
    lassign $item kind name x y x2 y2
    switch $kind {
      wire {
        set layer [$tech findLayer $name]
        $encoder newPath $layer ROUTED
        $encoder addPoint [dbu $x] [dbu $y]
        $encoder addPoint [dbu $x2] [dbu $y2]
        lappend ::drawn_segments [list $layer $x $y $x2 $y2]
      }
      via {
        set via [$tech findVia $name]
        $encoder newPath [$via getBottomLayer] ROUTED
        $encoder addPoint [dbu $x] [dbu $y]
        $encoder addTechVia $via
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal1"} {
            lappend ::drawn_pads [list [expr {$x + [microns [$box xMin]]}] [expr {$y + [microns [$box yMin]]}] \
              [expr {$x + [microns [$box xMax]]}] [expr {$y + [microns [$box yMax]]}]]
          }
        }
      }
      pad {
        set layer [$tech findLayer $name]
        set across [expr {[$layer getWidth] / 2}]
        set along [dbu 0.38]
        $encoder newPath $layer ROUTED
        $encoder addPoint [dbu $x] [dbu $y]
        if {[$layer getDirection] eq "VERTICAL"} {
          $encoder addRect -$across -$along $across $along
        } else {
          $encoder addRect -$along -$across $along $across
        }
      }
    }
  }
  $encoder end
  $net setNonDefaultRule $::clock_rule
  set_dont_touch [$net getName]
}

# trunk
# The root's input lies under the channel's VDD strap on TopMetal1, so the trunk steps down to
# Metal5 at its top and runs east on it to the stacks of the root and its diode.
set pin_y [lindex [centre [$clock_port getBBox]] 1]
set root_pin [$root findITerm A]
lassign [pin_via $root_pin {*}[centre [$root_pin getBBox]]] root_via root_x root_y
lassign [pin_via [$root_diode findITerm A] [lindex [centre [$root_diode getBBox]] 0] $root_y] diode_via diode_x diode_y
if {$diode_y != $root_y} {
  error "htree: the root's diode takes its via at y $diode_y, off the trunk's foot at y $root_y"
}
set trunk [concat [path TopMetal1 [list [list $trunk_x $pin_y] [list $trunk_x $root_y]]] \
  [list [list via TopVia1EWNS $trunk_x $root_y]] \
  [path Metal5 [list [list $trunk_x $root_y] [list $diode_x $root_y]]] \
  [stack $root_via $root_x $root_y Metal5] [stack $diode_via $diode_x $diode_y Metal5]]
draw $clock_net $trunk

# bar and drops
# Each half runs the same course from its first via onto TopMetal2, the west one mirrored.
# The drop lands on the tap's stack and on its diode's, beside it on the same row.
proc mirror {half x} {
  upvar #0 axis axis
  return [snap [expr {$half eq "west" ? 2 * $axis - $x : $x}]]
}
set start_x [snap [expr {$centre_x + 10}]]
foreach half {west east} {
  set x_at [lmap x [list $start_x $rise_x $fall_x] { mirror $half $x }]
  lassign $x_at first_x up_x down_x
  lassign [dict get $drops $half north] iterm drop_x
  set items [list [list via TopVia2EWNS $first_x $centre_y]]
  lappend items {*}[path TopMetal2 [list [list $first_x $centre_y] [list $up_x $centre_y]]] \
    [list via TopVia2EWNS $up_x $centre_y] \
    {*}[path TopMetal1 [list [list $up_x $centre_y] [list $up_x $detour_y]]] \
    [list via TopVia2EWNS $up_x $detour_y] \
    {*}[path TopMetal2 [list [list $up_x $detour_y] [list $down_x $detour_y]]] \
    [list via TopVia2EWNS $down_x $detour_y] \
    {*}[path TopMetal1 [list [list $down_x $detour_y] [list $down_x $centre_y]]] \
    [list via TopVia2EWNS $down_x $centre_y] \
    {*}[path TopMetal2 [list [list $down_x $centre_y] [list $drop_x $centre_y]]] \
    [list via TopVia2EWNS $drop_x $centre_y]
  foreach side {south north} {
    lassign [dict get $taps $half $side] tap diode
    set tap_pin [$tap findITerm A]
    lassign [pin_via $tap_pin $drop_x [lindex [centre [$tap_pin getBBox]] 1]] tap_via tap_x tap_y
    lassign [pin_via [$diode findITerm A] [lindex [centre [$diode getBBox]] 0] $tap_y] diode_via diode_x diode_y
    if {$diode_y != $tap_y} {
      error "htree: [$diode getName] takes its via at y $diode_y, off the drop's foot at y $tap_y"
    }
    # The foot runs once across the drop, the tap's stack and the diode's, whichever side of
    # the drop legalization left the tap.
    set foot [list $drop_x $tap_x $diode_x]
    lappend items {*}[path TopMetal1 [list [list $drop_x $centre_y] [list $drop_x $tap_y]]] \
      {*}[path TopMetal1 [list [list [tcl::mathfunc::min {*}$foot] $tap_y] [list [tcl::mathfunc::max {*}$foot] $tap_y]]] \
      {*}[stack $tap_via $tap_x $tap_y TopMetal1] {*}[stack $diode_via $diode_x $diode_y TopMetal1]
  }
  dict set bar $half $items
  dict set bar_start $half $first_x
}

# stubs
# Both bar buffers stand east of the centre. The west stub runs from its buffer's output to the
# first via of its half on the buffer's row, the east one climbs from its buffer's output
# and comes down onto the first via of its half, and the one that is shorter without it
# goes out by half the difference and back, so that both halves take the same TopMetal1.
foreach half {west east} {
  set buffer [set $half]
  set output [$buffer findITerm X]
  lassign [pin_via $output [microns [[$buffer getBBox] xMin]] $centre_y] via x y
  dict set outputs $half [list $via $x $y]
}
proc stub {half reach} {
  upvar #0 outputs outputs bar_start bar_start centre_y centre_y
  lassign [dict get $outputs $half] via x y
  set sign [expr {$y < $centre_y ? -1 : 1}]
  set turn_y [expr {$y + $sign * $reach}]
  set first_x [dict get $bar_start $half]
  return [concat [stack $via $x $y TopMetal1] \
    [path TopMetal1 [list [list $x $y] [list $x $turn_y] [list $first_x $turn_y] [list $first_x $centre_y]]]]
}
set difference [expr {[length [concat [stub west 0] [dict get $bar west]] TopMetal1] \
  - [length [concat [stub east 0] [dict get $bar east]] TopMetal1]}]
set reach [snap [expr {abs($difference) / 2}]]
foreach half {west east} {
  set items [concat [stub $half [expr {($half eq "east") == ($difference > 0) ? $reach : 0}]] [dict get $bar $half]]
  draw [$block findNet clk_bar_$half] $items
  puts [format "htree: %s half %.3f um of TopMetal2 and %.3f um of TopMetal1, %d vias" $half \
    [length $items TopMetal2] [length $items TopMetal1] [llength [lsearch -all -index 0 $items via]]]
}
puts [format "htree: trunk %.3f um of TopMetal1 and %.3f um of Metal5" [length $trunk TopMetal1] [length $trunk Metal5]]

# spacing of the drawn wires
# The route holds the drawn nets as they are and keeps only the default spacing from them, so
# a narrow TopMetal1 obstruction runs beside each drawn TopMetal1 segment at the default
# spacing from its edge, which keeps other wires at twice the spacing. The strips stop short
# of the segment's ends, where the wire turns or meets a stack, and leave out the spans that
# come within the spacing of another TopMetal1 shape, which the router counts as a spacing
# fault. TopMetal2 carries no other signal wire.
set strip 0.1
proc free_spans {boxes space across_low across_high low high vertical} {
  set spans [list [list $low $high]]
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    if {$vertical} {
      lassign [list $x_low $x_high $y_low $y_high] box_across_low box_across_high box_low box_high
    } else {
      lassign [list $y_low $y_high $x_low $x_high] box_across_low box_across_high box_low box_high
    }
    if {$box_across_high + $space <= $across_low || $box_across_low - $space >= $across_high} {
      continue
    }
    set cut_low [expr {$box_low - $space}]
    set cut_high [expr {$box_high + $space}]
    set kept {}
    foreach span $spans {
      lassign $span span_low span_high
      if {$cut_high <= $span_low || $cut_low >= $span_high} {
        lappend kept $span
        continue
      }
      if {$cut_low > $span_low} {
        lappend kept [list $span_low $cut_low]
      }
      if {$cut_high < $span_high} {
        lappend kept [list $cut_high $span_high]
      }
    }
    set spans $kept
  }
  return $spans
}

# TopMetal1 shapes that the strips keep their spacing from: the power straps, and the drawn
# wires and via pads of the tree. Strips that kept clear of the straps alone left a spacing
# fault between clk and a strip at the die centre, where the trunk, the stubs and their via
# stacks meet.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set strap_boxes {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm1} {
        lappend strap_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
}
set wire_boxes {}
set index 0
foreach segment $drawn_segments {
  lassign $segment layer x1 y1 x2 y2
  if {$layer eq $tm1} {
    set half [expr {[microns [[$clock_rule getLayerRule $layer] getWidth]] / 2}]
    dict set wire_boxes $index [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
      [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
  }
  incr index
}

set index -1
foreach segment $drawn_segments {
  lassign $segment layer x1 y1 x2 y2
  incr index
  if {$layer ne $tm1} {
    continue
  }
  set others [concat $strap_boxes $drawn_pads [dict values [dict remove $wire_boxes $index]]]
  set rule [$clock_rule getLayerRule $layer]
  set half [expr {[microns [$rule getWidth]] / 2}]
  set space [microns [$layer getSpacing]]
  set shrink [expr {$half + 2 * $space + $strip}]
  set vertical [expr {$x1 == $x2}]
  if {$vertical} {
    lassign [list $x1 [expr {min($y1, $y2) + $shrink}] [expr {max($y1, $y2) - $shrink}]] centre low high
  } else {
    lassign [list $y1 [expr {min($x1, $x2) + $shrink}] [expr {max($x1, $x2) - $shrink}]] centre low high
  }
  if {$high <= $low} {
    continue
  }
  foreach side {-1 1} {
    set near [expr {$centre + $side * ($half + $space)}]
    set far [expr {$near + $side * $strip}]
    lassign [lsort -real [list $near $far]] across_low across_high
    foreach span [free_spans $others $space $across_low $across_high $low $high $vertical] {
      lassign $span span_low span_high
      if {$vertical} {
        odb::dbObstruction_create $block $layer [dbu $across_low] [dbu $span_low] [dbu $across_high] [dbu $span_high]
      } else {
        odb::dbObstruction_create $block $layer [dbu $span_low] [dbu $across_low] [dbu $span_high] [dbu $across_high]
      }
    }
  }
}

foreach inst $tree_cells {
  set_dont_touch [$inst getName]
}
set_dont_touch clk_root_buffer
foreach net $tap_nets {
  set_dont_touch [$net getName]
}

# the top's own tree
# The trees behind the clock gates are built first, so that the tree of the branch's net,
# built after them, is balanced against their delays.
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      lappend found {*}[gated_nets $gated] [$gated getName]
    }
  }
  return $found
}
set roots [list $top_net [[$block findBTerm pclk] getNet]]
set behind [concat {*}[lmap net $roots { gated_nets $net }]]
puts "htree: the top's tree is built on [llength $roots] nets and [llength $behind] nets behind clock gates"
set tree_options {-sink_clustering_size 8 -max_skew 0.15 -root_buf sg13g2_buf_16
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}
clock_tree_synthesis -clk_nets $behind {*}$tree_options
clock_tree_synthesis -clk_nets [lmap net $roots { $net getName }] {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance
# The top's registers are to be clocked with the partitions' registers, that is at the
# arrival at the taps plus the delay of the tree that the partition's view gives, and the
# difference is made up by delay cells ahead of the branch. In shift mode one tester clock
# drives clk and pclk, and the pclk registers hold data into clk registers, so pclk is
# brought to the top's clk registers the same way, ahead of its own tree.
source flow/trg_top/clock_views.tcl

proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc register_arrival {clock} {
  upvar #0 partitions partitions
  set skip [lmap iterm $partitions { [$iterm getInst] getName }]
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_name [$pin instance]] ni $skip} {
      lappend times [arrival $pin]
    }
  }
  return [mean $times]
}

proc tap_arrival {} {
  upvar #0 partitions partitions
  return [mean [lmap iterm $partitions { arrival [get_pins [[$iterm getInst] getName]/clk] }]]
}

# the middle of a partition's leaves, from its view at the slew that its clock pin sees
proc leaf_arrival {} {
  upvar #0 partitions partitions
  set lib_files $::env([string toupper [lindex $::env(CORNERS) 0]]_LIB_FILES)
  set times {}
  foreach iterm $partitions {
    set pin [get_pins [[$iterm getInst] getName]/clk]
    set master [[[$iterm getInst] getMaster] getName]
    set slew [get_property $pin slew_max_rise]
    set paths [lmap kind {min max} { clock_tree_path $lib_files $master $kind $slew }]
    if {"" in $paths} {
      error "htree: the view of $master gives no clock tree path"
    }
    lappend times [expr {[arrival $pin] + [mean $paths]}]
  }
  return [mean $times]
}

# A chain of delay cells named prefix_0, prefix_1 and on from the source net to the loads,
# built anew on each call near x y.
proc set_delay_cells {prefix source loads count x y} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match ${prefix}_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  set net $source
  for {set i 0} {$i < $count} {incr i} {
    set inst [add_cell sg13g2_dlygate4sd1_1 ${prefix}_cell_$i [expr {$x + 5 * ($i % 8)}] [expr {$y - 4 * ($i / 8)}]]
    [$inst findITerm A] connect $net
    set net [add_net ${prefix}_$i]
    [$inst findITerm X] connect $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  detailed_placement
  estimate_parasitics -placement
}

# The first cell drives the next stage's buffer and is slower than the rest, so the count is
# corrected by the average delay of the chain that stands.
proc balance {prefix source loads target measure x y} {
  set start [{*}$measure]
  set count 1
  set_delay_cells $prefix $source $loads $count $x $y
  for {set round 0} {$round < 3} {incr round} {
    set step [expr {([{*}$measure] - $start) / $count}]
    set wanted [expr {max(0, int(round(($target - $start) / $step)))}]
    if {$wanted == $count} {
      break
    }
    set count $wanted
    set_delay_cells $prefix $source $loads $count $x $y
    if {$count == 0} {
      break
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      set_dont_touch [$inst getName]
    }
  }
  puts "htree: $prefix has $count delay cells of [format %.3f $step] ns, [format %.3f $start] to [format %.3f [{*}$measure]] ns against [format %.3f $target] ns"
}

puts "htree: taps at [format %.3f [tap_arrival]] ns, the partitions' leaves at [format %.3f [leaf_arrival]] ns"
balance clk_delay $root_net [list [$branch findITerm A]] [leaf_arrival] {register_arrival clk} \
  [expr {$centre_x + 12}] [expr {$centre_y - 16}]
$branch setPlacementStatus FIRM
set_dont_touch clk_branch_buffer

set pclk_net [[$block findBTerm pclk] getNet]
set pclk_loads {}
foreach iterm [$pclk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend pclk_loads $iterm
  }
}
lassign [centre [[[lindex $pclk_loads 0] getInst] getBBox]] pclk_x pclk_y
balance pclk_delay $pclk_net $pclk_loads [register_arrival clk] {register_arrival pclk} $pclk_x $pclk_y

# clock trunks
# The nets that this script builds up to the tree builder's roots, the taps and the delay
# chains take the drawn wires' rule. The builder gives its own upper levels a rule of its
# own, 2.1 to 2.9 times the spacing on Metal1 to Metal5, which they keep: with the double
# spacing in its place, global routing led the leaf net of u_aligner0's port gate round the
# SRAM band (0.35 pF, 0.13 pF with no rule on those nets), and fast-corner hold fell from
# -0.04 to -0.37 ns. Leaf nets keep the default rule.
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] ne "NULL" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(sg13g2_s?df|sg13g2_dl[^y]|RM_)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    $net setNonDefaultRule $clock_rule
    incr trunk_nets
  }
}
puts "htree: $trunk_nets clock trunk nets take CLOCK_TRUNK"

# The spare flops join the tree as registers, which the tree builder refuses for dont_touch
# cells (ODB-0370), so they are held only once it is built.
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

report_clock_latency -include_internal_latency -digits 3
check_placement -verbose
report_design_area
puts "timing: setup wns [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]],\
  hold wns [format %.3f [sta::worst_slack -min]]"
write_db $::env(OUT)/cts.odb
write_def $::env(OUT)/cts.def
