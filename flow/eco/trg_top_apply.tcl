# the target netlist, applied cell by cell from the edit list
proc apply_netlist {edits} {
  source $edits
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Port nets and their buffers are held from sizing, which odb takes to forbid any
  # disconnection too, so the hold is lifted for the edits and set again after them.
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets [$net getName]
    }
  }
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held_cells [$inst getName]
    }
  }

  foreach name $edit_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "apply: no cell $name to remove"
    }
    odb::dbInst_destroy $inst
  }

  foreach name $edit_nets {
    if {[$block findNet $name] ne "NULL"} {
      error "apply: net $name exists already"
    }
    odb::dbNet_create $block $name
  }

  set added {}
  foreach {name master_name} $edit_added {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "apply: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      error "apply: cell $name not created"
    }
    lappend added $inst
  }

  set changed 0
  foreach {name pin net_name} $edit_pins {
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "apply: no pin $name/$pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    if {$net_name ne ""} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "apply: no net $net_name for $name/$pin"
      }
      $iterm connect $net
    }
    incr changed
  }

  set kept_gone 0
  foreach name $edit_gone_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
      puts "apply: gone net $name still has [llength [$net getITerms]] pins, kept"
      incr kept_gone
      continue
    }
    odb::dbNet_destroy $net
  }

  foreach name $held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
  foreach name $held_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  puts "apply: [llength $held_nets] held nets and [llength $held_cells] held cells"

  # New cells start at the centroid of their placed neighbours' pins, cells next to placed ones
  # first, so that chains of new gates follow the cells that they join.
  set waiting $added
  while {[llength $waiting] > 0} {
    set next {}
    foreach inst $waiting {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set others [$net getITerms]
        if {[llength $others] > 64} {
          continue
        }
        foreach other $others {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
            continue
          }
          set box [$other_inst getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          if {[$box dx] > 0 || [$box dy] > 0} {
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
          }
        }
      }
      if {$count == 0} {
        lappend next $inst
        continue
      }
      set master [$inst getMaster]
      $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
    if {[llength $next] == [llength $waiting]} {
      error "apply: [llength $next] new cells without a placed neighbour"
    }
    set waiting $next
  }

  puts "apply: removed [llength $edit_removed], added [llength $added], nets created [llength $edit_nets], pins set $changed, gone nets kept $kept_gone"
  return $changed
}
