set stage $::env(STAGE)
set out_dir [file dirname $::env(REPORT)]
set facts {}
proc fact {key value} {
  lappend ::facts "$key=$value"
}

# libraries and layout
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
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
fact corners [join $corners ,]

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

# parasitics
# A routed layout is extracted unless the flow gives its SPEF. Before routing the wires are
# estimated from the placement.
if {$stage eq "route" && [info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
  fact parasitics spef
} elseif {$stage eq "route"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out_dir/extracted.spef
  read_spef $out_dir/extracted.spef
  fact parasitics extracted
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
check_setup -verbose -unconstrained_endpoints > $out_dir/unconstrained.txt
set listing [open $out_dir/unconstrained.txt]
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
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out_dir/hold.rpt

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

fact complete 1
set report [open $::env(REPORT) w]
puts $report [join $facts \n]
close $report
puts "flow report: $::env(REPORT), [llength $facts] lines"
