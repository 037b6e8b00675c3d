set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set layout_checks $::env(LAYOUT_CHECKS)
set out_dir [file dirname $::env(REPORT)]
set scene ${mode}_$corner
set facts {}
proc fact {key value} {
  lappend ::facts "$key=$value"
}

# libraries and layout
# Each session times one mode at one corner, as sign-off does.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef [concat $::env(SRAM_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
fact design [$block getName]
fact stage $stage
fact mode $mode
fact corner $corner

# parasitics
# A routed layout is timed on the flow's extraction for this corner. The flow scales the
# nominal capacitance unit by 1.12 at the slow corner and 0.88 at the fast one, so the unit
# tells the corner a file was written for. Before routing the wires are estimated.
if {$stage eq "route"} {
  set spef $::env(SPEF)
  set spef_units {slow 1.12 typ 1 fast 0.88}
  if {![file exists $spef]} {
    error "flow report: no parasitics $spef for the $corner corner"
  }
  set handle [open $spef]
  set header [read $handle 2000]
  close $handle
  if {![regexp {\*DESIGN "([^"]*)"} $header -> name] || $name ne [$block getName]} {
    error "flow report: $spef is no extraction of [$block getName]"
  }
  if {![regexp {\*C_UNIT\s+(\S+)\s+PF} $header -> unit] || $unit != [dict get $spef_units $corner]} {
    error "flow report: $spef has a capacitance unit of [expr {[info exists unit] ? $unit : {none}}] PF,\
      not the [dict get $spef_units $corner] PF of the $corner corner"
  }
  read_spef $spef
  fact parasitics "spef $spef"
} else {
  estimate_parasitics -placement
  fact parasitics estimated
}

# constraints
# The port budgets of the SDC follow the clock tree once there is one. Warnings while it is
# read are kept, since a pattern that matches nothing is only a warning.
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
utl::redirectStringBegin
set sdc_failed [catch {read_sdc $::env(SDC)} sdc_error]
set sdc_messages [utl::redirectStringEnd]
if {$sdc_failed} {
  fact sdc_error [string map {\n " "} $sdc_error]
}
# an empty list after a name that was not found is the same fault
set previous ""
foreach line [split $sdc_messages \n] {
  if {![regexp {^\[WARNING (\S+)\] (.*)$} $line -> code message]} {
    continue
  }
  if {[regexp {not found} $message]} {
    fact unmatched_constraint "$code $message"
  } elseif {[regexp {no valid objects} $message]} {
    if {![regexp {not found} $previous]} {
      fact unmatched_constraint "$code $message"
    }
  } else {
    fact sdc_warning "$code $message"
  }
  set previous $message
}
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
fact clocks [join [lmap clock [all_clocks] { get_name $clock }] ,]

# unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $out_dir/unconstrained_$scene.txt
set listing [open $out_dir/unconstrained_$scene.txt]
foreach line [split [read $listing] \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
    # The timer's list leaves out path delays: a pin with a setup check whose arrival has no
    # clock is listed even where a set_max_delay bounds it, as a partition's reset pin is. Such
    # a pin has a finite setup slack, and only a pin without one is unconstrained.
    set objects [get_pins -quiet $endpoint]
    if {$objects eq ""} {
      set objects [get_ports -quiet $endpoint]
    }
    set slack INF
    if {$objects ne ""} {
      set slack [get_property [lindex $objects 0] slack_max]
    }
    if {$slack eq "INF" || abs($slack) >= 1e29} {
      fact unconstrained_endpoint $endpoint
    } else {
      fact path_delay_endpoint "$endpoint [format %.4f $slack]"
    }
  }
}
close $listing

# slack
fact setup_slack [format %.4f [sta::worst_slack -max]]
fact setup_tns [format %.4f [sta::total_negative_slack -max]]
fact hold_slack [format %.4f [sta::worst_slack -min]]
fact hold_tns [format %.4f [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out_dir/setup_$scene.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out_dir/hold_$scene.rpt

# layout checks
# The layout is the same in every session, so the main mode's first corner checks it alone.
if {$layout_checks} {
  fact layout_checks 1

  # routing
  if {$stage eq "route"} {
    set routed 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      if {[$net getWire] eq "NULL"} {
        fact unrouted_net [$net getName]
      } else {
        incr routed
      }
    }
    fact routed_nets $routed
  }

  # placement
  set placement_failed [catch {check_placement -verbose -report_file_name $out_dir/placement.rpt} placement_error]
  fact placement_legal [expr {!$placement_failed}]
  if {$placement_failed} {
    fact placement_error [string map {\n " "} $placement_error]
  }

  # macros against the core, the manufacturing grid and each other
  # A DEF holds no core area, so the floorplan's is given in microns.
  set core [odb::Rect]
  $core init {*}[lmap value $::env(CORE_AREA) { expr {round($value * $dbu)} }]
  set grid [$tech getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  fact macros [llength $macros]
  fact core "[$core xMin] [$core yMin] [$core xMax] [$core yMax]"
  fact manufacturing_grid $grid
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      fact macro_unplaced $name
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fact macro_outside_core $name
    }
    foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$coordinate % $grid != 0} {
        fact macro_off_grid $name
        break
      }
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {max([$first xMin], [$second xMin]) < min([$first xMax], [$second xMax])
          && max([$first yMin], [$second yMin]) < min([$first yMax], [$second yMax])} {
        fact macro_overlap "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
      }
    }
  }

  # supply pins
  set supply_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      incr supply_pins
      if {[$iterm getNet] eq "NULL"} {
        fact unconnected_supply_pin "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  fact supply_pins $supply_pins
}

fact complete 1
set report [open $::env(REPORT) w]
puts $report [join $facts \n]
close $report
puts "flow report: $::env(REPORT), [llength $facts] lines"
