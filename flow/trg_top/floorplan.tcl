source flow/common/libraries.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_lef $::env(MATCHER_LEF)
read_verilog $::env(NETLIST)
link_design trg_top
read_sdc $::env(SDC)

# die, rows and tracks
# The core is the whole die, so that the TopMetal2 straps of the core grid reach over the
# partitions. Rows under the partitions and in the channels are cut below.
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(DIE_AREA) -site CoreSite
source flow/common/tracks.tcl
source flow/common/parasitics.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The cells' wells reach 0.24 um beyond their outlines, so each row stops a site short of the
# die's west and east edges.
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set count [$row getSiteCount]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$x + $spacing}] $y $orient HORIZONTAL [expr {$count - 2}] $spacing
}

# partitions
# The partitions reach the die's edges, beyond the last whole site of the core, which the
# macro placer refuses, so they are placed directly.
foreach {name x y orient} $::env(PARTITIONS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "floorplan: no partition $name"
  }
  $inst setOrient $orient
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "floorplan: $name $orient at [microns [$box xMin]] [microns [$box yMin]] to [microns [$box xMax]] [microns [$box yMax]]"
}

# partition clock pins
# The H-tree drops onto each partition's clk pin at the middle of its spine edge, so a view
# with the pin elsewhere stops the floorplan here.
lassign $::env(SPINE) spine_left spine_bottom spine_right spine_top
foreach {name x y orient} $::env(PARTITIONS) {
  set box [[[$block findInst $name] findITerm clk] getBBox]
  set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set edge_y [expr {$orient eq "MX" ? [microns [$box yMax]] : [microns [$box yMin]]}]
  set spine_y [expr {$orient eq "MX" ? $spine_bottom : $spine_top}]
  if {abs($pin_x - $x - $::env(PARTITION_CLOCK_X)) > 0.5 || abs($edge_y - $spine_y) > 0.5} {
    error "floorplan: $name/clk lies at $pin_x $edge_y, away from the middle of its spine edge"
  }
  puts "floorplan: $name/clk at $pin_x $edge_y"
}

# SRAMs
lassign $::env(SRAM_BAND) band_bottom band_top
proc find_sram {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]
        && [regexp {([^./\\]+)[./\\]+u_sram$} [$inst getName] -> wrapper] && $wrapper eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] SRAMs match $name"
  }
  return [lindex $found 0]
}
set srams {}
foreach {row orient} {SRAMS_NORTH MX SRAMS_SOUTH R0} {
  foreach {name x} $::env($row) {
    set inst [find_sram $name]
    set height [microns [[$inst getMaster] getHeight]]
    set y [expr {$orient eq "MX" ? $band_top - $height : $band_bottom}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend srams $inst
    puts "floorplan: [$inst getName] $orient at $x $y"
  }
}

# monitor keep-out
# Only the TopMetal2 power straps may cross the monitor, so every layer below is blocked.
create_blockage -region $::env(KEEP_OUT)
lassign $::env(KEEP_OUT) left bottom right top
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {int($left * $dbu)}] [expr {int($bottom * $dbu)}] [expr {int($right * $dbu)}] [expr {int($top * $dbu)}]
}

# The grid stops its TopMetal1 straps at an obstruction without the spacing that the router
# checks against it, so the obstruction is 2 um wider until the grid is built.
set keep_out_hold [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
  [expr {int(($left - 2) * $dbu)}] [expr {int(($bottom - 2) * $dbu)}] [expr {int(($right + 2) * $dbu)}] [expr {int(($top + 2) * $dbu)}]]
foreach inst $srams {
  set box [$inst getBBox]
  set gap [expr {max($left - [microns [$box xMax]], [microns [$box xMin]] - $right)}]
  if {$gap < 40} {
    error "floorplan: [$inst getName] lies $gap um from the keep-out"
  }
}

# clock trunk
# The trunk climbs the south channel, which has no rows, and crosses the south logic band to
# the die centre. That stretch of the band stays free of cells.
lassign $::env(CHANNEL) channel_left channel_right
create_blockage -region [list $channel_left $spine_bottom $channel_right $band_bottom]

