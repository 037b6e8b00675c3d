source flow/common/libraries.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design trg_matcher
read_sdc $::env(SDC)

# die, rows and tracks
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site CoreSite
source flow/common/tracks.tcl
source flow/common/parasitics.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]

# SRAM stack
# The stack hangs from the top of the core, the edge away from the spine. Each SRAM is found
# by its master and instance name, and is put on the site and row grid, which are multiples
# of the manufacturing grid.
set left [expr {[$core xMin] + int(ceil(($::env(MACRO_LEFT) * $dbu - [$core xMin]) / double($site_width))) * $site_width}]
set top [$core yMax]
set stack {}
foreach {name orient gap} $::env(MACRO_STACK) {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]
        && [regexp {([^./\\]+)[./\\]+u_sram$} [$inst getName] -> wrapper] && $wrapper eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] SRAMs match $name"
  }
  set inst [lindex $found 0]
  set height [[$inst getMaster] getHeight]
  set y [expr {[$core yMin] + (($top - $height - [$core yMin]) / $row_height) * $row_height}]
  $inst setOrient $orient
  $inst setLocation $left $y
  $inst setPlacementStatus FIRM
  lappend stack $inst
  puts "floorplan: [$inst getName] [$inst getOrient] at [expr {$left / double($dbu)}] [expr {$y / double($dbu)}]"
  set top [expr {$y - int($gap * $dbu)}]
}

# rows under and beside the stack
# The strip between the die edge and the stack is narrower than any useful placement
# region and reaches no pin, so its rows go with those under the SRAMs. Rows keep 2.5 um
# above and below an SRAM: a flipped row 2.18 um away left 1.57 um of PWell between its
# NWell and the SRAM's, where the kit asks for 1.8 (NW.b1).
cut_rows -halo_width_x 2 -halo_width_y 2.5 -row_min_width 30

# channels
# Both pin rows of a channel open into it, and the read-capture flops are fixed there by
# flow/common/capture_flops.tcl. A soft blockage keeps other logic out, so that the SRAM pins
# keep their routing room, but lets repair put buffers there. It reaches the stack's right
# edge, since logic beside the narrower vote SRAMs closed their channel's mouth.
set boxes [lmap inst $stack { $inst getBBox }]
set stack_right [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
foreach {upper lower} $boxes {
  create_blockage -region [list [expr {[$upper xMin] / double($dbu)}] [expr {[$lower yMax] / double($dbu)}] \
    [expr {$stack_right / double($dbu)}] [expr {[$upper yMin] / double($dbu)}]] -soft
}

# pins
# Every pin is on the spine edge. The clock pin is fixed at the edge's middle, where the top's
# clock tree lands, and the rest are placed around it.
lassign $::env(PIN_SPAN) span_start span_end
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
place_pin -pin_name clk -layer $::env(PIN_LAYER) -location [list $::env(CLOCK_PIN_X) 0] -force_to_die_boundary
place_pins -hor_layers Metal3 -ver_layers $::env(PIN_LAYER) -min_distance 1.92 \
  -exclude left:* -exclude right:* -exclude top:* \
  -exclude bottom:0-$span_start -exclude bottom:$span_end-$die_width

# scan flops
# The swap comes before the power grid, behind which scan insertion has crashed on this kit.
source flow/common/scan_replace.tcl
source flow/common/capture_flops.tcl

# power grid
source flow/trg_matcher/pdn.tcl

report_design_area
write_db $::env(OUT)/floorplan.odb
write_def $::env(OUT)/floorplan.def
