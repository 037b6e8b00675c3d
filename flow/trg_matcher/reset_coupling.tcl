# Reset nets against the coupling bar, on the global routes ahead of detailed routing. Each net
# ahead of a clear pin whose estimate lies over RESET_COUPLING_AIM gets a stronger driver or is
# split, the new and resized cells are legalized, the touched nets are routed again and the
# estimate is read again, for at most RESET_COUPLING_ROUNDS rounds. The aim lies under the
# check's bar for the change that detailed routing and extraction bring.
source scripts/coupling_nets.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set async [async_pins [lindex $::env(SLOW_LIB_FILES) 0] {}]
set aim $::env(RESET_COUPLING_AIM)
set split_length [expr {$::env(RESET_SPLIT_LENGTH) * $dbu}]

# buffers and inverters go straight to size 8, then 16
proc raised_master {master} {
  if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size] && $size < 16} {
    return sg13g2_${kind}_[expr {$size < 8 ? 8 : 16}]
  }
  return ""
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc gap {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# loads of a net from its driver outwards, as {distance iterm x y}
proc loads_by_distance {net origin} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre_of [$iterm getInst]] x y
      lappend loads [list [gap $origin [list $x $y]] $iterm $x $y]
    }
  }
  return [lsort -integer -index 0 $loads]
}

proc span_of {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A point over a macro moves 5 um out past its nearest edge, since the legalizer would
# otherwise take the cell to any free site around the macro.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc off_macros {x y} {
  set margin [expr {5 * $::dbu}]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set moves [list [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
      return [lrange [lindex [lsort -real -index 0 $moves] 0] 1 2]
    }
  }
  return [list $x $y]
}

# The estimate at global route read some nets far lower than the check reads them once
# routed (up to 0.49 against 0.25), all of them tie nets of some tens of um or nets behind
# sg13g2_buf_1 and buf_2 drivers. A first pass therefore edits such nets by rule, where the
# estimate is over RESET_RULE_FLOOR.
proc breaks_rules {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0
  }
  set master [[[$driver getInst] getMaster] getName]
  set span [expr {[span_of $net] / double($::dbu)}]
  if {[string match sg13g2_tie* $master]} {
    return [expr {$span > $::env(RESET_TIE_SPAN)}]
  }
  return [expr {[regexp {^sg13g2_(buf|inv)_[12]$} $master] && $span > $::env(RESET_WEAK_SPAN)}]
}

proc read_shares {} {
  lassign [reset_trees $::block $::async] nets ties
  set ::reset_nets $nets
  lassign [reset_net_shares $nets $ties {}] figures missing
  if {[llength $missing]} {
    puts "reset coupling: no estimate for [llength $missing] reset net(s), such as [lindex $missing 0]"
  }
  return $figures
}

proc report_worst {label figures} {
  set ranked [lsort -stride 2 -index 1 -real -decreasing $figures]
  set over [dict size [dict filter $figures script {name share} {expr {$share > $::aim}}]]
  puts "reset coupling: $label, [dict size $figures] reset nets, worst [lrange $ranked 0 1], $over over $::aim"
  foreach {corner} $::env(CORNERS) {
    puts "reset coupling: $label $corner setup wns [format %.3f [sta::worst_slack -max -scene $corner]]\
      hold wns [format %.3f [sta::worst_slack -min -scene $corner]]"
  }
}

