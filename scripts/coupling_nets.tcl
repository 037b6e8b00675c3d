# asynchronous pins by cell: the clear and preset pins of the Liberty, and reset pins of blocks given as CELL/PIN
proc async_pins {libraries block_pins} {
  set pins {}
  foreach lib $libraries {
    set file [open $lib]
    set cell ""
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set cell $name
      } elseif {[regexp {^\s*(clear|preset)\s*:\s*"([^"]+)"} $line -> kind function]} {
        foreach pin [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
          dict set pins $cell $pin 1
        }
      }
    }
    close $file
  }
  foreach entry $block_pins {
    lassign [split $entry /] cell pin
    dict set pins $cell $pin 1
  }
  if {![dict size $pins]} {
    error "coupling: the Liberty gave no clear or preset pin"
  }
  return $pins
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# reset trees: nets that reach an asynchronous pin through buffers, inverters and the data
# inputs of the test muxes, and the tie cells at their roots
proc reset_trees {block pins} {
  set nets {}
  set queue {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $pins $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $pins $master [[$iterm getMTerm] getName]]} {
        lappend queue $net
      }
    }
  }
  set ties {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [$net getName]
    if {[dict exists $nets $name]} {
      continue
    }
    dict set nets $name $net
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      dict set ties [$inst getName] $inst
    } elseif {[regexp {^sg13g2_(buf|inv|mux2)_} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "S"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  return [list $nets $ties]
}

# clock nets: the timer's clock network, the nets that the tree marks as clocks and the clock sources
proc clock_nets {block} {
  set nets {}
  foreach pin [get_pins -hierarchical -filter "is_clock==1"] {
    set net [$block findNet [get_full_name [get_nets -quiet -of_objects $pin]]]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets [$net getName] $net
    }
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [$block findNet [get_full_name $source]]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# the router's estimate for each reset net, those behind tie cells read with the ties driven and
# those into blocks with a path end at the block's pin: a dict of figures, and the nets that got none
proc reset_net_shares {nets ties block_pins} {
  set shares [coupling_shares]
  set endpoints {}
  foreach entry $block_pins {
    lassign [split $entry /] cell pin
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $cell} {
        lappend endpoints [$inst getName]/$pin
      }
    }
  }
  set tied {}
  if {[dict size $ties] || [llength $endpoints]} {
    set tied [coupling_shares_behind_ties [dict values $ties] $endpoints]
  }
  # the partitions' views give their reset pins no check, so their feeds are read with a probe
  set at_blocks {}
  if {[llength $endpoints]} {
    set at_blocks [coupling_shares_at_block_resets $endpoints]
  }
  set figures {}
  set missing {}
  foreach name [dict keys $nets] {
    if {[dict exists $shares $name]} {
      dict set figures $name [dict get $shares $name]
    } elseif {[dict exists $tied $name]} {
      dict set figures $name [dict get $tied $name]
    } elseif {[dict exists $at_blocks $name]} {
      dict set figures $name [dict get $at_blocks $name]
    } else {
      lappend missing $name
    }
  }
  return [list $figures $missing $shares]
}
