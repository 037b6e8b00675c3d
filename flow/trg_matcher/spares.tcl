# Spare cells for metal-only changes, placed after global placement and a first legalization.
# A group stands at each point of a square grid of SPARE_PITCH um that falls in the logic rows,
# its cells in the free sites nearest the point. Logic inputs are tied low, and the NAND2's
# inputs and the flop's clear pin high, so that every output is steady. The flop hangs on the
# clock tree like any register and is dont_touch only once the tree is built (cts.tcl), since
# the tree builder stops on a dont_touch sink.
source flow/trg_matcher/free_sites.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {int($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {int($::env(SPARE_REACH) * $dbu)}]
set core [$block getCoreArea]

# group mix: instance suffix, cell, and each input with its tie
set group {
  nand2 sg13g2_nand2_1  {A hi B hi}
  nor2  sg13g2_nor2_1   {A lo B lo}
  inv   sg13g2_inv_1    {A lo}
  buf   sg13g2_buf_1    {A lo}
  mux2  sg13g2_mux2_1   {A0 lo A1 lo S lo}
  dfrbp sg13g2_dfrbp_1  {D lo}
}

# places where no group goes: macros with a margin, and the blockages of the SRAM channels
set keep_out {}
set margin [expr {10 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc kept_out {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set clock [$block findNet clk]
if {$clock eq "NULL"} {
  error "spares: no clock net clk"
}

index_free_sites
set groups 0
set cells 0
set area 0.0
set missed 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[kept_out $x $y $keep_out]} {
      continue
    }
    set prefix spare_$groups
    set ties {}
    foreach {kind master} {lo sg13g2_tielo hi sg13g2_tiehi} {
      set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie$kind]
      set net [odb::dbNet_create $block ${prefix}_tie${kind}_net]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      dict set ties $kind $net
    }
    set members [lmap kind {lo hi} { $block findInst ${prefix}_tie$kind }]
    foreach {suffix master inputs} $group {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$suffix]
      foreach {pin kind} $inputs {
        [$inst findITerm $pin] connect [dict get $ties $kind]
      }
      if {$suffix eq "dfrbp"} {
        [$inst findITerm CLK] connect $clock
        [$inst findITerm RESET_B] connect [dict get $ties hi]
      }
      lappend members $inst
    }
    foreach inst $members {
      if {![place_at_free_site $inst $x $y $reach]} {
        incr missed
      }
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      incr cells
    }
    incr groups
  }
}
global_connect

# all but the flops are dont_touch from here on
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_dfrbp_1"} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_net [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spares: $groups groups at a pitch of $::env(SPARE_PITCH) um, $cells cells, [format %.0f $area] um2,\
  $missed left to the legalizer for want of a free site within $::env(SPARE_REACH) um"
