source flow/common/libraries.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(INPUT)

# the macros and other fixed cells of the start stay fixed
set ::fixed_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] in {LOCKED FIRM COVER}} {
    dict set ::fixed_cells [$inst getName] 1
  }
}
read_sdc $::env(SDC)
source flow/common/parasitics.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
proc report_slacks {stage} {
  foreach corner $::env(CORNERS) {
    puts "timing: $stage $corner setup wns [format %.3f [sta::worst_slack -max -scene $corner]]\
      tns [format %.3f [sta::total_negative_slack -max -scene $corner]],\
      hold wns [format %.3f [sta::worst_slack -min -scene $corner]] tns [format %.3f [sta::total_negative_slack -min -scene $corner]]"
  }
}

# parasitics as sign-off extracts them
# The kit's rules are nominal alone, so the slow corner takes 12% more capacitance and the fast
# corner 12% less, by the unit of capacitance in the written file.
use_lef_cut_resistance
estimate_by_rules [slow_corner_rules $::env(RCX_RULES) $::env(OUT)/rcx_slow.rules]
define_process_corner -ext_model_index 0 nominal
proc read_extracted {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(OUT)/eco_nominal.spef
  write_spef $nominal
  set file [open $nominal]
  set text [read $file]
  close $file
  file delete $nominal
  foreach corner $::env(CORNERS) {
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "eco: $nominal gives no capacitance unit of 1 PF"
    }
    set spef $::env(OUT)/eco_$corner.spef
    set file [open $spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $spef
    file delete $spef
  }
}
read_extracted
report_slacks extracted

# placement and connections before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

# only new and changed cells move, also while the repairs legalize what they add
proc hold_unchanged {status} {
  global before
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {$status eq "LOCKED" && [dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    } elseif {$status eq "PLACED" && [$inst getPlacementStatus] eq "LOCKED" && ![dict exists $::fixed_cells $name]} {
      $inst setPlacementStatus PLACED
    }
  }
}
proc place_new_cells {} {
  hold_unchanged LOCKED
  detailed_placement
  hold_unchanged PLACED
}

# reset nets whose coupled glitch the router puts over the aim
# The port nets of rst_n and presetn run 1.2 mm down the channels between the partitions,
# which have no rows, so they get twice the spacing to their neighbours, assigned before the
# incremental route starts so that their new guides keep it. Every other reset net has its
# driver raised one size a round while it stays over the aim, and a net whose driver is
# already the largest is spaced too. No net is split: the reset tree of 1.0 holds recovery by
# 0.13 ns, and seven splits on its trunk left it 0.20 ns short at sign-off.
source scripts/coupling_nets.tcl
source flow/eco/trg_top_coupling.tcl
set async [async_pins $::env(ASYNC_LIBERTY) $::env(BLOCK_RESET_PINS)]
set aim [expr {$::env(COUPLING_BAR) - $::env(COUPLING_MARGIN)}]
proc reset_figures {} {
  lassign [reset_trees [ord::get_db_block] $::async] nets ties
  set ::reset_nets $nets
  return [lrange [reset_net_shares $nets $ties $::env(BLOCK_RESET_PINS)] 0 1]
}
proc next_size {master} {
  if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size]} {
    set index [lsearch {1 2 4 8 16} $size]
    if {$index >= 0 && $index < 4} {
      return sg13g2_${kind}_[lindex {1 2 4 8 16} [expr {$index + 1}]]
    }
  }
  return ""
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [reset_figures] figures missing
puts "eco: [dict size [dict filter $figures script {name share} {expr {$share > $::env(COUPLING_BAR)}}]] reset nets over\
  $::env(COUPLING_BAR), [llength $missing] without a figure, worst [lrange [lsort -stride 2 -index 1 -real -decreasing $figures] 0 1]"

create_ndr -name RESET_SPACE -spacing *2
set spaced {}
foreach port {rst_n presetn} {
  set net [[$block findBTerm $port] getNet]
  $net setDoNotTouch 0
  assign_ndr -ndr RESET_SPACE -net [$net getName]
  $net setDoNotTouch 1
  dict set spaced [$net getName] $net
}

remove_fillers
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
global_route -start_incremental

