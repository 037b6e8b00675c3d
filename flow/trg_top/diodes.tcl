# antenna diodes at the partitions and the input ports
# A partition's abstract states no gate or diffusion area, so the router counts neither the
# gates behind its inputs nor the driver inside it that its outputs come from. An input port
# has no diffusion until the chip is assembled, which the router's own check takes for
# granted and sign-off does not. A diode stands beside each partition input and beside each
# gate that a partition or a data input port drives. Repair adds such gates, so this is called
# again after each repair, and adds only the diodes that are missing.
proc protect_gates {prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  set partitions [lmap {name x y orient} $::env(PARTITIONS) { set name }]
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set added 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driven 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $clock_ports} {
        set driven 1
      }
    }
    set targets {}
    set loads {}
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getName] in $partitions} {
        if {[$iterm isOutputSignal]} {
          set driven 1
        } elseif {[$iterm isInputSignal]} {
          set box [$iterm getBBox]
          lappend targets [list [$box xMin] [$box yMin]]
        }
      } elseif {[$inst getMaster] eq $master} {
        lappend diodes [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
      } elseif {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend loads [list [$box xMax] [$box yMin]]
      }
    }
    if {$driven} {
      lappend targets {*}$loads
    }
    foreach target $targets {
      lassign $target x y
      set served 0
      foreach diode $diodes {
        if {abs([lindex $diode 0] - $x) + abs([lindex $diode 1] - $y) <= $reach} {
          set served 1
          break
        }
      }
      if {$served} {
        continue
      }
      set diode [odb::dbInst_create $block $master ${prefix}_$added]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$diode findITerm A] connect $net
      $net setDoNotTouch $held
      lappend diodes [list $x $y]
      incr added
    }
  }
  global_connect
  return $added
}
