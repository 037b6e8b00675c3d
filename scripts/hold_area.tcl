read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
set limit 2.0

# Hold repair names each cell that it inserts hold<N>, and it also swaps buffers that are already
# there for delay cells, so a delay cell under another name counts too unless it drives a clock.
set area 0.0
set cells 0
set hold_area 0.0
set hold_cells 0
set swapped_area 0.0
set swapped {}
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set area [expr {$area + $cell_area}]
  incr cells
  if {[regexp {^hold\d+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $cell_area}]
    incr hold_cells
    dict incr hold_masters [$master getName]
  } elseif {[string match sg13g2_dlygate* [$master getName]]} {
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      set swapped_area [expr {$swapped_area + $cell_area}]
      lappend swapped "[$inst getName] ([$master getName])"
    }
  }
}
if {$cells == 0} {
  error "hold area: $::env(INPUT) holds no standard cells"
}

set share [expr {100 * ($hold_area + $swapped_area) / $area}]
set report [open $::env(OUT) w]
puts $report "hold area $level at $::env(STAGE): $hold_cells hold cells and [llength $swapped] other delay cells of\
  $cells, [format %.0f [expr {$hold_area + $swapped_area}]] um2 of [format %.0f $area] um2,\
  [format %.2f $share]% against a limit of $limit%"
dict for {name count} $hold_masters {
  puts $report "  $name $count"
}
if {[llength $swapped]} {
  puts $report "  other delay cells, [format %.0f $swapped_area] um2: [join $swapped {, }]"
}

# Hold repair runs once the clock tree is built, so a placed database cannot be judged.
set faults {}
if {$::env(STAGE) eq "place"} {
  lappend faults "the furthest database of $level is the placed one, from before hold repair"
}
if {$share > $limit} {
  lappend faults "hold cells take [format %.2f $share]% of the cell area"
}
if {[llength $faults]} {
  puts $report "hold area $level: FAIL: [join $faults {; }]"
} else {
  puts $report "hold area $level: pass"
}
close $report
set handle [open $::env(OUT)]
puts -nonewline [read $handle]
close $handle
if {[llength $faults]} {
  exit 1
}
