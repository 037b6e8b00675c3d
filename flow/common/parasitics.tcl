source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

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
