source flow/common/libraries.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(INPUT)
set_mode func
read_sdc $::env(SDC)
source flow/common/parasitics.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/trg_top/modes.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# parasitics as sign-off extracts them
# The kit's rules are nominal alone, so the slow corner takes 12% more capacitance and the fast
# corner 12% less, by the unit of capacitance in the written file.
use_lef_cut_resistance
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
    read_spef -corner ${corner}_shift $spef
    file delete $spef
  }
}
read_extracted
report_slacks extracted

# An edit on the routed layout: the repairs run, new and changed cells are placed, and only
# the nets that they touch are routed again.
proc edit_routed {repairs} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
  }

  global_route -start_incremental
  uplevel #0 $repairs

  # only new and changed cells move
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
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
  check_placement -verbose

  # rewire the touched nets
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]])} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets rewired, [lsort [dict keys $touched]]"
  global_route -end_incremental

  # detailed route, with the tree's drawn nets held as in the route
  set held {}
  foreach name {clk clk_bar_west clk_bar_east} {
    set net [$block findNet $name]
    $net setSpecial
    lappend held $net
  }
  detailed_route -output_drc $::env(OUT)/eco_drc.rpt
  set antenna_count [check_antennas -report_file $::env(OUT)/eco_antenna.rpt]
  if {$antenna_count > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
    detailed_route -output_drc $::env(OUT)/eco_drc.rpt
  }
  foreach net $held {
    $net clearSpecial
  }
}

remove_fillers

# Both modes hold scan_en and test_mode constant, and the timer gives a constant net no slew,
# while sign-off checks the slew at every pin: routed round the SRAM band, scan_en leaves reached
# 3.5 to 3.7 ns at the record bank's SCE pins against 2.5 with none reported here. Their trees'
# limits are repaired and counted with the case analysis lifted.
proc with_scan_ports_free {script} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set result [uplevel 1 $script]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $result
}

# the last limit, setup and hold misses
# The flow's own estimate of these wires stays about 0.1 ns better than extraction, so the
# setup repair keeps that much in hand. Limits are repaired first, and only where they are
# broken: the route stage already keeps 12% of each limit in hand, and a repair of one pin
# within 10% of its slew limit put buffers on long wires into the recovery paths of the
# aligners' registers, which took the slow corner from +0.002 to -0.344 ns after the setup
# repair and to -0.218 ns before it. Hold is repaired in both modes, to the route's margin.
# The scan_en and test_mode trees are built for their wires at placement, and are no longer
# raised here as a whole: raising 545 small buffers of theirs to sg13g2_buf_4 moved so many
# neighbours that 10,178 nets were rewired, and the slow corner fell from -0.24 to -3.17 ns.
# Registers behind a clock gate whose data come late while their outputs have time to spare
# take a delay cell behind the gate, as the repair does not move their clock: the record bank
# of the north SRAM, placed across the SRAM row, missed setup by 0.054 ns at sign-off on the
# SRAM's read data with 0.97 ns to spare on its outputs.
proc skew_late_gates {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set data_in 1e9
    set data_out 1e9
    foreach pin [get_fanout -from [get_pins [$inst getName]/GCLK] -endpoints_only] {
      set register [get_name [$pin instance]]
      foreach {name side} {D data_in Q data_out} {
        set slack [get_property [get_pins $register/$name] slack_max]
        if {$slack ne "" && $slack < [set $side]} {
          set $side $slack
        }
      }
    }
    if {$data_in < 0 && $data_out > 0.5} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_name [get_nets -of_objects [get_pins [$inst getName]/GCLK]]] \
        -buffer_name clk_skew_$count -net_name clk_skew_$count
      puts "eco: a delay cell behind [$inst getName], its registers' data [format %.3f $data_in] ns, outputs [format %.3f $data_out] ns"
      incr count
    }
  }
  return $count
}

