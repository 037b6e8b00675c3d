source flow/common/libraries.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(INPUT)
set_mode func
read_sdc $::env(SDC)
source flow/common/parasitics.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/trg_top/modes.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# the base layers as they stand, to be compared at the end
set base {}
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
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
# so the hold is lifted for the edits and set again after them.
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

global_route -start_incremental

# spare gates on the patch's nets, then the sinks that take the patch's outputs
set spares_used 0
foreach binding $eco_bindings {
  lassign $binding spare pins
  foreach {pin net} $pins {
    eco_connect $spare $pin $net
  }
  incr spares_used
}
foreach move $eco_moves {
  lassign $move inst pin net
  eco_connect $inst $pin $net
}
puts "eco: $spares_used spare cells bound, [llength $eco_moves] sink pins moved"

# nets whose pins changed lose their wires and are routed again
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name $net
  }
}
# nets of the reset ports, routed again with the spacing rule of the reset trunks
foreach name $::env(SPACED_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name to space"
  }
  dict set touched $name $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[llength $::env(SPACED_NETS)]} {
  create_ndr -name RESET_PORT -spacing $::env(SPACED_RULE)
  foreach name $::env(SPACED_NETS) {
    assign_ndr -ndr RESET_PORT -net $name
  }
}
set file [open $::env(OUT)/rerouted.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# detailed route, with the tree's drawn nets held as they are
set held {}
foreach name {clk clk_bar_west clk_bar_east} {
  set net [$block findNet $name]
  $net setSpecial
  lappend held $net
}
detailed_route -output_drc $::env(OUT)/eco_drc.rpt
# A route that stopped with violations goes on from its wires, and antenna faults of the long
# new nets are cured by metal bridges alone, since no diode may be added.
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
for {set round 1} {$round <= 3 && [route_violations $::env(OUT)/eco_drc.rpt] > 0} {incr round} {
  detailed_route -output_drc $::env(OUT)/eco_drc.rpt
}
for {set round 1} {$round <= 3 && [check_antennas -report_file $::env(OUT)/eco_antenna.rpt] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -jumper_only -ratio_margin 10
  detailed_route -output_drc $::env(OUT)/eco_drc.rpt
}
foreach net $held {
  $net clearSpecial
}

# the base layers must be as they were
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base $name] || [dict get $base $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco: cell $name added, moved or resized"
    incr changed
  }
}
if {[dict size $base] != [llength [$block getInsts]]} {
  puts "eco: [dict size $base] cells before, [llength [$block getInsts]] after"
  incr changed
}
puts "eco: $changed cells added, removed, moved or resized"

set antenna_count [check_antennas -report_file $::env(OUT)/antenna.rpt]
set wiring_faults [count_wiring_faults]
drt::check_drc -output_file $::env(OUT)/drc.rpt
puts "eco: $antenna_count antenna violations, $wiring_faults wiring faults"
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_db $::env(OUT)/trg_top.odb
write_def $::env(OUT)/trg_top.def
write_verilog -remove_cells $fillers $::env(OUT)/trg_top.v
if {$changed > 0} {
  error "eco: the base layers changed"
}
