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
source flow/trg_top/diodes.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# parasitics as sign-off extracts them, the slow corner with 12% more capacitance and the fast
# corner with 12% less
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

# the start as it stands, to report the extent at the end
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

source $::env(EDITS)

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Spares and some nets are held from sizing, which odb also takes to forbid a disconnection,
# so the hold is lifted for each edit and set again after it.
proc eco_connect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net [eco_net $net_name]
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
}

# a new cell starts at the mean of the placed pins that its nets join
proc eco_place_at_pins {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {$found} {
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  return [expr {$count == 0 ? {} : [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]}]
}

proc route_violations {report} {
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $file
  }
  return $count
}

proc edit_routed {edits} {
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
  uplevel #0 $edits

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

  # the touched nets lose their wires and are routed again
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
  foreach name $::env(SPACED_NETS) {
    dict set touched $name [$block findNet $name]
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental

  # detailed route, with the tree's drawn nets held as in the route
  set held {}
  foreach name {clk clk_bar_west clk_bar_east} {
    set net [$block findNet $name]
    $net setSpecial
    lappend held $net
  }
  detailed_route -output_drc $::env(OUT)/eco_drc.rpt
  # a route that stopped with violations goes on from its wires
  for {set round 1} {$round <= 4 && [route_violations $::env(OUT)/eco_drc.rpt] > 0} {incr round} {
    detailed_route -output_drc $::env(OUT)/eco_drc.rpt
  }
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

read_extracted
report_slacks start
remove_fillers

# the patch: new cells near the pins that they join, spare flops for the new registers, and
# the loads that leave the old nets
if {[llength $::env(SPACED_NETS)]} {
  create_ndr -name RESET_PORT -spacing $::env(SPACED_RULE)
  foreach name $::env(SPACED_NETS) {
    assign_ndr -ndr RESET_PORT -net $name
  }
}
edit_routed {
  set added {}
  foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
      eco_connect $name $pin $net
    }
    lappend added $inst
  }
  foreach binding $eco_bindings {
    lassign $binding spare pins
    foreach {pin net} $pins {
      eco_connect $spare $pin $net
    }
  }
  foreach move $eco_moves {
    lassign $move inst pin net
    eco_connect $inst $pin $net
  }
  # new cells next to placed ones first, so that chains follow the cells that they join
  set waiting $added
  while {[llength $waiting] > 0} {
    set next {}
    foreach inst $waiting {
      set point [eco_place_at_pins $inst]
      if {$point eq {}} {
        lappend next $inst
        continue
      }
      lassign $point x y
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
    if {[llength $next] == [llength $waiting]} {
      error "eco: [llength $next] new cells without a placed neighbour"
    }
    set waiting $next
  }
  puts "eco: [llength $added] cells added, [llength $eco_bindings] spare cells bound, [llength $eco_moves] loads moved"
  puts "eco: [protect_gates patch_antenna] antenna diodes at the partitions and input ports"
  if {[info exists ::env(PROBE)]} {
    detailed_placement
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $::env(OUT)/probe_setup.rpt
    report_checks -path_delay max -group_path_count 40 -format end > $::env(OUT)/probe_ends.rpt
    puts "probe: setup wns [format %.3f [sta::worst_slack -max]]"
    exit
  }
  repair_design -case_ports
  repair_timing -setup -setup_margin 0.1 -skip_last_gasp
  repair_timing -hold -hold_margin 0.02 -hold_missed_only
}
read_extracted
report_slacks patch

# limits and misses left after the reroute, repaired on extracted wires
for {set pass 1} {$pass <= 3} {incr pass} {
  set limit_misses [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
  set setup_miss [expr {[sta::worst_slack -max] < 0}]
  puts "eco: $limit_misses pins over their load or slew limits, setup [format %.3f [sta::worst_slack -max]] after reroute $pass"
  if {$limit_misses == 0 && !$setup_miss} {
    break
  }
  edit_routed {
    repair_design -case_ports
    repair_timing -setup -setup_margin 0.05 -skip_last_gasp
    repair_timing -hold -hold_margin 0.02 -hold_missed_only
  }
  read_extracted
  report_slacks repair
}

# fill, without decap cells
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

# extent against the start
set added 0
set moved 0
set resized 0
set removed 0
set now {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {$master_name in $fillers} {
    continue
  }
  dict set now $name 1
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] old_master old_location old_orient
  if {$old_master ne $master_name} {
    incr resized
  }
  if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
    incr moved
  }
}
dict for {name entry} $start {
  if {![dict exists $now $name] && [lindex $entry 0] ni $fillers} {
    incr removed
  }
}
puts "eco: extent: $added cells added, $removed removed, $moved moved, $resized resized (fill left out)"

set antenna_count [check_antennas -report_file $::env(OUT)/antenna.rpt]
set wiring_faults [count_wiring_faults]
drt::check_drc -output_file $::env(OUT)/drc.rpt
puts "eco: $antenna_count antenna violations, $wiring_faults wiring faults"
write_db $::env(OUT)/trg_top.odb
write_def $::env(OUT)/trg_top.def
write_verilog -remove_cells $fillers $::env(OUT)/trg_top.v

read_extracted
report_slacks eco
puts "eco: [sta::max_capacitance_violation_count] pins over their load limits, [sta::max_slew_violation_count] over their slew limits"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $::env(OUT)/eco_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT)/eco_electrical.rpt
