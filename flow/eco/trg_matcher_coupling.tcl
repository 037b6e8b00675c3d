source flow/common/libraries.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/common/parasitics.tcl
set_propagated_clock [all_clocks]
source scripts/coupling_nets.tcl
source scripts/tie_trees.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
proc report_slacks {stage} {
  foreach corner $::env(CORNERS) {
    puts "timing: $stage $corner setup wns [format %.3f [sta::worst_slack -max -scene $corner]]\
      tns [format %.3f [sta::total_negative_slack -max -scene $corner]],\
      hold wns [format %.3f [sta::worst_slack -min -scene $corner]] tns [format %.3f [sta::total_negative_slack -min -scene $corner]]"
  }
}

# the released parasitics, as the coupling check reads them
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}
report_slacks start

set pins [async_pins [lindex $::env(SLOW_LIB_FILES) 0] {}]
lassign [reset_trees $block $pins] reset_nets ties
lassign [reset_net_shares $reset_nets $ties {}] figures missing
if {[llength $missing]} {
  error "eco: no coupling figure for [llength $missing] reset net(s), such as [lindex $missing 0]"
}
set ranked [lsort -stride 2 -index 1 -real -decreasing $figures]
puts "eco: [dict size $reset_nets] reset nets, worst [lrange $ranked 0 1],\
  [llength [dict keys [dict filter $figures script {name share} {expr {$share > $::env(COUPLING_BAR)}}]]] over $::env(COUPLING_BAR)"

# placement before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# the cure, worked out in a trial that is undone and then applied for good
# A driver is raised one size a round while its net stays over the aim. A net whose driver is
# already the largest is split: a buffer near the far loads takes them over.
proc next_size {master} {
  if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size]} {
    set sizes {1 2 4 8 16}
    set index [lsearch $sizes $size]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      return sg13g2_${kind}_[lindex $sizes [expr {$index + 1}]]
    }
  }
  return ""
}

# the point halfway along a routed wire, in um, taking its shapes in the order of the wire
proc wire_middle {net} {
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
  set walked 0
  foreach entry $shapes {
    lassign $entry length x y
    set walked [expr {$walked + $length}]
    if {$walked >= $total / 2.0} {
      return [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    }
  }
  error "eco: [$net getName] has no wire"
}

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc apply_edit {action} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  switch -- [lindex $action 0] {
    resize {
      lassign $action kind name master
      [$block findInst $name] swapMaster [$db findMaster $master]
    }
    split {
      lassign $action kind net loads location name
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location $location \
        -buffer_name $name -net_name ${name}_net
    }
  }
}

set aim [expr {$::env(COUPLING_BAR) - $::env(COUPLING_MARGIN)}]
set actions {}
set split_count 0
set hold_count 0
set raised_nets {}
begin_trial

# Tie cells near the pins in place of the constant trees. Inverters pass a glitch on, so one
# glitch at a tree's top reached thousands of pins, and stronger drivers in the tree barely
# lowered the leaves' shares (1.12 to 1.06 from inv_1 to inv_4).
set tie_edits [tie_tree_edits $block $pins $::env(TIE_RADIUS)]
foreach edit $tie_edits {
  apply_tie_edit $edit
}
puts "eco: [llength [lsearch -all -index 0 $tie_edits tie]] tie cells for [llength [lsearch -all -index 0 $tie_edits remove]]\
  cells of constant trees"

