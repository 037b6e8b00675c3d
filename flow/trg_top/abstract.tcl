read_db $::env(INPUT)
set block [ord::get_db_block]

# abstract
# The chip sees the block's pins, its TopMetal2 supply straps and the monitor keep-out, where
# it places the monitor. Every layer up to TopMetal1 is blocked but over the keep-out,
# TopMetal2 is blocked between the straps, and the outline for overlaps leaves out the
# keep-out. The signal pins, with their antenna figures, are those of the tool's abstract.
write_abstract_lef $::env(OUT)/trg_top_pins.lef
set file [open $::env(OUT)/trg_top_pins.lef]
set text [read $file]
close $file
file delete $::env(OUT)/trg_top_pins.lef
set pins [regexp -all -inline -line {^  PIN \S+\n(?:^(?!  END ).*\n)*^  END \S+\n} $text]
set signal_pins [lsearch -all -inline -not -regexp $pins {^  PIN (VDD|VSS)\n}]
set ports [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^(VDD|VSS)$}]
if {[llength $signal_pins] != [llength $ports]} {
  error "abstract: the tool's abstract gives [llength $signal_pins] signal pins for [llength $ports] ports"
}

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}
proc rect {box} {
  return "        RECT  [microns [lindex $box 0]] [microns [lindex $box 1]] [microns [lindex $box 2]] [microns [lindex $box 3]] ;"
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set top_layer [[ord::get_db_tech] findLayer TopMetal2]

set straps {}
set supply_pins {}
foreach name {VDD VSS} use {POWER GROUND} {
  set shapes {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_layer && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
        lappend shapes [rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  if {![llength $shapes]} {
    error "abstract: $name has no TopMetal2 strap across the die"
  }
  lappend supply_pins [join [list "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" \
    "      LAYER TopMetal2 ;" {*}$shapes "    END" "  END $name"] \n]
}

lassign $::env(KEEP_OUT) left bottom right top
lassign [lmap value [list $left $bottom $right $top] { expr {int(round($value * $dbu))}}] left bottom right top
set around [list [list [$die xMin] [$die yMin] [$die xMax] $bottom] [list [$die xMin] $top [$die xMax] [$die yMax]] \
  [list [$die xMin] $bottom $left $top] [list $right $bottom [$die xMax] $top]]
set obstructions {}
foreach layer {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  lappend obstructions "    LAYER $layer ;" {*}[lmap box $around { rect $box }]
}
lappend obstructions "    LAYER TopMetal2 ;"
set edge [$die yMin]
foreach strap [lsort -integer -index 0 $straps] {
  lassign $strap low high
  if {$low > $edge} {
    lappend obstructions [rect [list [$die xMin] $edge [$die xMax] $low]]
  }
  set edge [expr {max($edge, $high)}]
}
if {$edge < [$die yMax]} {
  lappend obstructions [rect [list [$die xMin] $edge [$die xMax] [$die yMax]]]
}

set file [open $::env(OUT)/trg_top.lef w]
puts $file [join [list "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" "UNITS" \
  "    DATABASE MICRONS $dbu ;" "END UNITS" "" "MACRO trg_top" "  CLASS BLOCK ;" "  FOREIGN trg_top 0 0 ;" \
  "  ORIGIN 0 0 ;" "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"] \n]
puts -nonewline $file [join $signal_pins ""]
puts $file [join $supply_pins \n]
puts $file [join [list "  OBS" {*}$obstructions "  END" "END trg_top" "" "END LIBRARY"] \n]
close $file
puts "abstract: trg_top.lef with [llength $signal_pins] signal pins and [llength $straps] supply straps"
