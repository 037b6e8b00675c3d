source scripts/coupling_nets.tcl
source scripts/tie_trees.tcl

# The router's estimate rises with a net's own capacitance and falls with the strength that
# drives it, besides its coupling in the parasitics. The port nets and the long nets behind the
# largest buffer carry almost no coupling, so more spacing or a shield does nothing for them,
# and a shield's ground capacitance raises their figure. They are split or lifted instead.

# The feeds of the partitions' rst_n pins are read with a register's reset pin beside each of
# those pins, since the partition's view gives the pin no recovery check.
proc coupling_figures {pins} {
  set block [ord::get_db_block]
  lassign [reset_trees $block $pins] nets ties
  lassign [reset_net_shares $nets $ties $::env(BLOCK_RESET_PINS)] figures missing
  if {![llength $missing]} {
    return [list $figures $missing]
  }
  set block_pins {}
  foreach entry $::env(BLOCK_RESET_PINS) {
    lassign [split $entry /] cell pin
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $cell} {
        lappend block_pins [$inst getName]/$pin
      }
    }
  }
  set probed [coupling_shares_at_block_resets $block_pins]
  set unread {}
  foreach name $missing {
    if {[dict exists $probed $name]} {
      dict set figures $name [dict get $probed $name]
    } else {
      lappend unread $name
    }
  }
  return [list $figures $unread]
}

proc coupling_over {figures aim} {
  return [lsort -stride 2 -index 1 -real -decreasing [dict filter $figures script {name share} {expr {$share > $aim}}]]
}

# Only buffers and inverters are raised, and after release 1.1 the reset synchronizers' test
# bypass multiplexers too. Hold is repaired before the cure, and a faster register at the root
# of a reset tree would take hold slack that nothing gives back.
proc coupling_next_size {master} {
  if {$master eq "sg13g2_mux2_1" && $::env(RESET_CHAINS)} {
    return sg13g2_mux2_2
  }
  if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size]} {
    set index [lsearch {1 2 4 8 16} $size]
    if {$index >= 0 && $index < 4} {
      return sg13g2_${kind}_[lindex {1 2 4 8 16} [expr {$index + 1}]]
    }
  }
  return ""
}

# worst setup or recovery slack through a net's driver
proc coupling_slack {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return [get_property [get_ports [[lindex [$net getBTerms] 0] getName]] slack_max]
  }
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
}

# points at equal steps along a routed wire, in um, the shapes taken in the order of the wire
proc coupling_wire_points {net count} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set shapes {}
  set total 0
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      set length [expr {max([$shape getDX], [$shape getDY])}]
      lappend shapes [list $length [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      set total [expr {$total + $length}]
    }
  }
  set points {}
  set walked 0
  set step 1
  foreach entry $shapes {
    lassign $entry length x y
    set walked [expr {$walked + $length}]
    while {$step < $count && $walked >= $total * $step / double($count)} {
      lappend points [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
      incr step
    }
  }
  return $points
}

# tie cells near the pins in place of the constant trees
proc coupling_tie_cells {pins radius} {
  set edits [tie_tree_edits [ord::get_db_block] $pins $radius]
  foreach edit $edits {
    apply_tie_edit $edit
  }
  return [llength [lsearch -all -index 0 $edits tie]]
}

# drivers raised one size a round while their nets stay over the aim
proc coupling_raise_drivers {pins aim rounds} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set raised 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [coupling_figures $pins] figures missing
    set gained 0
    foreach {name share} [coupling_over $figures $aim] {
      set driver [driver_of [$block findNet $name]]
      if {$driver eq ""} {
        continue
      }
      set larger [coupling_next_size [[[$driver getInst] getMaster] getName]]
      if {$larger ne ""} {
        [$driver getInst] swapMaster [$db findMaster $larger]
        incr gained
      }
    }
    incr raised $gained
    if {!$gained} {
      break
    }
  }
  return $raised
}

# Nets behind the largest buffer that stay over the aim get a buffer every max_length um of
# their wire, each taking the loads beyond it, where the slack through the net leaves room.
# The trunk from u_core_reset.stage2 has too little, and seven splits on it lost recovery.
proc coupling_split_nets {pins aim min_slack max_length} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set split {}
  lassign [coupling_figures $pins] figures missing
  foreach {name share} [coupling_over $figures $aim] {
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_16$} [[[$driver getInst] getMaster] getName]]
        || [$net getWire] eq "NULL" || [coupling_slack $net] < $min_slack} {
      continue
    }
    set count [expr {max(2, int(ceil([[$net getWire] getLength] / double($units) / $max_length)))}]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set points [coupling_wire_points $net $count]
    foreach point [lreverse $points] {
      lassign $point x y
      set reach [expr {abs($x * $units - $driver_x) + abs($y * $units - $driver_y)}]
      set far {}
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] load_x load_y
        if {[$iterm isInputSignal] && abs($load_x - $driver_x) + abs($load_y - $driver_y) > $reach} {
          lappend far $iterm
        }
      }
      if {![llength $far]} {
        continue
      }
      set buffer coupling_split_[dict size $split]
      insert_buffer -buffer_cell sg13g2_buf_16 -location $point -buffer_name $buffer -net_name ${buffer}_net \
        -load_pins [get_pins [lmap iterm $far { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
      dict set split [[lindex $far 0] getNet] $name
    }
  }
  return $split
}

# spacing and layers for the long nets still over the aim and for the split wires
# Three times the spacing keeps the neighbouring tracks free of signals. Nets behind the largest
# buffer also leave Metal2 to Metal4, whose capacitance per length is the highest. A short net
# is left as it is, since the rule lengthened the few um that it had and so raised its figure.
proc coupling_wire_rules {pins aim layers min_length split} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule RESET_WIDE] eq "NULL"} {
    create_ndr -name RESET_WIDE -spacing *3
  }
  set nets {}
  lassign [coupling_figures $pins] figures missing
  foreach {name share} [coupling_over $figures $aim] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] >= $min_length * [$block getDbUnitsPerMicron]} {
      dict set nets $name $net
    }
  }
  foreach net [dict keys $split] {
    dict set nets [$net getName] $net
    dict set nets [dict get $split $net] [$block findNet [dict get $split $net]]
  }
  dict for {name net} $nets {
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    assign_ndr -ndr RESET_WIDE -net $name
    set driver [driver_of $net]
    if {$driver eq "" || [coupling_next_size [[[$driver getInst] getMaster] getName]] eq ""} {
      keep_nets_on_layers [list $name] $layers
    }
    $net setDoNotTouch $touch
  }
  return $nets
}

# The whole cure, which returns the nets whose wires must be drawn anew. Called again once the
# nets are routed and extracted, with -tie_radius 0, it takes the nets still over the aim a
# step further on their real wires.
proc cure_reset_coupling {pins aim args} {
  array set option {-tie_radius 20 -rounds 4 -min_slack 0.45 -max_length 500 -min_length 100 -layers Metal5-TopMetal1}
  array set option $args
  if {$option(-tie_radius) > 0} {
    puts "coupling: [coupling_tie_cells $pins $option(-tie_radius)] tie cells near their pins"
  }
  puts "coupling: [coupling_raise_drivers $pins $aim $option(-rounds)] drivers raised"
  set split [coupling_split_nets $pins $aim $option(-min_slack) $option(-max_length)]
  puts "coupling: [dict size $split] buffers on long nets"
  set rewire [coupling_wire_rules $pins $aim $option(-layers) $option(-min_length) $split]
  puts "coupling: [dict size $rewire] nets to rewire"
  return $rewire
}