for {set round 1} {$round <= 8} {incr round} {
  lassign [reset_trees $block $pins] reset_nets ties
  lassign [reset_net_shares $reset_nets $ties {}] figures missing
  # the split nets have no wires yet, and the check reads them once they are routed
  set unknown [lsearch -all -inline -not -glob $missing coupling_buffer_*]
  if {[llength $unknown]} {
    error "eco: no coupling figure for [llength $unknown] reset net(s) in round $round, such as [lindex $unknown 0]"
  }
  set over [dict filter $figures script {name share} {expr {$share > $aim}}]
  puts "eco: round $round, [dict size $over] reset net(s) over $aim"
  if {![dict size $over]} {
    break
  }
  dict for {name share} $over {
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq ""} {
      puts "eco: $name at [format %.3f $share] has no driver cell"
      continue
    }
    set inst [$driver getInst]
    set larger [next_size [[$inst getMaster] getName]]
    if {$larger ne ""} {
      set action [list resize [$inst getName] $larger]
    } else {
      set origin [center $driver]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [center $iterm] x y
          lappend loads [list [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}] $iterm $x $y]
        }
      }
      set loads [lsort -real -index 0 $loads]
      set far [lrange $loads [expr {[llength $loads] / 2}] end]
      set names {}
      set sum_x 0
      set sum_y 0
      foreach load $far {
        lassign $load distance iterm x y
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      # The buffer goes halfway along the routed wire, or halfway between the driver and the far
      # loads for a net that has none yet. A place off the wire went below the SRAM stack and
      # drew the split wire back around it.
      if {[$net getWire] ne "NULL"} {
        set location [wire_middle $net]
      } else {
        set location [list [expr {([lindex $origin 0] + $sum_x / double([llength $far])) / 2.0 / $::units}] \
          [expr {([lindex $origin 1] + $sum_y / double([llength $far])) / 2.0 / $::units}]]
      }
      set action [list split $name $names $location coupling_buffer_[incr split_count]]
    }
    apply_edit $action
    lappend actions $action
  }
}
end_trial -undo
puts "eco: [llength $actions] edits, [llength [lsearch -all -index 0 $actions resize]] resizes and\
  [llength [lsearch -all -index 0 $actions split]] splits, $round round(s)"

remove_fillers
global_route -start_incremental
foreach edit $tie_edits {
  apply_tie_edit $edit
}
foreach action $actions {
  apply_edit $action
}
report_slacks cured

# setup kept in hand on the paths that the cure lengthened
# The split wires add a stage to reset paths under rst_n's path delay, which then missed it by
# 0.02 ns at sign-off's capacitance, so the slowest buffer or inverter of each path under the
# margin is raised one size a round.
proc guard_setup {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set raised_all {}
  for {set round 1} {$round <= 10} {incr round} {
    set raised {}
    foreach path [find_timing_paths -path_delay max -sort_by_slack -slack_max $::env(ECO_SETUP_MARGIN) \
        -group_path_count 200 -endpoint_path_count 1] {
      set slowest ""
      set longest 0
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && $previous ne ""} {
          set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
          if {$inst ne "NULL" && [next_size [[$inst getMaster] getName]] ne "" && $arrival - $previous > $longest} {
            set slowest $inst
            set longest [expr {$arrival - $previous}]
          }
        }
        set previous $arrival
      }
      if {$slowest ne "" && ![dict exists $raised [$slowest getName]]} {
        dict set raised [$slowest getName] 1
        $slowest swapMaster [$db findMaster [next_size [[$slowest getMaster] getName]]]
      }
    }
    if {![dict size $raised]} {
      break
    }
    set raised_all [dict merge $raised_all $raised]
  }
  return [dict keys $raised_all]
}
set timing_edits [llength [guard_setup]]
puts "eco: $timing_edits resizes for setup"
report_slacks resized

# only new and resized cells move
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
puts "eco: [dict size $touched] nets rewired"
global_route -end_incremental

# detailed route and antennas
detailed_route -output_drc $::env(OUT)/eco_drc.rpt
set antenna_count [check_antennas -report_file $::env(OUT)/eco_antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  detailed_route -output_drc $::env(OUT)/eco_drc.rpt
}

# routed shares, on parasitics extracted with the kit's rules as sign-off's are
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
    file delete $spef
  }
}
read_extracted
lassign [reset_trees $block $pins] reset_nets ties
lassign [reset_net_shares $reset_nets $ties {}] figures missing
if {[llength $missing]} {
  error "eco: no routed coupling figure for [llength $missing] reset net(s), such as [lindex $missing 0]"
}
set over [lsort -stride 2 -index 1 -real -decreasing [dict filter $figures script {name share} {expr {$share > $aim}}]]
puts "eco: routed, [dict size $over] reset net(s) over $aim: $over"

