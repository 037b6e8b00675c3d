# Steps that the layout scripts under flow/ take with laypnr's own commands, which OpenROAD
# lacks. Each layout step sources this file through LAYOUT_HOOKS (tools.mk), and the scripts
# call these procedures by their own names.

# Repair on extracted wires: setup, hold and the slew and capacitance limits, with the routes
# and the extraction done again after each round and a round undone where it lost.
#   -rules FILE        extraction rules of the timing that the repair judges by
#   -setup_margin NS   setup slack to aim for
#   -hold_margin NS    hold slack to aim for
#   -setup_only        no hold repair
#   -hold_missed_only  hold repair pads no end that meets the hold margin
#   -limit_margin PCT  load and slew limits kept this far in hand
#   -every_gain        a round is kept for any gain, and late nets and clocks are worked on
#                      at the end of a narrow miss
#   -rounds N          rounds of repair before the extra ones, 3 unless given
proc repair_on_extracted_wires {args} {
  array set option {-rules "" -setup_margin 0 -hold_margin 0 -limit_margin "" -setup_only 0 -hold_missed_only 0 -every_gain 0 -rounds 3}
  while {[llength $args]} {
    set args [lassign $args name]
    switch -- $name {
      -setup_only - -hold_missed_only - -every_gain { set option($name) 1 }
      -rules - -setup_margin - -hold_margin - -limit_margin - -rounds { set args [lassign $args option($name)] }
      default { error "repair_on_extracted_wires: unknown option $name" }
    }
  }
  if {$option(-rules) eq ""} {
    error "repair_on_extracted_wires: -rules names no extraction rules"
  }
  set command [list repair_routed_timing -more_rounds -rounds $option(-rounds) -setup_margin $option(-setup_margin) \
    -hold_margin $option(-hold_margin) -extract_args [list -ext_model_file $option(-rules)]]
  if {$option(-setup_only)} {
    lappend command -skip_hold
  }
  if {$option(-hold_missed_only)} {
    lappend command -hold_args -hold_missed_only
  }
  if {$option(-every_gain)} {
    lappend command -all_gains
  }
  if {$option(-limit_margin) ne ""} {
    lappend command -design_args [list -cap_margin $option(-limit_margin) -slew_margin $option(-limit_margin)]
  }
  puts "hook: $command"
  {*}$command
}

# Number of nets whose routed wires are open or touch another net.
proc count_wiring_faults {} {
  return [check_wiring]
}

# Area in um2 that the repairs may spend on a gain of one clock period in slack.
proc set_repair_area_per_period {area} {
  set_opt_config -area_per_period $area
}

# The router's estimate of the glitch that switching neighbours put on a net, as a share of the
# supply, for every net that it prices: a dict of net name and share. It is the figure that
# repair_design prints for the worst net ahead of set or reset pins (RSZ-9971); laypnr has no
# documented report of it, so this reads its routing-noise table (rc::thrown_nets) with no
# floor. Nets held by a tie cell are not priced, see coupling_shares_behind_ties.
proc coupling_shares {} {
  set table [rc::thrown_nets 0]
  if {[llength $table] < 1} {
    error "coupling_shares: the router gave no noise table"
  }
  set shares {}
  foreach entry [lrange $table 1 end] {
    lassign $entry name share
    if {![string is double -strict $share]} {
      error "coupling_shares: no share in the entry '$entry'"
    }
    dict set shares $name $share
  }
  return $shares
}

