add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# spine and die
# The straps leave the H-tree's wires in the middle of their gaps. TopMetal1 straps, a pair
# 12 um wide, repeat every 73 um, a tenth of the distance from a partition clock pin to the
# die's middle column, so that the gaps are centred on the columns of the trunk, the tap
# drops and the detours. TopMetal2 pairs, 33 um wide, repeat every 50 um, so that gaps
# are centred every 25 um from the die's middle row, where the bar runs. An offset gives
# the centre line of the first strap.
lassign $::env(DIE_AREA) die_left die_bottom die_right die_top
set column_offset [expr {fmod($::env(PARTITION_CLOCK_X) - (73.0 - 12.0) / 2 - 12.0 + 4.0 / 2, 73.0)}]
set row_offset [expr {fmod(($die_bottom + $die_top) / 2.0 - 17.0 / 2 - 8.0 / 2, 25.0)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 73.0 -offset $column_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -spacing 17.0 -pitch 50.0 -offset $row_offset \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs
# Their supply pins run upright on Metal4, so Metal5 straps cross them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# partitions
# A partition's supply pins are its TopMetal1 straps, joined where the TopMetal2 straps cross them.
define_pdn_grid -name partition -macro -cells {trg_matcher} -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# channels
# The TopMetal2 straps over the partitions cross no strap of the spine, so a TopMetal1 strap
# of each net runs the length of the channel between the partitions, 2 um inside its edges,
# and joins them where they cross. VDD takes the east side, where the grid's own repair
# strap beside the trunk is VDD, and the trunk climbs between the two.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bottom_layer [[ord::get_db_tech] findLayer TopMetal1]
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set channel_via ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[$box getBlockVia] getBottomLayer] eq $bottom_layer} {
      set channel_via [$box getBlockVia]
    }
  }
}
if {$channel_via eq ""} {
  error "pdn: the grid has no via from TopMetal1 to TopMetal2"
}
lassign $::env(CHANNEL) channel_left channel_right
foreach name {VSS VDD} strap_left [list [expr {$channel_left + 2}] [expr {$channel_right - 6}]] {
  set net [$block findNet $name]
  set x0 [expr {int($strap_left * $dbu)}]
  set x1 [expr {int(($strap_left + 4) * $dbu)}]
  set crossings {}
  set joined {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] eq $channel_via && [$box xMax] > $x0 && [$box xMin] < $x1} {
        lappend joined [list [$box yMin] [$box yMax]]
      } elseif {![$box isVia] && [$box getTechLayer] eq $top_layer && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
        lappend crossings [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $bottom_layer $x0 [expr {int($die_bottom * $dbu)}] $x1 [expr {int($die_top * $dbu)}] STRIPE

  # A crossing that a repair strap of the grid has joined already keeps that via alone.
  foreach y $crossings {
    set free 1
    foreach span $joined {
      if {[lindex $span 0] < $y && [lindex $span 1] > $y} {
        set free 0
      }
    }
    if {$free} {
      odb::dbSBox_create $swire $channel_via [expr {($x0 + $x1) / 2}] $y STRIPE
    }
  }
}

# supply pins
# The block is fed at both ends of its TopMetal2 straps, on the west and east edges, so the
# pins are squares at the strap ends and not the whole straps.
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
foreach name {VDD VSS} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create [$block findNet $name] $name]
  }
  $term setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $term setIoType INOUT
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $term]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_layer} {
        continue
      }
      if {[$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} {
        continue
      }
      set width [expr {[$box yMax] - [$box yMin]}]
      odb::dbBox_create $pin $top_layer [$box xMin] [$box yMin] [expr {[$box xMin] + $width}] [$box yMax]
      odb::dbBox_create $pin $top_layer [expr {[$box xMax] - $width}] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  $pin setPlacementStatus FIRM
}
