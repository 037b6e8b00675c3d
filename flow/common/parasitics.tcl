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