# The same estimate for nets that the router leaves unpriced because no timed path runs on them,
# although their wires are as exposed as any: trees behind tie cells, which it takes for
# constants, and nets that end only on pins of blocks whose views have no check there. Within a
# trial that is undone, wires and all, each tie cell is swapped for a buffer fed from an input
# port of its own, timed on the first clock, and each such block pin gets a path end, and the
# database is left as it was. Ties and their nets may be dont_touch, which the trial lifts.
proc coupling_shares_behind_ties {ties {block_pins {}}} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
  set clock [lindex [all_clocks] 0]
  begin_trial
  set count 0
  foreach tie $ties {
    set output ""
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    # the trial is undone, so tie cells and nets held by dont_touch are freed within it
    $tie setDoNotTouch 0
    $net setDoNotTouch 0
    $output disconnect
    set probe [odb::dbInst_create $block $buffer_master coupling_probe_$count]
    $probe setLocation {*}[$tie getLocation]
    $probe setPlacementStatus PLACED
    set source [odb::dbNet_create $block coupling_probe_in_$count]
    [odb::dbBTerm_create $source coupling_probe_in_$count] setIoType INPUT
    [$probe findITerm A] connect $source
    [$probe findITerm X] connect $net
    set_input_delay 0 -clock $clock [get_ports coupling_probe_in_$count]
    incr count
  }
  foreach pin $block_pins {
    set_max_delay 100 -to [get_pins $pin]
  }
  set shares [coupling_shares]
  end_trial -undo
  if {[$block findInst coupling_probe_0] ne "NULL"} {
    error "coupling_shares_behind_ties: the trial was not undone"
  }
  return $shares
}

# The worst net ahead of set or reset pins as repair_design names it, with its share, from a
# repair that is undone; empty if it names none. It serves to check the table above.
proc coupling_worst_by_repair {} {
  begin_trial
  with_output_to_variable text { repair_design }
  end_trial -undo
  if {[regexp {RSZ-9971\][^:]*:\s+(\S+) may move by ([0-9.]+) of the supply} $text -> name share]} {
    return [list $name $share]
  }
  return {}
}

# Clock nets that the clock tree's own reading of switching neighbours finds thrown too far.
# The estimate above leaves propagated clock nets out, and this reading gives no share per net.
proc clock_nets_thrown {} {
  lassign [rc::thrown_trunks] nets worst
  return [list $nets $worst]
}

# Routing layers for single nets, which the routers keep to as far as they can (first-last, by
# layer name). OpenROAD sets them only for all nets at once.
proc keep_nets_on_layers {names layers} {
  foreach name $names {
    set_net_routing -layers $layers [get_nets $name]
  }
}

# Hold repair of the ends that miss the margin alone. Without -hold_missed_only the repair also
# pads ends that meet hold narrowly, for up to 0.6% of the area a call, and in the top's ECO the
# rounds on extracted wires padded 366 ends that met their margin, which took the hold cells over
# 2% of the cell area.
proc repair_hold_misses {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Estimates of wires from the extraction rules that sign-off's parasitics come from, in place of
# the platform's wire values. On the top's ECO the platform's values read the slow corner's
# setup 0.8 ns better than extraction, the rules 0.25 ns.
proc estimate_by_rules {rules} {
  set_estimate_model forecast
  set_extraction_rules_file -flow $rules
}

# The same estimate for nets that end on reset pins of blocks, whose views give those pins no
# recovery check, so that the router does not take the nets for reset nets and leaves them out
# even with a path end at the pin. Within a trial that is undone, each such pin gets a register
# beside it whose reset pin joins the pin's net, clocked by the first clock's source net.
proc coupling_shares_at_block_resets {block_pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dfrbp_1]
  set clock [$block findNet [get_full_name [get_nets -of_objects [lindex [get_property [lindex [all_clocks] 0] sources] 0]]]]
  begin_trial
  $clock setDoNotTouch 0
  set count 0
  foreach pin $block_pins {
    lassign [split $pin /] name terminal
    set iterm [[$block findInst $name] findITerm $terminal]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set probe [odb::dbInst_create $block $master coupling_reset_probe_$count]
    set box [$iterm getBBox]
    $probe setLocation [$box xMin] [$box yMin]
    $probe setPlacementStatus PLACED
    $net setDoNotTouch 0
    [$probe findITerm RESET_B] connect $net
    [$probe findITerm CLK] connect $clock
    incr count
  }
  set shares [coupling_shares]
  end_trial -undo
  if {[$block findInst coupling_reset_probe_0] ne "NULL"} {
    error "coupling_shares_at_block_resets: the trial was not undone"
  }
  return $shares
}

# Effort of the session's repairs and placements (low, normal, high or top).
proc set_layout_effort {level} {
  set_effort $level
}

# A try on the design that can be taken back, wires and all.
proc try_begin {} {
  begin_trial
}
proc try_end {undo} {
  if {$undo} {
    end_trial -undo
  } else {
    end_trial -keep
  }
}
