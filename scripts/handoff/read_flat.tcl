# The assembled block in one timing session: each level's routed netlist with its own
# parasitics, the partitions' under their instances.
foreach name {LIB_FILES TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF PARTITION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "read flat: $name is not set"
  }
}
foreach path [concat $::env(LIB_FILES) $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(TOP_SPEF) \
    $::env(PARTITION_SPEF)] {
  if {![file readable $path]} {
    error "read flat: no file $path"
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design trg_top

set partitions [lsort [lmap cell [get_cells -filter "ref_name == $::env(PARTITION)" *] { get_full_name $cell }]]
if {[llength $partitions] == 0} {
  error "read flat: no instance of $::env(PARTITION) in $::env(TOP_NETLIST)"
}

# parasitics
# The slow extraction scales the nominal capacitance unit by 1.12 and the fast one by 0.88,
# so the unit tells the corner a file was written for.
set spef_units {slow 1.12 typ 1 fast 0.88}
foreach {spef design} [list $::env(TOP_SPEF) trg_top $::env(PARTITION_SPEF) $::env(PARTITION)] {
  set handle [open $spef]
  set header [read $handle 2000]
  close $handle
  if {![regexp {\*DESIGN "([^"]*)"} $header -> name] || $name ne $design} {
    error "read flat: $spef is no extraction of $design"
  }
  if {[info exists ::env(CORNER)] && [dict exists $spef_units $::env(CORNER)]} {
    if {![regexp {\*C_UNIT\s+(\S+)\s+PF} $header -> unit] || $unit != [dict get $spef_units $::env(CORNER)]} {
      error "read flat: $spef has a capacitance unit of [expr {[info exists unit] ? $unit : {none}}] PF, not the\
        [dict get $spef_units $::env(CORNER)] PF of the $::env(CORNER) corner"
    }
  }
}
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}

# A SPEF of another netlist leaves many drivers bare, where an extraction of the same netlist
# leaves out only tie cells and open outputs.
proc annotated_share {} {
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> bare]} {
    error "read flat: no count of unannotated drivers in the annotation report"
  }
  set nets [llength [get_nets -hierarchical *]]
  return [expr {100.0 * ($nets - $bare) / $nets}]
}

# worst slack of the design and of the paths from inputs and to outputs, in ns
proc slack_figures {} {
  set figures [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min]]
  foreach {name delay side} {input_setup max from input_hold min from output_setup max to output_hold min to} {
    set ports [expr {$side eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
    set ends [find_timing_paths -$side $ports -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    dict set figures $name [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
  }
  return $figures
}

# slack of each port's worst path, keyed by figure and port, in ns
proc port_slacks {} {
  set slacks {}
  foreach {name delay side} {input_setup max from input_hold min from output_setup max to output_hold min to} {
    set ports [expr {$side eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
    foreach port $ports {
      set ends [find_timing_paths -$side $port -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        dict set slacks [list $name [get_full_name $port]] [format %.4f [get_property [lindex $ends 0] slack]]
      }
    }
  }
  return $slacks
}
