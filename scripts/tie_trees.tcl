# Trees of buffers and inverters that carry a tie cell's constant to asynchronous pins are
# replaced by tie cells near the pins: the loads outside the tree go to a tie of their own in
# clusters of the given radius in um, and the trees' cells go. The edits are returned as a list
# for apply_tie_edit, which makes them again in another session.

# loads in groups whose members lie within radius of the group's first, taken from the left
proc clusters {iterms radius} {
  set reach [expr {$radius * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set placed {}
  set diodes {}
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"
        || [string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend diodes $iterm
    } else {
      lappend placed [list {*}[[$iterm getInst] getLocation] $iterm]
    }
  }
  set groups {}
  foreach entry [lsort -integer -index 0 $placed] {
    lassign $entry x y iterm
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] first_x first_y members
      if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
        lset groups $index [list $first_x $first_y [concat $members [list $iterm]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  # antenna diodes join the nearest group, or are left out where there is none
  foreach iterm $diodes {
    lassign [[$iterm getInst] getLocation] x y
    set best -1
    set nearest 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] first_x first_y members
      set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
      if {$best < 0 || $distance < $nearest} {
        set best $index
        set nearest $distance
      }
    }
    if {$best >= 0} {
      lassign [lindex $groups $best] first_x first_y members
      lset groups $best [list $first_x $first_y [concat $members [list $iterm]]]
    }
  }
  return [lmap group $groups {lindex $group 2}]
}
proc tie_tree_edits {block pins radius} {
  set edits {}
  set count 0
  foreach tie [$block getInsts] {
    set tie_master [[$tie getMaster] getName]
    if {$tie_master ni {sg13g2_tiehi sg13g2_tielo}} {
      continue
    }
    set root ""
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set root $iterm
      }
    }
    if {$root eq "" || [$root getNet] eq "NULL"} {
      continue
    }

    # walk the tree with the value of each net
    set queue [list [$root getNet] [expr {$tie_master eq "sg13g2_tiehi"}]]
    set cells {}
    set nets {}
    set reaches 0
    while {[llength $queue]} {
      set queue [lassign $queue net value]
      dict set nets [$net getName] $value
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $pins $master [[$iterm getMTerm] getName]]} {
          set reaches 1
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master kind]} {
          dict set cells [$inst getName] $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet] [expr {[string match *inv* $kind] ? !$value : $value}]
            }
          }
        }
      }
    }
    if {!$reaches || ![dict size $cells]} {
      continue
    }

    # a tie for each cluster of the loads outside the tree, on a net of its own
    dict for {name value} $nets {
      set net [$block findNet $name]
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![dict exists $cells [[$iterm getInst] getName]]} {
          lappend loads $iterm
        }
      }
      foreach cluster [clusters $loads $radius] {
        set pins_of {}
        set sum_x 0
        set sum_y 0
        foreach iterm $cluster {
          lappend pins_of [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
          lassign [[$iterm getInst] getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set location [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
        lappend edits [list tie coupling_tie_[incr count] [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}] $location $pins_of]
      }
    }
    dict for {name inst} $cells {
      lappend edits [list remove $name]
    }
    lappend edits [list remove [$tie getName]]
  }
  return $edits
}

proc apply_tie_edit {edit} {
  set block [ord::get_db_block]
  switch -- [lindex $edit 0] {
    tie {
      lassign $edit kind name master location pins_of
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach pin $pins_of {
        lassign $pin load_name pin_name
        set load [[$block findInst $load_name] findITerm $pin_name]
        $load disconnect
        $load connect $net
      }
    }
    remove {
      set inst [$block findInst [lindex $edit 1]]
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
}
