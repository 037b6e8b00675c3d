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

source scripts/coupling_nets.tcl
lassign [reset_trees $block [async_pins $::env(ASYNC_LIBERTY) $::env(BLOCK_RESET_PINS)]] reset_nets ties
set clock_nets [clock_nets $block]

# the router's estimate, and for the trees behind tie cells the same estimate with the ties driven
lassign [reset_net_shares $reset_nets $ties $::env(BLOCK_RESET_PINS)] figures missing shares
lassign [clock_nets_thrown] thrown_clocks thrown_worst
set worst_by_repair [coupling_worst_by_repair]

# net list for the bound, which is read off the SPEF
set out [open $::env(OUT).new w]
puts $out "level $::env(LEVEL)"
puts $out "layout $::env(INPUT)"
puts $out "ties [dict size $ties]"
dict for {name net} $reset_nets {
  set driver [driver_of $net]
  set cell [expr {$driver eq "" ? "port" : [[[$driver getInst] getMaster] getName]}]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
  if {[dict exists $figures $name]} {
    set estimate [format %.3f [dict get $figures $name]]
    set read [expr {[dict exists $shares $name] ? "routed" : "trial"}]
  } else {
    set estimate none
    set read none
  }
  puts $out [format "reset %s %s %d %.1f %s %s" $name $cell [llength [$net getITerms]] $length $estimate $read]
}

# fastest edge of every net that has one, at its driving pin or input port
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver ne ""} {
    set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  } else {
    set pin ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set pin [get_ports -quiet [$bterm getName]]
      }
    }
  }
  if {$pin ne "" && $pin ne "NULL"} {
    set rise [get_property $pin slew_min_rise]
    set fall [get_property $pin slew_min_fall]
    if {[string is double -strict $rise] && [string is double -strict $fall]} {
      puts $out [format "slew %s %.5f" [$net getName] [expr {min($rise, $fall)}]]
    }
  }
}
puts $out "clock_nets [dict size $clock_nets] [format %.3f $thrown_worst]"
foreach name $thrown_clocks {
  puts $out "thrown $name"
}
if {[llength $worst_by_repair]} {
  puts $out "repair [join $worst_by_repair]"
} else {
  puts $out "repair none"
}
puts $out "end"
close $out
file rename -force $::env(OUT).new $::env(OUT)