# The feeds of the partitions' rst_n pins get no figure from the router. Split, their parts
# got none either, so they stay as they are.
set resizes 0
for {set round 1} {$round <= 8} {incr round} {
  lassign [reset_figures] figures missing
  set over [dict filter $figures script {name share} {expr {$share > $::aim && ![dict exists $::spaced $name]}}]
  puts "eco: coupling round $round, [dict size $over] reset nets over $aim, [llength $missing] without a figure"
  if {![dict size $over]} {
    break
  }
  dict for {name share} $over {
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set larger [next_size [[[$driver getInst] getMaster] getName]]
    if {$larger ne ""} {
      [$driver getInst] swapMaster [$db findMaster $larger]
      incr resizes
    } elseif {![dict exists $::spaced $name]} {
      $net setDoNotTouch 0
      assign_ndr -ndr RESET_SPACE -net $name
      dict set ::spaced $name $net
    }
  }
}
puts "eco: coupling cure of $resizes resizes, [dict size $spaced] nets spaced"
report_slacks cured

# The repairs leave the reset tree alone: on extracted wires they strung chains of some 30
# buffers on it and lost recovery by 1 ns.
set reset_held {}
dict for {name net} $::reset_nets {
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend reset_held $net
  }
}

# cells of release 1.0 on the failing paths of the patch
# Held at their sizes, the start's cells left the patched join paths 0.96 ns short on extracted
# wires, so the combinational cells of 1.0 on every failing register path may be sized.
proc failing_path_cells {} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -slack_max 0.05] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match sg13g2_sdf* [[$inst getMaster] getName]]
          || [string match clk* [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] $inst
    }
  }
  return $cells
}
hold_unchanged LOCKED
set sizable [failing_path_cells]
dict for {name inst} $sizable {
  $inst setPlacementStatus PLACED
}
puts "eco: [dict size $sizable] cells of the start on failing paths may be sized"

# limits, setup and hold misses on extracted wires
# As in the start's own repair round, setup keeps 0.05 ns in hand for the estimate's optimism.
repair_design
repair_timing -setup -setup_margin 0.05 -skip_last_gasp -skip_cell_moves -skip_pin_swap

# On extracted wires the repair took back every step it tried on the join paths, so the
# cells on failing paths are raised a size at a time and kept where total slack improves.
proc larger_master {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+_)(\d+)$} $master -> stem size]} {
    return ""
  }
  foreach next {2 4 8 16} {
    if {$next > $size} {
      set larger [[ord::get_db] findMaster $stem$next]
      if {$larger ne "NULL"} {
        return $larger
      }
    }
  }
  return ""
}
proc size_failing_paths {sizable rounds} {
  set sized 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set tried {}
    set gained 0
    foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $tried $name] || ![dict exists $sizable $name]} {
          continue
        }
        dict set tried $name 1
        set inst [dict get $sizable $name]
        set master [$inst getMaster]
        set larger [larger_master [$master getName]]
        if {$larger eq ""} {
          continue
        }
        set worst [sta::worst_slack -max]
        set total [sta::total_negative_slack -max]
        $inst swapMaster $larger
        if {[sta::total_negative_slack -max] > $total + 0.001 && [sta::worst_slack -max] >= $worst} {
          incr gained
        } else {
          $inst swapMaster $master
        }
      }
    }
    incr sized $gained
    puts "eco: sizing round $round, $gained cells raised"
    if {!$gained} {
      break
    }
  }
  return $sized
}
dict for {name inst} [failing_path_cells] {
  dict set sizable $name $inst
}
puts "eco: [size_failing_paths $sizable 4] cells on failing paths raised"
report_slacks sized
repair_timing -hold
# hold buffers of size 1 at the SRAMs' data pins broke their slew limit
repair_design
hold_unchanged PLACED
foreach net $reset_held {
  $net setDoNotTouch 0
}

# reset nets still over the aim on the repaired design
set coupling_rewire [cure_reset_coupling $async $aim]
dict for {name net} $spaced {
  dict set coupling_rewire $name $net
}

# antenna diodes at gates that the repairs added
source flow/trg_top/diodes.tcl
puts "eco: [protect_gates final_antenna] antenna diodes at gates of the repairs"
place_new_cells
check_placement -verbose

# cells and connections, to find what a round changed
proc snapshot {} {
  set cells {}
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  }
  return [list $cells $pins]
}