# A clock gate whose enable comes late takes a delay cell ahead of its clock pin where its
# registers' outputs have time to spare: a delay cell where they have 0.4 ns, a buffer of about
# 0.15 ns where they have 0.25 ns. The tree balances a gate's registers, so the gate's own
# clock pin sits 0.7 to 1.3 ns ahead of them, and an enable that crosses the die misses there
# first: on a layout of release 2.5 the merger's input gates missed by up to 0.16 ns on the fix
# stage's extraction, with their registers' outputs 0.5 ns and more to spare. The cell moves the
# gate's registers too, which the skew check after this stage bounds.
proc delay_early_gates {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [get_property [get_pins [$inst getName]/GATE] slack_max]
    if {$enable eq "" || $enable >= 0} {
      continue
    }
    set data_out 1e9
    foreach pin [get_fanout -from [get_pins [$inst getName]/GCLK] -endpoints_only] {
      set slack [get_property [get_pins [get_name [$pin instance]]/Q] slack_max]
      if {$slack ne "" && $slack < $data_out} {
        set data_out $slack
      }
    }
    if {$data_out > 0.4} {
      set cell sg13g2_dlygate4sd1_1
    } elseif {$data_out > 0.25} {
      set cell sg13g2_buf_2
    } else {
      puts "eco: no cell ahead of [$inst getName], its enable [format %.3f $enable] ns, its registers' outputs [format %.3f $data_out] ns"
      continue
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/CLK] \
      -buffer_name clk_gate_late_$count -net_name clk_gate_late_$count
    puts "eco: $cell ahead of [$inst getName], its enable [format %.3f $enable] ns, its registers' outputs [format %.3f $data_out] ns"
    incr count
  }
  return $count
}

# The delay cells move registers' clocks, and the fix stage is run again without them where the
# project's clock report then finds the skew over its limit (SKEW_CELLS=0).
set skew_cells [expr {![info exists ::env(SKEW_CELLS)] || $::env(SKEW_CELLS)}]

edit_routed {
  source flow/trg_top/diodes.tcl
  puts "eco: [protect_gates eco_antenna] antenna diodes at the partitions and input ports"
  with_scan_ports_free { repair_design -case_ports }
  if {$skew_cells} {
    puts "eco: [skew_late_gates] clock gates take a delay cell"
    puts "eco: [delay_early_gates] clock gates take a delay cell ahead"
  } else {
    puts "eco: no delay cells at the clock gates"
  }
  repair_timing -hold -hold_margin 0.02 -hold_missed_only
}
read_extracted
report_slacks edit

# weak drivers of long wires on late paths
# A buffer or inverter of size 1 to 4 on a late path whose output slews over 0.8 ns drives a long
# wire, and takes the size 8 in an edit of its own. The larger inputs load other paths a little,
# so the edit is kept where extraction then reads less negative slack in all and the worst slack
# no more than 0.01 ns worse.
# On a layout of release 2.5 an input of the hit port reached its port register through a
# sg13g2_buf_1 and a sg13g2_buf_2 with 1.0 ns of slew each, and missed by 0.10 ns at sign-off,
# where the repairs, which price whole paths, had left them.
set weak {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^sg13g2_(buf|inv)_[124]$} [[$inst getMaster] getName] -> kind]} {
    continue
  }
  set output [get_pins [$inst getName]/[expr {$kind eq "buf" ? "X" : "Y"}]]
  set slack [get_property $output slack_max]
  set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
  if {$slack ne "" && $slack < 0 && $slew > 0.8} {
    lappend weak [$inst getName] sg13g2_${kind}_8
  }
}
puts "eco: [expr {[llength $weak] / 2}] weak drivers on late paths, [join $weak { }]"
if {[llength $weak]} {
  set setup_before [sta::worst_slack -max]
  set total_before [sta::total_negative_slack -max]
  set hold_before [sta::worst_slack -min]
  try_begin
  edit_routed {
    foreach {name master} $weak {
      [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
  }
  read_extracted
  set setup_after [sta::worst_slack -max]
  set total_after [sta::total_negative_slack -max]
  set hold_after [sta::worst_slack -min]
  puts "eco: weak drivers sized up, setup [format %.3f $setup_after] ns and [format %.3f $total_after] ns in all,\
    against [format %.3f $setup_before] and [format %.3f $total_before] ns"
  if {$setup_after < $setup_before - 0.01 || $total_after < $total_before || ($hold_after < 0 && $hold_after < $hold_before)} {
    try_end 1
    read_extracted
    puts "eco: weak drivers taken back"
  } else {
    try_end 0
  }
}
report_slacks drivers

# Setup is repaired in an edit of its own, which is taken back if the setup or hold slack that
# extraction reads after it is worse than before. The repair takes out the detailed wires of
# every net that it tries, also where it takes the try back: on release 2.3 it left 2,019 nets
# to route again for a few cells and took the slow corner from -0.076 to -0.626 ns, and on a
# layout of release 2.5 it resized six cells and took out the wires of 1,923 nets, which read
# 0.07 ns worse routed again. The repair therefore sizes cells alone, in a trial that is taken
# back, and the edit then gives the chosen cells their new sizes, so that only their own nets
# are routed again.
set block [ord::get_db_block]
set sizes_before {}
foreach inst [$block getInsts] {
  dict set sizes_before [$inst getName] [[$inst getMaster] getName]
}
try_begin
repair_timing -setup -setup_margin 0.1 -skip_last_gasp -sequence size
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $sizes_before $name] && [dict get $sizes_before $name] ne [[$inst getMaster] getName]} {
    lappend resized $name [[$inst getMaster] getName]
  }
}
try_end 1
read_extracted
puts "eco: the setup repair resizes [expr {[llength $resized] / 2}] cells, [join $resized { }]"

