source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Sign-off extracts the slow corner with 12% more capacitance than the kit's rules give (see
# slow_corner_rules). Where SLOW_CAPACITANCE_SCALE is set, the wire estimates of the slow corner
# take the platform's capacitances times that factor, so that repair before routing sees what
# sign-off will.
if {[info exists ::env(SLOW_CAPACITANCE_SCALE)] && $::env(SLOW_CAPACITANCE_SCALE) != 1
    && [lsearch -exact $::corners slow] >= 0} {
  set scale $::env(SLOW_CAPACITANCE_SCALE)
  set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $platform_rc] \n] {
    if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(-layer \S+|-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} \
           $line -> command target resistance capacitance]} {
      $command {*}$target -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner slow
    }
  }
  close $platform_rc
}

# The platform's wire values also set every cut to 2 ohm or less, which the estimates were
# fitted with. Extraction and sign-off take the technology LEF's cut resistances instead.
proc use_lef_cut_resistance {} {
  set tech [ord::get_db_tech]
  set lef [open $::env(TECH_LEF)]
  set layer ""
  foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line]} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      set found [$tech findLayer $layer]
      if {$found ne "NULL" && [$found getType] eq "CUT"} {
        $found setResistance $ohms
      }
    }
  }
  close $lef
}

# Sign-off extracts the slow corner with 12% more capacitance than the kit's rules give, which
# cost weak gates on long wires up to 0.3 ns. A copy of the rules with that capacitance lets
# repair on extracted wires see the slow corner as sign-off does.
proc slow_corner_rules {rules out} {
  set source [open $rules]
  set target [open $out w]
  set table ""
  while {[gets $source line] >= 0} {
    if {[lindex $line 0] eq "Metal"} {
      set table [lindex $line 2]
    }
    # resistance tables give two distances, then the resistance
    if {$table ne "RESOVER" && [llength $line] == 4
        && [string is double -strict [lindex $line 0]] && [string is double -strict [lindex $line 3]]} {
      lassign $line distance coupling fringe resistance
      set line "$distance [expr {$coupling * 1.12}] [expr {$fringe * 1.12}] $resistance"
    }
    puts $target $line
  }
  close $source
  close $target
  return $out
}
