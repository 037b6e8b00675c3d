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
