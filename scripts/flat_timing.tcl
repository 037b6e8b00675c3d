foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design trg_top

# parasitics, the partitions' under their instances
set partitions [lsort [lmap cell [get_cells -filter "ref_name == $::env(PARTITION)" *] { get_full_name $cell }]]
if {[llength $partitions] == 0} {
  error "flat timing: no instance of $::env(PARTITION) in $::env(TOP_NETLIST)"
}
foreach {spef design} [list $::env(TOP_SPEF) trg_top $::env(PARTITION_SPEF) $::env(PARTITION)] {
  set handle [open $spef]
  set header [read $handle 2000]
  close $handle
  if {![regexp {\*DESIGN "([^"]*)"} $header match name] || $name ne $design} {
    error "flat timing: $spef is no extraction of $design"
  }
}
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}

# A SPEF of another netlist leaves many nets bare, where an extraction of the same netlist leaves
# out only tie cells and open outputs.
report_parasitic_annotation > $::env(OUT).annotation
set handle [open $::env(OUT).annotation]
if {![regexp {Found (\d+) unannotated drivers} [read $handle] match bare]} {
  error "flat timing: no count of unannotated drivers in $::env(OUT).annotation"
}
close $handle
set nets [llength [get_nets -hierarchical *]]
set annotated [expr {100.0 * ($nets - $bare) / $nets}]
set least_annotated 99.0

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The check holds 5% on-chip variation whatever the constraints set.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set mode $::env(MODE)
set corner $::env(CORNER)
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
set worst_ends {}
foreach delay {max min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  lappend worst_ends [expr {$path eq "" ? "no path" : [get_full_name [get_property $path endpoint]]}]
}
set report [open $::env(OUT) w]
puts $report "flat timing $mode $corner: design setup [format %.3f $setup_worst] ns, hold [format %.3f $hold_worst] ns,\
  [format %.1f $annotated]% of $nets nets with parasitics\n"

# Pins that must carry a timed path in the mode. The others may be held by case analysis, and some
# are unread by design: peak time bits 2:0 in the partition, and the candidate's bit 5 in the top,
# whose record puts the module number there.
set required [dict get {func {hit_* cand_* cfg_*} shift {scan_in* scan_out*}} $mode]
set unread {hit_data[12] hit_data[13] hit_data[14] cand_data[5]}

proc worst_path {pin delay} {
  set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

# worst setup and hold path through each partition pin
set row "%-32s %-6s %9s %9s  %s"
puts $report [format $row pin dir setup hold "worst setup path | worst hold path"]
set timed 0
set untimed {}
set missing {}
set failing 0
set worst [dict create max {} min {}]
foreach partition $partitions {
  foreach name [lsort [lmap pin [get_pins $partition/*] { get_full_name $pin }]] {
    set port [file tail $name]
    # every path inside the partition passes its clock pin
    if {$port eq "clk"} {
      continue
    }
    set pin [get_pins $name]
    set slacks {}
    set paths {}
    foreach delay {max min} {
      set path [worst_path $pin $delay]
      if {$path eq ""} {
        lappend slacks "-"
        lappend paths "-"
        continue
      }
      lassign $path slack start end
      lappend slacks [format %.3f $slack]
      lappend paths "$start -> $end"
      if {$slack < 0} {
        incr failing
      }
      if {[dict get $worst $delay] eq "" || $slack < [lindex [dict get $worst $delay] 0]} {
        dict set worst $delay [list $slack $name]
      }
    }
    if {$paths eq {- -}} {
      lappend untimed $name
      set needed [expr {1 in [lmap pattern $required { string match $pattern $port }]}]
      if {$needed && $port ni $unread} {
        lappend missing $name
      }
      continue
    }
    incr timed
    puts $report [format $row $name [get_property $pin direction] {*}$slacks [join $paths " | "]]
  }
}

# the worst paths in full
foreach {check delay} {setup max hold min} {
  if {[dict get $worst $delay] eq ""} {
    continue
  }
  set pin [lindex [dict get $worst $delay] 1]
  puts $report "\nworst $check path across a partition boundary, through $pin"
  close $report
  report_checks -through [get_pins $pin] -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $::env(OUT)
  set report [open $::env(OUT) a]
}
if {[llength $untimed]} {
  puts $report "\nno timed path through: [join $untimed { }]"
}
foreach {check delay} {setup max hold min} {
  puts $report "\nworst $check path of the design"
  close $report
  report_checks -path_delay $delay -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::env(OUT)
  set report [open $::env(OUT) a]
}

set summary "flat timing $mode $corner: $timed partition pins timed, [llength $untimed] without a path,\
  $failing boundary checks failing"
foreach {check delay} {setup max hold min} {
  if {[dict get $worst $delay] ne ""} {
    lassign [dict get $worst $delay] slack pin
    append summary ", worst $check [format %.3f $slack] ns at $pin"
  }
}
append summary "; design setup [format %.3f $setup_worst] ns at [lindex $worst_ends 0],\
  hold [format %.3f $hold_worst] ns at [lindex $worst_ends 1]"
set faults {}
if {$failing} {
  lappend faults "$failing boundary checks fail"
}
if {$setup_worst < 0 || $hold_worst < 0} {
  lappend faults "the flat design fails"
}
if {[llength $missing]} {
  lappend faults "no timed path through [join $missing { }]"
}
if {$timed == 0} {
  lappend faults "no partition pin is timed"
}
if {$annotated < $least_annotated} {
  lappend faults "parasitics on [format %.1f $annotated]% of the nets, below $least_annotated%"
}
if {[llength $faults]} {
  append summary "\nflat timing $mode $corner: FAIL: [join $faults {; }]"
} else {
  append summary "\nflat timing $mode $corner: pass"
}
puts $report "\n$summary"
close $report
puts $summary
if {[llength $faults]} {
  exit 1
}
