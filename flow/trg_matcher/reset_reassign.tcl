# Clear pins that the last placement pass moved are handed to the nearest tie of the same
# value in the same channel and with room, nearest pairs first, so that no
# pin keeps a long wire to the driver that the plan gave it. A driver left without pins goes.
set block [ord::get_db_block]
set reach [um $::env(RESET_REASSIGN_REACH)]

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bin_of {point reach} {
  return [list [expr {[lindex $point 0] / $reach}] [expr {[lindex $point 1] / $reach}]]
}

foreach {kind pattern limit} [list tie reset_tie_* $::env(TIE_GROUP)] {
  # drivers by the value or polarity that they give, binned by place, and their pins
  set drivers {}
  set bins {}
  set pins {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set class [[$inst getMaster] getName]
    set place [centre_of $inst]
    dict set drivers [$inst getName] [list $inst $net $class $place [region_of $place]]
    dict lappend bins [bin_of $place $reach] [$inst getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set point [centre_of [$iterm getInst]]
        lappend pins [list $iterm $class $point [region_of $point] [$inst getName]]
      }
    }
  }

  # nearest pairs first, within reach
  set pairs {}
  set paired {}
  foreach pin $pins {
    lassign $pin iterm class point region owner
    lassign [bin_of $point $reach] bin_x bin_y
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
        if {![dict exists $bins $key]} {
          continue
        }
        foreach name [dict get $bins $key] {
          lassign [dict get $drivers $name] inst net driver_class place driver_region
          set gap [distance $point $place]
          if {$driver_class eq $class && $driver_region == $region && $gap <= $reach} {
            lappend pairs [list $gap $iterm $name]
            dict set paired $iterm 1
          }
        }
      }
    }
  }

  # pins with no driver in reach keep theirs, and the rest go nearest first
  set taken {}
  set load {}
  foreach pin $pins {
    lassign $pin iterm class point region owner
    if {![dict exists $paired $iterm]} {
      dict set taken $iterm $owner
      dict incr load $owner
    }
  }
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair gap iterm name
    if {![dict exists $taken $iterm] && (![dict exists $load $name] || [dict get $load $name] < $limit)} {
      dict set taken $iterm $name
      dict incr load $name
    }
  }
  foreach pin $pins {
    lassign $pin iterm class point region owner
    if {[dict exists $taken $iterm]} {
      continue
    }
    set best $owner
    set best_gap inf
    dict for {name driver} $drivers {
      lassign $driver inst net driver_class place driver_region
      set gap [distance $point $place]
      if {$driver_class eq $class && $driver_region == $region && $gap < $best_gap
          && (![dict exists $load $name] || [dict get $load $name] < $limit)} {
        set best $name
        set best_gap $gap
      }
    }
    dict set taken $iterm $best
    dict incr load $best
  }

  set moved 0
  dict for {iterm name} $taken {
    set net [lindex [dict get $drivers $name] 1]
    set old [$iterm getNet]
    if {$old ne $net} {
      set pin_cell [$iterm getInst]
      set kept [$pin_cell isDoNotTouch]
      $pin_cell setDoNotTouch 0
      $old setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $old setDoNotTouch 1
      $net setDoNotTouch 1
      $pin_cell setDoNotTouch $kept
      incr moved
    }
  }
  set removed 0
  dict for {name driver} $drivers {
    if {![dict exists $load $name]} {
      lassign $driver inst net
      set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND} ? [continue] : [$iterm getNet]} }]
      foreach other $nets {
        $other setDoNotTouch 0
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      foreach other $nets {
        if {![llength [$other getITerms]] && ![llength [$other getBTerms]]} {
          odb::dbNet_destroy $other
        } else {
          $other setDoNotTouch 1
        }
      }
      incr removed
    }
  }
  set most [tcl::mathfunc::max 0 {*}[dict values $load]]
  puts "reset ties: [llength $pins] pins of [dict size $drivers] ${kind}s, $moved moved to a nearer one,\
    $removed cells left without loads removed, at most $most pins a $kind"
}
