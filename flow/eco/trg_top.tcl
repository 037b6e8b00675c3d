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
use_lef_cut_resistance
estimate_by_rules [slow_corner_rules $::env(RCX_RULES) $::env(OUT)/rcx_slow.rules]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc report_slacks {stage} {
  foreach corner $::env(CORNERS) {
    puts "timing: $stage $corner setup wns [format %.3f [sta::worst_slack -max -scene $corner]]\
      tns [format %.3f [sta::total_negative_slack -max -scene $corner]],\
      hold wns [format %.3f [sta::worst_slack -min -scene $corner]] tns [format %.3f [sta::total_negative_slack -min -scene $corner]]"
  }
}

# timing of the start on its own parasitics
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(START_SPEF_DIR)/trg_top_$corner.spef
}
report_slacks start

# cells, places and connections of the start
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

remove_fillers

# global routes with the capacity cuts of the start's route
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
global_route -start_incremental

# the patched netlist
# Its registers, blocks and ports take their new signals, and what still serves stays.
# The update by proven-equal nets joined cones that the logic keeps apart (the merger's input
# fifos came to wait for the aligners' tick compares, -0.63 ns), so the edits are made cell by
# cell as the target netlist has them.
source flow/eco/trg_top_apply.tcl
puts "eco: [apply_netlist $::env(EDITS)] pins connected by the edit list"
global_connect

# only new and resized cells move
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

# The new cells stand at their loads in the middle of the spine, where the start's own routes
# are tightest. Legalized there, they left some 12,000 routing violations that the router could
# not clear, so they are first placed again around the held cells, for routes and for timing:
# without timing the patched aligner paths missed by 4.1 ns on the global routes, with it 0.8.
hold_unchanged LOCKED
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
detailed_placement
hold_unchanged PLACED

# clock leaves of new registers
# A new register takes the nearest leaf of the tree that still has room under the fanout
# limit of 8, so that no leaf grows beyond what the tree builder gave the others.
set leaf_room {}
set leaf_place {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$driver ne ""} {
    dict set leaf_room [$net getName] [expr {8 - $sinks}]
    dict set leaf_place [$net getName] [[$driver getBBox] xMin] [[$driver getBBox] yMin]
  }
}
set moved_clocks 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set current [[$clock_pin getNet] getName]
  if {[dict exists $leaf_room $current] && [dict get $leaf_room $current] >= 0} {
    continue
  }
  lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] x y
  set best ""
  dict for {leaf room} $leaf_room {
    if {$room < 1} {
      continue
    }
    lassign [dict get $leaf_place $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf has room for [$inst getName]"
  }
  if {[dict exists $leaf_room $current]} {
    dict incr leaf_room $current
  }
  $clock_pin disconnect
  $clock_pin connect [$block findNet $best]
  dict incr leaf_room $best -1
  incr moved_clocks
}
puts "eco: $moved_clocks new registers on clock leaves with room"

# antenna diodes at gates that the patch added
source flow/trg_top/diodes.tcl
puts "eco: [protect_gates patch_antenna] antenna diodes at gates of the patch"
place_new_cells
global_route -end_incremental

# setup and limits of the new cones on the global routes
# The patched cones come from synthesis at its smallest sizes, and a path across the spine
# from one aligner to another missed by 5.2 ns on extracted wires before this repair.
estimate_parasitics -global_routing
report_slacks patched
global_route -start_incremental

# The repairs legalize what they add by moving neighbours aside, which moved 470 cells of the
# start even without cell moves, so the start's cells are held through them and only new cells
# are sized. Sizing them too and putting the moved cells back pushed the sized ones far off,
# and the patched paths lost 2 ns more. The estimates follow the slow corner's extraction rules,
# since the platform's wire values read the patched paths 0.8 ns better than extraction. The
# margin stands for what they still miss, detours and the clock's own wires, about 0.3 ns.
hold_unchanged LOCKED
repair_design
set_layout_effort high
repair_timing -setup -setup_margin 0.3 -skip_last_gasp -skip_cell_moves -skip_pin_swap
hold_unchanged PLACED
puts "eco: [protect_gates patch_repair_antenna] antenna diodes at gates of the repair"
place_new_cells
check_placement -verbose

# rewire the touched nets
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rewired"
global_route -end_incremental
estimate_parasitics -global_routing
report_slacks repaired

# detailed route, with the tree's drawn nets held as in the start
set held {}
foreach name {clk clk_bar_west clk_bar_east} {
  set net [$block findNet $name]
  $net setSpecial
  lappend held $net
}
detailed_route -output_drc $::env(OUT)/route_drc.rpt
set antenna_count [check_antennas -report_file $::env(OUT)/route_antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  place_new_cells
  detailed_route -output_drc $::env(OUT)/route_drc.rpt
}
foreach net $held {
  $net clearSpecial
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

# what changed against the start
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set removed 0
dict for {name cell} $before {
  if {![string match sg13g2_fill_* [lindex $cell 0]] && [$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved, nets rewired [dict size $touched]"

write_db $::env(OUT)/trg_top.odb
write_def $::env(OUT)/trg_top.def
write_verilog -remove_cells $fillers $::env(OUT)/trg_top.v