set figures [read_shares]
report_worst "global route" $figures
set new_count 0
set edits {resize 0 split 0 tie 0}
set floor $::env(RESET_RULE_FLOOR)
for {set round 0} {$round <= $::env(RESET_COUPLING_ROUNDS)} {incr round} {
  if {$round == 0} {
    set over [dict filter $figures script {name share} {expr {$share > $floor && [breaks_rules [dict get $reset_nets $name]]}}]
  } else {
    set over [dict filter $figures script {name share} {expr {$share > $aim}}]
  }
  if {![dict size $over]} {
    continue
  }

  # edits
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  dict for {name share} $over {
    set net [dict get $reset_nets $name]
    set driver [driver_of $net]
    if {$driver eq ""} {
      puts "reset coupling: $name at $share has no driving cell"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      puts "reset coupling: $name at $share is a spare group's tie net, left as it is"
      continue
    }
    set loads [loads_by_distance $net [centre_of $inst]]

    # A tie with one pin moves to it. A tie net with more is split, and its far pins get a tie
    # of their own at their centre.
    if {[string match sg13g2_tie* $master]} {
      if {[llength $loads] < 2} {
        lassign [lindex $loads 0] distance iterm x y
        puts "reset coupling: $name at [format %.3f $share], tie [format %.1f [expr {$distance / double($dbu)}]] um from its pin moved to it"
        $inst setLocation $x $y
        dict set before [$inst getName] moved
        dict incr edits tie
        continue
      }
      set far [lrange $loads [expr {[llength $loads] / 2}] end]
      set x [expr {round([::tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / double([llength $far]))}]
      set y [expr {round([::tcl::mathop::+ {*}[lmap load $far { lindex $load 3 }]] / double([llength $far]))}]
      set tie [odb::dbInst_create $block [$inst getMaster] reset_coupling_tie_[incr new_count]]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block [$tie getName]_net]
      [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
      $net setDoNotTouch 0
      foreach load $far {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $tie_net
      }
      $net setDoNotTouch 1
      $tie_net setDoNotTouch 1
      $tie setDoNotTouch 1
      dict incr edits tie
      continue
    }

    # The driver is raised. A net whose span exceeds RESET_SPLIT_LENGTH um, or whose driver is
    # already the largest, is split as well: its far loads are taken over by a chain of buffers,
    # which keep the polarity, spaced evenly on the way from the driver to them. Each stage
    # costs about 0.12 ns on rst_n's bound in shift mode, so the chains stay short.
    set larger [raised_master $master]
    if {$larger ne ""} {
      $inst setDoNotTouch 0
      $inst swapMaster [$db findMaster $larger]
      $inst setDoNotTouch 1
      dict incr edits resize
      if {[span_of $net] <= $split_length} {
        continue
      }
    }
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    lassign [centre_of $inst] x0 y0
    set x [expr {[::tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / double([llength $far])}]
    set y [expr {[::tcl::mathop::+ {*}[lmap load $far { lindex $load 3 }]] / double([llength $far])}]
    set stages [expr {min(6, max(1, int(ceil([gap [list $x0 $y0] [list $x $y]] / $split_length)) - 1))}]
    set pins [lmap load $far { string cat [[[lindex $load 1] getInst] getName] / [[[lindex $load 1] getMTerm] getName] }]
    $net setDoNotTouch 0

    # Cells that earlier rounds or repairs keep are released for the split and kept again after
    # it. The timer makes the names unique, so each buffer is found by the name it returns.
    set kept [lmap cell [concat [list $inst] [lmap load $far { [lindex $load 1] getInst }]] {
      expr {[$cell isDoNotTouch] ? $cell : [continue]} }]
    foreach cell $kept {
      $cell setDoNotTouch 0
    }
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
      set fraction [expr {$stage / double($stages + 1)}]
      set point [off_macros [expr {$x0 + ($x - $x0) * $fraction}] [expr {$y0 + ($y - $y0) * $fraction}]]
      set location [lmap value $point { expr {$value / double($dbu)} }]
      set buffer_name reset_coupling_buffer_[incr new_count]
      set buffer [insert_buffer -buffer_cell $::env(RESET_SPLIT_CELL) -load_pins $pins -location $location \
        -buffer_name $buffer_name -net_name ${buffer_name}_net]
      set cell [$block findInst [get_full_name $buffer]]
      lappend kept $cell
      set pins [list [$cell getName]/A]
    }
    foreach cell $kept {
      $cell setDoNotTouch 1
    }
    dict incr edits split
  }

  # only new and resized cells move
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing

  set figures [read_shares]
  report_worst "[expr {$round ? "round $round" : "pass by rule"}] ([dict size $over] nets edited)" $figures
}
# Later setup repair would buffer the reset nets again with weak cells, and downsize their
# drivers, so the nets are kept, and the drivers of those over RESET_RULE_FLOOR as well where
# they have 0.3 ns of setup slack or more. Drivers on rst_n's tightest paths stay free, since
# only upsizing there met the shift-mode bound once routed.
dict for {name net} $reset_nets {
  $net setDoNotTouch 1
  set driver [driver_of $net]
  if {$driver eq "" || ![dict exists $figures $name] || [dict get $figures $name] <= $floor} {
    continue
  }
  set inst [$driver getInst]
  set pin [sta::find_pin [$inst getName]/[[$driver getMTerm] getName]]
  if {$pin eq "NULL" || $pin eq "" || [get_property $pin slack_max] >= 0.3} {
    $inst setDoNotTouch 1
  }
}

dict for {name share} [dict filter $figures script {name share} {expr {$share > $aim}}] {
  set net [dict get $reset_nets $name]
  set driver [driver_of $net]
  puts "reset coupling: left over $aim: $name [format %.3f $share]\
    [expr {$driver eq "" ? "port" : [[[$driver getInst] getMaster] getName]}], [expr {[llength [$net getITerms]] - 1}] loads,\
    span [format %.0f [expr {[span_of $net] / double($dbu)}]] um"
}
puts "reset coupling: [dict get $edits resize] drivers raised, [dict get $edits split] nets split by buffers,\
  [dict get $edits tie] tie nets split"

# the estimate of every reset net at global route, to set beside the check's reading once routed
set file [open $::env(OUT)/reset_coupling.txt w]
foreach {name share} [lsort -stride 2 -index 1 -real -decreasing $figures] {
  puts $file "$name $share"
}
close $file