# channels
# The channels between the partitions hold no cells. They have no rows, and a hard blockage
# over each keeps out any cell that a later stage inserts by location.
lassign $::env(DIE_AREA) die_left die_bottom die_right die_top
create_blockage -region [list $channel_left $die_bottom $channel_right $spine_bottom]
create_blockage -region [list $channel_left $spine_top $channel_right $die_top]

# The grid joins the straps over the south partitions to the spine's rails by short TopMetal1
# straps in the channel, which would stand on the trunk's column. The column is blocked on
# TopMetal1 until the grid is built.
set trunk_x $::env(CLOCK_PIN_X)
set trunk_hold [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
  [expr {int(($trunk_x - 10) * $dbu)}] 0 [expr {int(($trunk_x + 10) * $dbu)}] [expr {int($band_bottom * $dbu)}]]

# clock tap sites
# Each partition's tap buffer goes in the logic band in front of the partition's clk pin.
# These blockages hold the sites until the clock tree script replaces them with the buffers.
set partition_clock_x $::env(PARTITION_CLOCK_X)
foreach x [list $partition_clock_x [expr {$channel_right + $partition_clock_x}]] {
  create_blockage -region [list [expr {$x - 6}] $spine_bottom [expr {$x + 6}] [expr {$spine_bottom + 12}]]
  create_blockage -region [list [expr {$x - 6}] [expr {$spine_top - 12}] [expr {$x + 6}] $spine_top]
}

# rows
# Rows left in the channels are removed, so that neither cells nor rails go there. The rows
# of 18 um between the outer aligner SRAMs and the die's edges are cut too, as their rails
# leave too little room for whole via stacks up to the straps.
# Rows keep 2.5 um above and below every SRAM, as in the partition: the first north row,
# flipped 2.14 um above the north SRAMs, left too little PWell between its NWell and theirs
# (NW.b1).
set sram_row_gap 2.5
cut_rows -halo_width_x 2 -halo_width_y $sram_row_gap -row_min_width 20
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box xMin]] >= $channel_left && [microns [$box xMax]] <= $channel_right
      && ([microns [$box yMin]] < $spine_bottom || [microns [$box yMax]] > $spine_top)} {
    odb::dbRow_destroy $row
  }
}

# nearest rows above and below each SRAM
foreach inst $srams {
  set box [$inst getBBox]
  set above {}
  set below {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {[$row_box yMin] >= [$box yMax]} {
      lappend above [microns [expr {[$row_box yMin] - [$box yMax]}]]
    } elseif {[$row_box yMax] <= [$box yMin]} {
      lappend below [microns [expr {[$box yMin] - [$row_box yMax]}]]
    } else {
      error "floorplan: row [$row getName] overlaps [$inst getName]"
    }
  }
  set gaps [concat $above $below]
  if {[llength $gaps] && [tcl::mathfunc::min {*}$gaps] < $sram_row_gap - 0.001} {
    error "floorplan: a row lies [tcl::mathfunc::min {*}$gaps] um from [$inst getName]"
  }
  set nearest [lmap side [list $above $below] { expr {[llength $side] ? [format %.2f [tcl::mathfunc::min {*}$side]] : "no row"} }]
  puts "floorplan: [$inst getName] rows [lindex $nearest 0] um above, [lindex $nearest 1] um below"
}

# pins
# The chip's pins keep their places from one release to the next, so they come from a file
# written from the layout that fixed them. The clock pin is on TopMetal1, the trunk's layer.
source flow/trg_top/pins.tcl

# scan flops
# Scan flops go in before the power grid, over which the swap is not safe.
source flow/common/scan_replace.tcl

# power grid
source flow/trg_top/pdn.tcl
odb::dbObstruction_destroy $trunk_hold
odb::dbObstruction_destroy $keep_out_hold
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
  [expr {int($left * $dbu)}] [expr {int($bottom * $dbu)}] [expr {int($right * $dbu)}] [expr {int($top * $dbu)}]

report_design_area
write_db $::env(OUT)/floorplan.odb
write_def $::env(OUT)/floorplan.def
