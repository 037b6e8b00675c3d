# Steps that the layout scripts under flow/ take with laypnr's own commands, which OpenROAD
# lacks. Each layout step sources this file through LAYOUT_HOOKS (tools.mk), and the scripts
# call these procedures by their own names.

# Repair on extracted wires: setup, hold and the slew and capacitance limits, with the routes
# and the extraction done again after each round and a round undone where it lost.
#   -rules FILE        extraction rules of the timing that the repair judges by
#   -setup_margin NS   setup slack to aim for
#   -hold_margin NS    hold slack to aim for
#   -setup_only        no hold repair
#   -limit_margin PCT  load and slew limits kept this far in hand
#   -every_gain        a round is kept for any gain, and late nets and clocks are worked on
#                      at the end of a narrow miss
#   -rounds N          rounds of repair before the extra ones, 3 unless given
proc repair_on_extracted_wires {args} {
  array set option {-rules "" -setup_margin 0 -hold_margin 0 -limit_margin "" -setup_only 0 -every_gain 0 -rounds 3}
  while {[llength $args]} {
    set args [lassign $args name]
    switch -- $name {
      -setup_only - -every_gain { set option($name) 1 }
      -rules - -setup_margin - -hold_margin - -limit_margin - -rounds { set args [lassign $args option($name)] }
      default { error "repair_on_extracted_wires: unknown option $name" }
    }
  }
  if {$option(-rules) eq ""} {
    error "repair_on_extracted_wires: -rules names no extraction rules"
  }
  set command [list repair_routed_timing -more_rounds -rounds $option(-rounds) -setup_margin $option(-setup_margin) \
    -hold_margin $option(-hold_margin) -extract_args [list -ext_model_file $option(-rules)]]
  if {$option(-setup_only)} {
    lappend command -skip_hold
  }
  if {$option(-every_gain)} {
    lappend command -all_gains
  }
  if {$option(-limit_margin) ne ""} {
    lappend command -design_args [list -cap_margin $option(-limit_margin) -slew_margin $option(-limit_margin)]
  }
  puts "hook: $command"
  {*}$command
}

# Number of nets whose routed wires are open or touch another net.
proc count_wiring_faults {} {
  return [check_wiring]
}

# Area in um2 that the repairs may spend on a gain of one clock period in slack.
proc set_repair_area_per_period {area} {
  set_opt_config -area_per_period $area
}