# Nets still over the aim once routed are wired again with twice the spacing. These are short
# tie nets whose cells found room only some rows away, and the longest split wires.
if {[dict size $over]} {
  create_ndr -name COUPLING_SPACE -spacing *2
  global_route -start_incremental
  dict for {name share} $over {
    assign_ndr -ndr COUPLING_SPACE -net $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(OUT)/eco_drc.rpt
  read_extracted
  lassign [reset_net_shares $reset_nets $ties {}] figures missing
  set still [dict filter $figures script {name share} {expr {$share > $::env(COUPLING_BAR)}}]
  puts "eco: spaced [dict size $over] net(s), [dict size $still] over $::env(COUPLING_BAR) after:\
    [lsort -stride 2 -index 1 -real -decreasing [dict filter $figures script {name share} {dict exists $over $name}]]"
}

# Nets still over the aim get a buffer: a tie's net behind the tie, a buffer's net a size more or
# a buffer before its far loads, and are wired again, for up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
  set over [dict filter $figures script {name share} {expr {$share > $aim}}]
  if {![dict size $over]} {
    break
  }
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  set resized {}
  dict for {name share} $over {
    set net [$block findNet $name]
    set driver [driver_of $net]
    set inst [$driver getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net $name -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name coupling_hold_[incr hold_count] -net_name coupling_hold_${hold_count}_net
    } elseif {[next_size [[$inst getMaster] getName]] ne ""} {
      $inst swapMaster [$db findMaster [next_size [[$inst getMaster] getName]]]
      dict set resized [$inst getName] 1
    } elseif {[$net getNonDefaultRule] ne "NULL" && ![dict exists $raised_nets $name]} {
      # a spaced net behind the largest buffer leaves Metal2 and Metal3, where it runs among
      # the cells' own wiring
      keep_nets_on_layers [list $name] $::env(COUPLING_LAYERS)
      dict set raised_nets $name 1
    } else {
      puts "eco: $name stays at [format %.3f $share], with the largest driver, spacing and upper layers"
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && ![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set rewired {}
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [dict get $placed [$inst getName]] eq [$inst getLocation]
        && ![dict exists $resized [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$iterm getSigType] ni {POWER GROUND}} {
        dict set rewired [$net getName] $net
      }
    }
  }
  dict for {name share} $over {
    dict set rewired $name [$block findNet $name]
  }
  dict for {name net} $rewired {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(OUT)/eco_drc.rpt
  read_extracted
  lassign [reset_trees $block $pins] reset_nets ties
  lassign [reset_net_shares $reset_nets $ties {}] figures missing
  set still [dict filter $figures script {name share} {expr {$share > $::env(COUPLING_BAR)}}]
  puts "eco: routed round $round, [dict size $over] net(s) mended, [dict size $rewired] rewired, [dict size $still] over\
    $::env(COUPLING_BAR) after, worst [lrange [lsort -stride 2 -index 1 -real -decreasing $figures] 0 5]"
}

# fill as the route stage, plain fill cells only
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set antenna_count [check_antennas -report_file $::env(OUT)/antenna.rpt]
set wiring_faults [count_wiring_faults]
drt::check_drc -output_file $::env(OUT)/drc.rpt
puts "eco: $antenna_count antenna violations, $wiring_faults wiring faults"
write_db $::env(OUT)/route.odb

# timing on extracted wires, the slow corner at sign-off's capacitance
use_lef_cut_resistance
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_slacks eco
extract_parasitics -for_timing -ext_model_file [slow_corner_rules $::env(PLATFORM_DIR)/rcx_patterns.rules $::env(OUT)/rcx_slow.rules]
puts "timing: eco slow setup at sign-off capacitance wns [format %.3f [sta::worst_slack -max -scene slow]]\
  tns [format %.3f [sta::total_negative_slack -max -scene slow]]"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT)/eco_electrical.rpt
