set clock_name clk
set limits {insertion 5.1 skew 0.7 taps 0.150}
set failures 0

proc verdict {name ok text} {
  puts [format "%-5s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc stop {text} {
  puts "FAIL  clock report: $text"
  exit 1
}

# inputs
foreach name {CLOCK_DB SDC VIEW_CORNER PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(VIEW_CORNER)
set lib_files $::env([string toupper $corner]_LIB_FILES)
foreach path [concat $::env(CLOCK_DB) $::env(SDC) $lib_files] {
  if {![file readable $path]} {
    stop "no file $path"
  }
}
source flow/common/libraries.tcl
read_db $::env(CLOCK_DB)
read_sdc $::env(SDC)
source flow/common/parasitics.tcl

set block [ord::get_db_block]
# The clock tree's own wires are drawn before routing, so a database counts as routed when
# most of its signal nets have wire.
set nets 0
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
    incr nets
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
}
if {$wired > $nets / 2} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

source flow/trg_top/clock_views.tcl

# sinks
# A partition is a macro whose view gives the delay of its own tree, which is added to the
# arrival at its clock pin. Every other register pin of the clock, flops and SRAMs, is a sink
# as it stands. Clock gates are not sinks.
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  stop "no clock $clock_name"
}
set sinks {}
set taps {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell [$pin instance]
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || ![string is double $early] || ![string is double $late]} {
    stop "no arrival at [get_full_name $pin]"
  }
  set middle [expr {($early + $late) / 2}]
  if {[get_property $cell is_macro]} {
    set master [get_property [get_property $cell liberty_cell] name]
    set slew [get_property $pin slew_max_rise]
    set first [clock_tree_path $lib_files $master min $slew]
    set last [clock_tree_path $lib_files $master max $slew]
    if {($first eq "") != ($last eq "")} {
      stop "the view of $master gives only one of min_ and max_clock_tree_path"
    }
    if {$first ne ""} {
      dict set taps [get_full_name $pin] $middle
      lappend sinks [list "[get_full_name $cell] (first leaf)" [expr {$middle + $first}] [expr {$late + $first}]]
      lappend sinks [list "[get_full_name $cell] (last leaf)" [expr {$middle + $last}] [expr {$late + $last}]]
      continue
    }
  }
  lappend sinks [list [get_full_name $pin] $middle $late]
}
if {[llength $sinks] == 0} {
  stop "$clock_name reaches no register"
}

# figures
puts "clock report: $clock_name at the $corner corner, [llength $sinks] sinks, wires $parasitics"
puts "arrivals are midway between early and late, insertion is the late arrival, in ns"
dict for {pin time} $taps {
  puts [format "      tap        %-24s %.3f" $pin $time]
}

set latest [lindex [lsort -real -index 2 $sinks] end]
verdict insertion [expr {[lindex $latest 2] <= [dict get $limits insertion]}] \
  [format "%.3f at %s (limit %.1f)" [lindex $latest 2] [lindex $latest 0] [dict get $limits insertion]]

set ordered [lsort -real -index 1 $sinks]
set first [lindex $ordered 0]
set last [lindex $ordered end]
set spread [expr {[lindex $last 1] - [lindex $first 1]}]
verdict skew [expr {$spread <= [dict get $limits skew]}] \
  [format "%.3f from %.3f at %s to %.3f at %s (limit %.1f)" $spread [lindex $first 1] [lindex $first 0] \
     [lindex $last 1] [lindex $last 0] [dict get $limits skew]]

if {[dict size $taps] != 4} {
  verdict taps 0 "[dict size $taps] partition clock pins found, not 4"
} else {
  set times [dict values $taps]
  set tap_spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  verdict taps [expr {$tap_spread <= [dict get $limits taps]}] \
    [format "%.3f between the four partition clock pins (limit %.3f)" $tap_spread [dict get $limits taps]]
}

exit [expr {$failures ? 1 : 0}]
