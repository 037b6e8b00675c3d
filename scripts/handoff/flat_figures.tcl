source scripts/handoff/read_flat.tcl
foreach name {SDC MODE CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat figures: $name is not set"
  }
}
set annotated [annotated_share]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The figures hold 5% on-chip variation whatever the constraints set.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set report [open $::env(OUT) w]
puts $report "annotated [format %.1f $annotated]"
puts $report "design [format {%.3f %.3f} [sta::worst_slack -max] [sta::worst_slack -min]]"

# paths across each partition boundary, into and out of it
set excerpts {}
foreach partition $partitions {
  foreach {side direction} {into input out output} {
    set pins [get_pins -quiet -filter "direction == $direction" $partition/*]
    set pins [lsearch -all -inline -not -regexp -index 0 [lmap pin $pins { list [get_full_name $pin] $pin }] {/clk$}]
    set pins [lmap pair $pins { lindex $pair 1 }]
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -through $pins -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        puts $report "boundary $partition $side $check - - -"
        continue
      }
      set end [lindex $ends 0]
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      puts $report [format "boundary %s %s %s %.3f %s %s" $partition $side $check [get_property $end slack] $start $finish]
      lappend excerpts [list [get_property $end slack] $check $start $finish]
    }
  }
}

# clock insertion, skew and taps
# Arrivals are midway between early and late, and insertion is the late arrival. Every flop and
# SRAM clock pin counts, in both levels; clock gates do not.
set clock [get_clocks clk]
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell [$pin instance]
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    continue
  }
  lappend sinks [list [get_full_name $pin] [expr {($early + $late) / 2}] $late]
}
set ordered [lsort -real -index 1 $sinks]
puts $report [format "sinks %d" [llength $sinks]]
puts $report [format "earliest %.3f %s" [lindex $ordered 0 1] [lindex $ordered 0 0]]
puts $report [format "latest %.3f %s" [lindex $ordered end 1] [lindex $ordered end 0]]
set last [lindex [lsort -real -index 2 $sinks] end]
puts $report [format "insertion %.3f %s" [lindex $last 2] [lindex $last 0]]
puts $report [format "skew %.3f" [expr {[lindex $ordered end 1] - [lindex $ordered 0 1]}]]

# A tap is the partition's clk port, taken at the earliest leaf pin that the port's net reaches
# inside the partition.
foreach partition $partitions {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $partition/clk] -filter "direction == input"] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      lappend loads [list [get_full_name $pin] [expr {($early + $late) / 2}]]
    }
  }
  if {![llength $loads]} {
    error "flat figures: no clock arrival at the loads of $partition/clk"
  }
  set first [lindex [lsort -real -index 1 $loads] 0]
  puts $report [format "tap %s %.3f %s" $partition [lindex $first 1] [lindex $first 0]]
}
close $report

# excerpts of the worst boundary paths
foreach {check delay} {setup max hold min} {
  set worst [lindex [lsort -real -index 0 [lsearch -all -inline -index 1 $excerpts $check]] 0]
  if {$worst eq ""} {
    continue
  }
  lassign $worst slack check start finish
  set through [concat [get_pins -quiet $start] [get_ports -quiet $start]]
  set to [concat [get_pins -quiet $finish] [get_ports -quiet $finish]]
  with_output_to_variable text { report_checks -through $through -to $to -path_delay $delay -format full_clock -digits 3 }
  set handle [open $::env(OUT).$check w]
  puts -nonewline $handle $text
  close $handle
}
puts "flat figures $::env(MODE) $::env(CORNER): $::env(OUT)"