# rewire the nets of changed cells and connections, with the tree's drawn nets held as in the start
proc route_changes {cells_before pins_before extra} {
  set block [ord::get_db_block]
  set touched $extra
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$iterm getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name $net
    }
  }
  # the cure's tie cells remove nets that it had named, so nets are found again by name
  set rewired 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rewired
  }
  puts "eco: $rewired nets rewired"
  global_route -end_incremental

  set held {}
  foreach name {clk clk_bar_west clk_bar_east} {
    set net [$block findNet $name]
    $net setSpecial
    lappend held $net
  }
  detailed_route -output_drc $::env(OUT)/eco_drc.rpt
  # Rerouted long nets can break antenna rules again, so the repair is repeated.
  for {set round 1} {$round <= 3 && [check_antennas -report_file $::env(OUT)/eco_antenna.rpt] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    place_new_cells
    detailed_route -output_drc $::env(OUT)/eco_drc.rpt
  }
  foreach net $held {
    $net clearSpecial
  }

  # fill, without decap cells
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}
route_changes $before $pins_before $coupling_rewire
check_placement -verbose
read_extracted
report_slacks routed

# Pins over their slew limit, or within the margin of it, on routed wires get a buffer six
# sevenths along their wire, near the pin: the SRAMs' data nets went round the SRAM band for up
# to 1.8 mm, and a buffer halfway left the second half over the limit. The margin is there since
# sign-off's extraction read an SRAM data pin 0.005 ns over its limit at the fast corner where this
# stage's read it under.
proc near_slew_pins {} {
  with_output_to_variable text { report_check_types -max_slew -max_count 1000 }
  set pins {}
  set rows 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin limit slew slack]} {
      incr rows
      if {$slack < $::env(SLEW_MARGIN)} {
        lappend pins $pin
      }
    }
  }
  if {$rows == 0} {
    error "eco: no row of the slew report was read"
  }
  return [lsort -unique $pins]
}
proc near_limits {} {
  return [expr {[llength [near_slew_pins]] + [sta::max_capacitance_violation_count]}]
}
set ::slew_splits 0
proc split_slew_nets {} {
  set block [ord::get_db_block]
  set count 0
  foreach full [near_slew_pins] {
    regexp {^(.*)/([^/]+)$} $full -> name pin
    set iterm [[$block findInst $name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    set point [lindex [coupling_wire_points $net 7] end]
    set buffer slew_split_$::slew_splits
    insert_buffer -buffer_cell sg13g2_buf_8 -location $point -buffer_name $buffer -net_name ${buffer}_net \
      -load_pins [get_pins $name/$pin]
    incr ::slew_splits
    incr count
  }
  puts "eco: $count pins over or near their slew limit take a buffer on their wire"

  # drivers over their load limit are raised a size
  with_output_to_variable text { report_check_types -max_capacitance -violators }
  set raised 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} {
      continue
    }
    set inst [$block findInst $name]
    set larger [larger_master [[$inst getMaster] getName]]
    if {$larger ne "" && ![$inst isDoNotTouch]} {
      $inst swapMaster $larger
      incr raised
    }
  }
  puts "eco: $raised drivers over their load limit raised"
  return [expr {$count + $raised}]
}

