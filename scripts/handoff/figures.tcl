source scripts/handoff/read_flat.tcl
foreach name {SDC MODE CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "figures: $name is not set"
  }
}

read_sdc $::env(SDC)
set figures [dict map {name value} [slack_figures] {
  if {[string is double -strict $value]} {
    format %.4f $value
  } else {
    set value
  }
}]

set handle [open $::env(OUT) w]
puts $handle [dict merge $figures [port_slacks]]
close $handle
puts "figures: $::env(SDC) times $::env(MODE) $::env(CORNER) at\
  [join [lmap {name value} $figures { format "%s %s" $name $value }] {, }] ns"
