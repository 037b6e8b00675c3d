# Buffer chains on rst_n and presetn in short rows inside the channels between the partitions.
# Each port ran 1.2 mm of unbuffered wire to its first cell, which put the router's estimate of its
# coupled glitch at 0.72 and 0.71 of the supply. A sg13g2_buf_16 every 300 um keeps each net of
# the chain near 0.3; at 400 um the last nets read 0.38.

# rows by index on the spine's row grid, from the pin inwards: south from y 7.56 um, north
# from y 2872.8 um, every 80 rows
set channel_rows {rst_n {2 80 160 240} presetn {760 680 600 520}}
set channel_row_x 1422240
set channel_row_sites 74
set channel_buffer_x 1434720
set channel_buffer sg13g2_buf_16

# the vias of the spine's own row in the channel, from Metal1 to TopMetal1
set channel_stack {via1_2_4000_440_1_10_410_410 via2_3_4000_440_1_10_410_410 via3_4_4000_440_1_10_410_410
  via4_5_4000_440_1_10_410_410 via5_6_4000_440_1_4_840_840}
set channel_vss_x 1424000
set channel_vdd_x 1456000

proc channel_stack {swire x y} {
  set block [ord::get_db_block]
  foreach name $::channel_stack {
    odb::dbSBox_create $swire [$block findVia $name] $x $y STRIPE
  }
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer Metal5] [expr {$x - 1990}] [expr {$y - 310}] \
    [expr {$x + 1990}] [expr {$y + 310}] DRCFILL
  set shapes {}
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    lappend shapes [list $layer [expr {$x - 2000}] [expr {$y - 310}] [expr {$x + 2000}] [expr {$y + 310}]]
  }
  lappend shapes [list TopMetal1 [expr {$x - 2000}] [expr {$y - 630}] [expr {$x + 2000}] [expr {$y + 630}]]
  return $shapes
}

# a row with its Metal1 rails, joined to the TopMetal1 straps at the channel's edges
proc channel_row {index vss_wire vdd_wire} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set height [$site getHeight]
  set y [expr {$index * $height}]
  if {$index % 2} {
    error "channels: row $index would be flipped, and only R0 rows are made"
  }
  odb::dbRow_create $block CHANNEL_ROW_$index $site $::channel_row_x $y R0 HORIZONTAL $::channel_row_sites [$site getWidth]
  set x_end [expr {$::channel_row_x + $::channel_row_sites * [$site getWidth]}]
  set metal1 [[ord::get_db_tech] findLayer Metal1]
  odb::dbSBox_create $vss_wire $metal1 $::channel_row_x [expr {$y - 220}] $x_end [expr {$y + 220}] FOLLOWPIN
  odb::dbSBox_create $vdd_wire $metal1 $::channel_row_x [expr {$y + $height - 220}] $x_end [expr {$y + $height + 220}] FOLLOWPIN
  set shapes [list [list Metal1 $::channel_row_x [expr {$y - 220}] $x_end [expr {$y + $height + 220}]]]
  lappend shapes {*}[channel_stack $vss_wire $::channel_vss_x $y]
  lappend shapes {*}[channel_stack $vdd_wire $::channel_vdd_x [expr {$y + $height}]]
  return $shapes
}