set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
if {[llength $resized]} {
  try_begin
  edit_routed {
    foreach {name master} $resized {
      [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
  }
  read_extracted
  set setup_after [sta::worst_slack -max]
  set hold_after [sta::worst_slack -min]
  if {$setup_after < $setup_before || ($hold_after < 0 && $hold_after < $hold_before)} {
    try_end 1
    read_extracted
    puts "eco: setup edit taken back, setup [format %.3f $setup_after] against [format %.3f $setup_before] ns"
  } else {
    try_end 0
  }
}
report_slacks setup_edit

# registers far from their leaf buffer
# The tree's clusters can take registers from both sides of the SRAM band, and a leaf wire across
# the band is long: in release 2.3's first layout a register 313 um from its leaf buffer read
# 323 ps of slew at its clock pin at sign-off's typical corner, against 150. A register more than
# 250 um from its leaf buffer moves to the nearest leaf net of the same tree that lies within half
# that distance, has fewer than 8 sinks and whose buffer's clock arrives within 0.05 ns of its own
# buffer's: leaf nets also feed clock gates higher up the tree, and a register moved to one of
# those arrived 1.07 ns before the latest one at the slow corner.
proc regroup_far_registers {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> tree]} {
      continue
    }
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr sinks
      }
    }
    if {$driver ne ""} {
      lassign [$driver getAvgXY] found x y
      set arrival [get_property [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] arrival_max_rise]
      dict set leaves [$net getName] [list $tree $x $y $sinks $arrival]
    }
  }

  set moves {}
  dict for {name leaf} $leaves {
    lassign $leaf tree driver_x driver_y
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal] || ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }

      # spare flops are dont_touch, and the database refuses to rewire them
      if {[[$iterm getInst] isDoNotTouch]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > 250000} {
        lappend moves [list $iterm $name $tree $x $y $distance]
      }
    }
  }

  set count 0
  foreach move $moves {
    lassign $move iterm name tree x y distance
    set arrival [lindex [dict get $leaves $name] 4]
    set best ""
    set best_distance [expr {$distance / 2}]
    dict for {other leaf} $leaves {
      lassign $leaf other_tree other_x other_y sinks other_arrival
      set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$other ne $name && $other_tree eq $tree && $sinks < 8 && $other_distance < $best_distance
          && abs($other_arrival - $arrival) <= 0.05} {
        set best $other
        set best_distance $other_distance
      }
    }
    if {$best eq ""} {
      puts "eco: [[$iterm getInst] getName] stays on $name, [expr {$distance / 1000}] um from its buffer"
      continue
    }
    $iterm disconnect
    $iterm connect [$block findNet $best]
    dict set leaves $best [lreplace [dict get $leaves $best] 3 3 [expr {[lindex [dict get $leaves $best] 3] + 1}]]
    puts "eco: [[$iterm getInst] getName] moves from $name, [expr {$distance / 1000}] um from its buffer, to $best, [expr {$best_distance / 1000}] um"
    incr count
  }
  return $count
}

edit_routed {
  puts "eco: [regroup_far_registers] registers take a nearer leaf buffer"
}
read_extracted
report_slacks regroup

