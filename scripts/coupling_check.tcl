source flow/common/libraries.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(INPUT)
read_sdc $::env(SDC)
source flow/common/parasitics.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  set spef $::env(SPEF_PREFIX)_$corner.spef
  if {![file exists $spef]} {
    error "coupling check: no $spef"
  }
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set bar $::env(COUPLING_BAR)

source scripts/coupling_nets.tcl
lassign [reset_trees $block [async_pins $::env(ASYNC_LIBERTY) $::env(BLOCK_RESET_PINS)]] reset_nets ties
set clock_nets [clock_nets $block]

# the estimate, and for the trees behind tie cells the same estimate with the ties driven
lassign [reset_net_shares $reset_nets $ties $::env(BLOCK_RESET_PINS)] figures missing shares
set clock_figures {}
dict for {name net} $clock_nets {
  if {[dict exists $shares $name]} {
    dict set clock_figures $name [dict get $shares $name]
  }
}
lassign [clock_nets_thrown] thrown_clocks thrown_worst
set worst_by_repair [coupling_worst_by_repair]

proc describe {block name share {note ""}} {
  set net [$block findNet $name]
  set driver [driver_of $net]
  set cell [expr {$driver eq "" ? "port" : [[[$driver getInst] getMaster] getName]}]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
  return [format "  %-40s %5.3f  %-16s %4d  %8.1f  %s" $name $share $cell [llength [$net getITerms]] $length $note]
}

# report
set failures {}
set over [lsort -stride 2 -index 1 -real -decreasing [dict filter $figures script {name share} {expr {$share > $bar}}]]
set over_clocks [dict filter $clock_figures script {name share} {expr {$share > $bar}}]
if {[llength $missing]} {
  lappend failures "[llength $missing] reset net(s) without a figure"
}
if {[dict size $over]} {
  lappend failures "[dict size $over] reset net(s) over $bar of the supply"
}
if {[dict size $over_clocks]} {
  lappend failures "[dict size $over_clocks] clock net(s) over $bar of the supply"
}
if {[llength $thrown_clocks]} {
  lappend failures "[llength $thrown_clocks] clock net(s) thrown by the clock tree's reading"
}
if {[llength $worst_by_repair]} {
  lassign $worst_by_repair repair_name repair_share
  if {![dict exists $figures $repair_name]} {
    lappend failures "the repair names $repair_name, which is not among the reset nets read"
  }
}

set report [open $::env(OUT).new w]
puts $report "coupling check of $::env(LEVEL): $::env(INPUT), parasitics $::env(SPEF_PREFIX)_{[join $::env(CORNERS) ,]}.spef"
puts $report "bar: $bar of the supply"
puts $report "reset nets: [dict size $reset_nets], [dict size $ties] tie cell(s) at roots,\
  figures for [dict size $figures], none for [llength $missing], over the bar [dict size $over]"
puts $report "clock nets: [dict size $clock_nets], figures for [dict size $clock_figures], over the bar [dict size $over_clocks],\
  thrown by the clock tree's reading [llength $thrown_clocks] (worst [format %.3f $thrown_worst])"
if {[llength $worst_by_repair]} {
  lassign $worst_by_repair repair_name repair_share
  set read [expr {[dict exists $figures $repair_name] ? [format %.3f [dict get $figures $repair_name]] : "none"}]
  puts $report "repair's worst net ahead of set or reset pins: $repair_name at $repair_share, read here $read"
} else {
  puts $report "repair's worst net ahead of set or reset pins: none named"
}
puts $report ""
set priced [dict filter $figures script {name share} {dict exists $shares $name}]
set over_priced [dict filter $over script {name share} {dict exists $shares $name}]
puts $report "priced as they stand: [dict size $priced] reset nets, [dict size $over_priced] over the bar;\
  read in the trial: [expr {[dict size $figures] - [dict size $priced]}], [expr {[dict size $over] - [dict size $over_priced]}] over the bar"
puts $report ""
puts $report "worst reset nets (net, share, driver, pins, wire um, read in the trial)"
set ranked [lsort -stride 2 -index 1 -real -decreasing $figures]
foreach {name share} [lrange $ranked 0 39] {
  puts $report [describe $block $name $share [expr {[dict exists $shares $name] ? "" : "trial"}]]
}
puts $report ""
puts $report "worst reset nets priced as they stand"
foreach {name share} [lrange [lsort -stride 2 -index 1 -real -decreasing [dict filter $figures script {name share} {dict exists $shares $name}]] 0 19] {
  puts $report [describe $block $name $share]
}
if {[dict size $clock_figures]} {
  puts $report ""
  puts $report "worst clock nets (net, share, driver, pins, wire um)"
  foreach {name share} [lrange [lsort -stride 2 -index 1 -real -decreasing $clock_figures] 0 19] {
    puts $report [describe $block $name $share]
  }
}
foreach name [lrange $missing 0 19] {
  puts $report "no figure: reset net $name"
}
foreach name $thrown_clocks {
  puts $report "thrown: clock net $name"
}
foreach {name share} $over {
  puts $report "over: $name [format %.3f $share]"
}
puts $report ""
if {[llength $failures]} {
  puts $report "coupling check: FAIL, [join $failures {; }]"
} else {
  puts $report "coupling check: PASS, [dict size $figures] reset nets at most\
    [format %.3f [lindex $ranked 1]] of the supply against $bar, [dict size $clock_nets] clock nets none thrown"
}
close $report
file rename -force $::env(OUT).new $::env(OUT)
