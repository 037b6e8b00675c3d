foreach name {TECH_LEF BLOCK_LEF NETLIST KEEP_OUT DIE_AREA} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "lef check: FAIL: $name is not set"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)
set master [[ord::get_db] findMaster trg_top]
if {$master eq "NULL"} {
  puts "lef check: FAIL: $::env(BLOCK_LEF) has no macro trg_top"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}
set faults {}

# outline
lassign $::env(DIE_AREA) die_left die_bottom die_right die_top
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
if {abs($width - ($die_right - $die_left)) > 0.001 || abs($height - ($die_top - $die_bottom)) > 0.001} {
  lappend faults "outline $width x $height um"
}

# keep-out
# Below TopMetal2 nothing may be obstructed over the keep-out, so that the chip can place and
# wire the monitor. TopMetal2 stays obstructed between the straps there as elsewhere.
lassign $::env(KEEP_OUT) keep_left keep_bottom keep_right keep_top
set open_layers {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 Via1 Via2 Via3 Via4 TopVia1}
set blocked {}
set obstructed_layers {}
foreach box [$master getObstructions] {
  set layer [expr {[$box getTechLayer] eq "NULL" ? "OVERLAP" : [[$box getTechLayer] getName]}]
  dict incr obstructed_layers $layer
  if {$layer ni $open_layers} {
    continue
  }
  if {[microns [$box xMin]] < $keep_right && [microns [$box xMax]] > $keep_left && \
      [microns [$box yMin]] < $keep_top && [microns [$box yMax]] > $keep_bottom} {
    dict incr blocked $layer
  }
}
dict for {layer count} $blocked {
  lappend faults "$count obstructions on $layer reach into the keep-out"
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if {![dict exists $obstructed_layers $layer]} {
    lappend faults "no obstruction on $layer, so the chip's fill and wires could enter the block"
  }
}

# pins
set straps {VDD 0 VSS 0}
set signal_pins {}
foreach term [$master getMTerms] {
  set name [$term getName]
  if {[dict exists $straps $name]} {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
          dict incr straps $name
        }
      }
    }
    continue
  }
  lappend signal_pins $name
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[microns [$box xMin]] < $keep_right && [microns [$box xMax]] > $keep_left && \
          [microns [$box yMin]] < $keep_top && [microns [$box yMax]] > $keep_bottom} {
        lappend faults "pin $name lies in the keep-out"
      }
    }
  }
}
dict for {name count} $straps {
  if {$count == 0} {
    lappend faults "$name has no TopMetal2 strap"
  }
}

# the netlist's ports, buses expanded
set ports {}
set handle [open $::env(NETLIST)]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);} $line -> direction msb lsb names]} {
    continue
  }
  foreach name [split [string map {" " ""} $names] ,] {
    if {$msb eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
}
close $handle
if {[lsort $signal_pins] ne [lsort $ports]} {
  lappend faults "[llength $signal_pins] signal pins against [llength $ports] ports of the netlist"
}

puts "lef check: $::env(BLOCK_LEF): $width x $height um, [llength $signal_pins] signal pins,\
  [dict get $straps VDD] VDD and [dict get $straps VSS] VSS strap shapes on TopMetal2,\
  obstructions on [join [lsort [dict keys $obstructed_layers]] { }]"
if {[llength $faults]} {
  puts "lef check: FAIL: [join $faults {; }]"
  exit 1
}
puts "lef check: pass, nothing below TopMetal2 obstructs the keep-out ($keep_left, $keep_bottom) to ($keep_right, $keep_top) um"