# TopMetal1 pieces of one net closer than the layer's spacing
# The router joins two TopMetal1 pieces of a net through Metal5 where they run closer than
# TopMetal1's spacing, which its own check passes and sign-off's routing check does not: on the
# layout of release 2.5 two pieces of a record bank output ran 0.64 um apart. Such a net is routed
# again with Metal5 as its top layer. A piece is taken as the wire's path widened by half the
# layer's width, pieces that touch are joined, and two pieces of different groups count where they
# run side by side, closer than the spacing across their length. Pieces end to end on one track
# are joined by their vias' pads. Nets with a non-default rule, whose wires are wider, are left to
# the router.
proc top_metal_gaps {} {
  set layer [[[ord::get_db] getTech] findLayer TopMetal1]
  set half [expr {[$layer getWidth] / 2}]
  set spacing [$layer getSpacing]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set pieces {}
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
        set last ""
        continue
      }
      if {[[$decoder getLayer] getName] ne "TopMetal1"} {
        set last ""
        continue
      }
      lassign [$decoder getPoint] x y
      if {$last ne ""} {
        lassign $last x0 y0
        lappend pieces [list [expr {min($x, $x0) - $half}] [expr {min($y, $y0) - $half}] \
          [expr {max($x, $x0) + $half}] [expr {max($y, $y0) + $half}]]
      }
      set last [list $x $y]
    }
    $decoder -delete

    # pieces that touch are joined on the layer, and only pieces of different groups count
    set count [llength $pieces]
    set group {}
    for {set i 0} {$i < $count} {incr i} {
      lappend group $i
    }
    set gaps {}
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $pieces $i] ax0 ay0 ax1 ay1
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $pieces $j] bx0 by0 bx1 by1
        set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {$dx <= 0 && $dy <= 0} {
          set from [lindex $group $j]
          set to [lindex $group $i]
          set group [lmap g $group { expr {$g == $from ? $to : $g} }]
        } elseif {$dx > 0 && $dy <= 0 && $dx < $spacing && $ay1 - $ay0 > $ax1 - $ax0 && $by1 - $by0 > $bx1 - $bx0} {
          lappend gaps $i $j
        } elseif {$dy > 0 && $dx <= 0 && $dy < $spacing && $ax1 - $ax0 > $ay1 - $ay0 && $bx1 - $bx0 > $by1 - $by0} {
          lappend gaps $i $j
        }
      }
    }
    foreach {i j} $gaps {
      if {[lindex $group $i] != [lindex $group $j]} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

set gaps [top_metal_gaps]
puts "eco: [llength $gaps] nets with TopMetal1 pieces closer than its spacing, [lmap net $gaps { $net getName }]"
if {[llength $gaps]} {
  global_route -start_incremental
  foreach net $gaps {
    odb::dbWire_destroy [$net getWire]
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-Metal5
  global_route -end_incremental
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set held {}
  foreach name {clk clk_bar_west clk_bar_east} {
    set net [$block findNet $name]
    $net setSpecial
    lappend held $net
  }
  detailed_route -output_drc $::env(OUT)/eco_drc.rpt
  foreach net $held {
    $net clearSpecial
  }
  read_extracted
  puts "eco: [llength [top_metal_gaps]] nets with TopMetal1 pieces closer than its spacing after the reroute"
}
report_slacks top_metal

# limits broken by the reroute
# A rewired net can go round the SRAM band, where its first route went past it, and the global
# route moves neighbours of the rewired nets round congestion too: one register output rose
# from 580 to 1,285 um of wire and 311 fF against 300, and an a22oi_1 output from 280 um to
# 0.23 pF and 2.9 ns of slew against 2.5. Such nets are repaired and routed again, up to three
# times, and so are hold misses that the reroute leaves (-0.002 ns at the fast corner once).
for {set pass 1} {$pass <= 3} {incr pass} {
  set limit_misses [with_scan_ports_free { expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]} }]
  set hold_slack [sta::worst_slack -min]
  puts "eco: $limit_misses pins over their load or slew limits, hold slack [format %.3f $hold_slack] ns after reroute $pass"
  if {$limit_misses == 0 && $hold_slack >= 0} {
    break
  }
  edit_routed {
    with_scan_ports_free { repair_design -case_ports }
    repair_timing -hold -hold_margin 0.02 -hold_missed_only
  }
  read_extracted
}

# fill, without decap cells
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

# checks
set antenna_count [check_antennas -report_file $::env(OUT)/antenna.rpt]
set wiring_faults [count_wiring_faults]
drt::check_drc -output_file $::env(OUT)/drc.rpt
puts "eco: $antenna_count antenna violations, $wiring_faults wiring faults"
write_db $::env(OUT)/trg_top.odb
write_def $::env(OUT)/trg_top.def
write_verilog -remove_cells $fillers $::env(OUT)/trg_top.v

# timing on extracted wires
read_extracted
report_slacks eco
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $::env(OUT)/eco_setup.rpt
with_scan_ports_free {
  puts "eco: [sta::max_capacitance_violation_count] pins over their load limits, [sta::max_slew_violation_count] over their slew limits"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT)/eco_electrical.rpt
}