# signal nets with a wire within margin of the new shapes
proc channel_nets_in_way {shapes margin} {
  set in_way {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
      if {[$shape xMax] < $::channel_row_x - 10000 || [$shape xMin] > $::channel_vdd_x + 10000} {
        continue
      }
      set boxes {}
      if {[$shape isVia]} {
        foreach box [[$shape getTechVia] getBoxes] {
          if {[[$box getTechLayer] getType] eq "ROUTING"} {
            lappend boxes [list [[$box getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        foreach new $shapes {
          lassign $new new_layer a b c d
          if {$new_layer eq $layer && $x1 < $c + $margin && $x2 > $a - $margin && $y1 < $d + $margin && $y2 > $b - $margin} {
            dict set in_way [$net getName] $net
          }
        }
      }
    }
  }
  return $in_way
}

# the chain of a port, built from the buffer nearest the loads outwards
proc channel_chain {port rows} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set net [[$block findBTerm $port] getNet]
  $net setDoNotTouch 0
  set loads [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  set index [llength $rows]
  set nets {}
  foreach row [lreverse $rows] {
    incr index -1
    set name ${port}_channel_$index
    set y [expr {$row * $height}]
    set made [insert_buffer -buffer_cell $::channel_buffer -location [list [expr {$::channel_buffer_x / double($units)}] \
      [expr {$y / double($units)}]] -buffer_name $name -net_name ${name}_net -load_pins [get_pins $loads]]
    set inst [$block findInst [get_full_name $made]]
    $inst setOrient R0
    $inst setLocation $::channel_buffer_x $y
    $inst setPlacementStatus FIRM
    set loads [list [$inst getName]/A]
    lappend nets [[$inst findITerm X] getNet]
  }
  $net setDoNotTouch 1
  return [concat [list $net] $nets]
}

proc channel_reset_chains {} {
  set block [ord::get_db_block]
  set vss_wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
  set vdd_wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
  set shapes {}
  dict for {port rows} $::channel_rows {
    foreach row $rows {
      lappend shapes {*}[channel_row $row $vss_wire $vdd_wire]
    }
  }
  set touched [channel_nets_in_way $shapes 600]
  foreach name {clk clk_bar_west clk_bar_east} {
    if {[dict exists $touched $name]} {
      error "channels: the clock net $name runs where a row's power goes"
    }
  }
  puts "channels: [dict size $touched] nets in the way of the rows' power"
  dict for {port rows} $::channel_rows {
    foreach net [channel_chain $port $rows] {
      dict set touched [$net getName] $net
    }
  }
  global_connect
  return $touched
}

# Feeds of the west partitions' rst_n pins through the gap between the alignment and record
# SRAMs. Both pins sit at x 583.68 um on either side of the SRAM band, and the nets that the
# cure splits kept their first wires, which went round the band by the die's west edge (1.76 mm
# to u_matcher0/rst_n). The gap has rows, so a feed over the aim that enters it gets a buffer at
# the gap's end nearer its driver, and one at its head drives u_matcher0/rst_n from the
# northernmost buffer of that pin's feed in the gap.
set gap_box {616480 1319000 656000 1559000}
set gap_buffer_x 630720
set gap_foot_row 1
set gap_head_row 63
set gap_pin u_matcher0/rst_n
set gap_antenna_radius 20000
set gap_band_step 300000

proc in_gap {inst} {
  lassign [$inst getLocation] x y
  lassign $::gap_box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
}

proc gap_row_y {index} {
  set block [ord::get_db_block]
  set gap_rows [lsort -real -index 1 [lmap gap_row [$block getRows] {
    set box [$gap_row getBBox]
    if {[$box xMin] < [lindex $::gap_box 0] || [$box xMax] > [lindex $::gap_box 2]} {
      continue
    }
    list $gap_row [$box yMin]
  }]]
  return [lindex $gap_rows $index 1]
}

proc gap_buffer {name net loads x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  $net setDoNotTouch 0
  set made [insert_buffer -buffer_cell $::channel_buffer -location [list [expr {$x / double($units)}] \
    [expr {$y / double($units)}]] -buffer_name $name -net_name ${name}_net -load_pins [get_pins $loads]]
  return [$block findInst [get_full_name $made]]
}

proc gap_reset_feeds {} {
  set block [ord::get_db_block]
  set touched {}

  # The cure's splits left some antenna cells of the partitions' rst_n pins on the nets ahead of
  # them, away from the pins that they guard, so they go back to the pins' nets.
  set moved 0
  foreach partition {u_matcher0 u_matcher1 u_matcher2 u_matcher3} {
    set pin [[$block findInst $partition] findITerm rst_n]
    lassign [$pin getAvgXY] found pin_x pin_y
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] x y
      if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || abs($x - $pin_x) + abs($y - $pin_y) >= $::gap_antenna_radius} {
        continue
      }
      set diode [$inst findITerm A]
      set net [$diode getNet]
      if {$net ne "NULL" && $net ne [$pin getNet] && [dict exists $::reset_nets [$net getName]]} {
        $diode disconnect
        $diode connect [$pin getNet]
        dict set touched [$net getName] $net
        dict set touched [[$pin getNet] getName] [$pin getNet]
        incr moved
      }
    }
  }

  # feeds into the gap from a band, over the aim, buffered at the gap's end nearer their driver
  lassign [reset_figures] figures missing
  set feeds 0
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || [in_gap [$driver getInst]] || ![dict exists $figures [$net getName]]
        || [dict get $figures [$net getName]] <= $::aim} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [in_gap [$iterm getInst]]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    if {![llength $loads]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set y [gap_row_y [expr {$driver_y < [lindex $::gap_box 1] ? $::gap_foot_row : $::gap_head_row}]]
    set inst [gap_buffer reset_gap_feed_$feeds $net $loads $::gap_buffer_x $y]
    dict set touched [[[$inst findITerm X] getNet] getName] [[$inst findITerm X] getNet]

    # a far driver gets a buffer halfway along the band as well
    if {abs($driver_x - $::gap_buffer_x) + abs($driver_y - $y) > $::gap_band_step} {
      set half [gap_buffer reset_gap_band_$feeds $net [list [$inst getName]/A] \
        [expr {($driver_x + $::gap_buffer_x) / 2}] $driver_y]
      dict set touched [[[$half findITerm X] getNet] getName] [[$half findITerm X] getNet]
    }
    dict set touched [$net getName] $net
    incr feeds
  }

  # the pin's feed, upwards to its northernmost buffer in the gap, inverters counted
  lassign [split $::gap_pin /] pin_inst pin_name
  set pin [[$block findInst $pin_inst] findITerm $pin_name]
  set pin_net [$pin getNet]
  set net $pin_net
  set inverted 0
  set source ""
  for {set step 0} {$step < 20} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      break
    }
    if {[in_gap $inst] && ($source eq "" || [lindex [$inst getLocation] 1] > [lindex [[lindex $source 0] getLocation] 1])} {
      set source [list $inst $inverted]
    }
    if {$kind eq "inv"} {
      incr inverted
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$source eq ""} {
    error "gap feeds: no buffer of the feed of $::gap_pin lies in the gap"
  }
  lassign $source source_inst parity
  if {$parity % 2} {
    error "gap feeds: [$source_inst getName] drives $::gap_pin through an odd number of inverters"
  }

  # the pin and the antenna cells beside it move to the head buffer
  lassign [$pin getAvgXY] found pin_x pin_y
  set loads [list $::gap_pin]
  foreach iterm [$pin_net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"
        && abs($x - $pin_x) + abs($y - $pin_y) < $::gap_antenna_radius} {
      lappend loads [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  set head [gap_buffer reset_gap_head $pin_net $loads $::gap_buffer_x [gap_row_y $::gap_head_row]]
  set input [$head findITerm A]
  $input disconnect
  set source_net [[$source_inst findITerm X] getNet]
  $input connect $source_net
  foreach net [list $pin_net $source_net [[$head findITerm X] getNet]] {
    dict set touched [$net getName] $net
  }
  puts "gap feeds: $moved antenna cells back at their pins, $feeds feeds into the gap buffered, $::gap_pin from [$source_inst getName] through reset_gap_head"
  return $touched
}