# rounds on extracted wires
# Rerouting the nets of the raised cells gave back about 0.25 ns of what sizing gained, and the
# SRAMs' data pins broke their slew limit only on the routed wires, so the cells still on failing
# paths are raised and the limits repaired again there. A round that loses slack or mends no
# limit and no slack is taken back.
puts "eco: [near_limits] pins within [format %.3f $::env(SLEW_MARGIN)] ns of their slew limit or over their load limit"
for {set round 1} {$round <= $::env(ECO_ROUNDS) && ([sta::worst_slack -max] < 0 || [near_limits] > 0)} {incr round} {
  set worst [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  set slews [near_limits]
  set hold [sta::worst_slack -min]
  try_begin
  lassign [snapshot] cells_before pins_before
  remove_fillers
  global_route -start_incremental
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set sizable [failing_path_cells]
  dict for {name inst} $sizable {
    $inst setPlacementStatus PLACED
  }
  # the reset nets by name, since the cure's tie cells removed some of those first found
  set held_names {}
  foreach name [dict keys [lindex [reset_trees [ord::get_db_block] $::async] 0]] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_names $name
    }
  }
  set raised [size_failing_paths $sizable 3]
  set split [split_slew_nets]
  # the reroute of a round took up to 0.02 ns of hold at the fast corner
  repair_hold_misses 0.03
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![dict exists $::fixed_cells [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach name $held_names {
    [[ord::get_db_block] findNet $name] setDoNotTouch 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![dict exists $::fixed_cells [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  route_changes $cells_before $pins_before {}
  read_extracted

  # hold that the reroute lost is repaired on the extracted wires, and those nets routed again
  if {[sta::worst_slack -min] < 0} {
    lassign [snapshot] cells_before pins_before
    remove_fillers
    global_route -start_incremental
    repair_hold_misses 0.01
    place_new_cells
    route_changes $cells_before $pins_before {}
    read_extracted
  }
  set now_worst [sta::worst_slack -max]
  set now_total [sta::total_negative_slack -max]
  set now_slews [near_limits]
  set now_hold [sta::worst_slack -min]
  set undo [expr {($now_worst < $worst && $now_worst < 0) || $now_total < $total || $now_slews > $slews
    || ($now_hold < $hold && $now_hold < 0)
    || ($now_slews == $slews && $now_worst <= $worst && $now_total <= $total)}]
  puts "eco: round $round on extracted wires, $raised cells raised, setup [format %.3f $now_worst] total\
    [format %.3f $now_total], hold [format %.3f $now_hold], $now_slews pins near their slew limit or over their load limit, [expr {$undo ? "taken back" : "kept"}]"
  try_end $undo
  if {$undo} {
    read_extracted
    break
  }
}

# reset nets over the aim on their extracted wires
# The cure went by the estimate before routing, and eight nets read over the bar on the routed
# wires, so the cure takes them a step further there. The step is taken back if it loses setup,
# hold or limits, or brings no net under the aim.
proc nets_over_aim {} {
  lassign [reset_figures] figures missing
  return [dict filter $figures script {name share} {expr {$share > $::aim && ![dict exists $::spaced $name]}}]
}
proc coupling_step {} {
  set over [nets_over_aim]
  puts "eco: [dict size $over] reset nets over $::aim on extracted wires"
  if {![dict size $over]} {
    return
  }
  set worst [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slews [near_limits]
  try_begin
  lassign [snapshot] cells_before pins_before
  remove_fillers
  global_route -start_incremental
  set rewire [cure_reset_coupling $::async $::aim -tie_radius 0 -max_length [expr {$::env(RESET_CHAINS) ? 300 : 500}]]
  place_new_cells
  route_changes $cells_before $pins_before $rewire
  read_extracted
  if {[sta::worst_slack -min] < 0} {
    lassign [snapshot] cells_before pins_before
    remove_fillers
    global_route -start_incremental
    repair_hold_misses 0.01
    place_new_cells
    route_changes $cells_before $pins_before {}
    read_extracted
  }
  set now_over [nets_over_aim]
  set undo [expr {[sta::worst_slack -max] < min(0, $worst) || [sta::worst_slack -min] < min(0, $hold)
    || [near_limits] > $slews || [dict size $now_over] >= [dict size $over]}]
  puts "eco: coupling step on extracted wires, [dict size $now_over] reset nets over $::aim, setup\
    [format %.3f [sta::worst_slack -max]], hold [format %.3f [sta::worst_slack -min]], [expr {$undo ? "taken back" : "kept"}]"
  try_end $undo
  if {$undo} {
    read_extracted
  }
}
coupling_step

# buffer chains on the reset ports in rows inside the channels, after release 1.1
if {$::env(RESET_CHAINS)} {
  source flow/eco/trg_top_channels.tcl
  lassign [snapshot] cells_before pins_before
  remove_fillers
  global_route -start_incremental
  set rewire [channel_reset_chains]
  dict for {name net} [gap_reset_feeds] {
    dict set rewire $name $net
  }
  place_new_cells
  route_changes $cells_before $pins_before $rewire
  read_extracted
  report_slacks channels
  coupling_step
}

# checks
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
set antenna_count [check_antennas -report_file $::env(OUT)/antenna.rpt]
set wiring_faults [count_wiring_faults]
drt::check_drc -output_file $::env(OUT)/drc.rpt
puts "eco: $antenna_count antenna violations, $wiring_faults wiring faults"
write_db $::env(OUT)/trg_top.odb
write_def $::env(OUT)/trg_top.def
write_verilog -remove_cells $fillers $::env(OUT)/trg_top.v

# timing and coupling on extracted wires
report_slacks eco
lassign [reset_figures] figures missing
puts "eco: routed, [dict size [dict filter $figures script {name share} {expr {$share > $::env(COUPLING_BAR)}}]] reset nets over\
  $::env(COUPLING_BAR), [llength $missing] without a figure, worst [lrange [lsort -stride 2 -index 1 -real -decreasing $figures] 0 5]"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $::env(OUT)/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $::env(OUT)/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT)/eco_electrical.rpt
