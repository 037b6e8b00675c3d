# Chains are stitched by place after global placement. The scan flops are split into
# SCAN_CHAINS upright stripes of equal count. Each chain climbs the left half of its stripe
# and comes down the right half, row band by row band, so it starts and ends near the pins.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {20 * $dbu}]

proc serpentine {flops band direction} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set order {}
  set forward 1
  foreach key [lsort -integer -$direction [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $key]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set forward [expr {!$forward}]
  }
  return $order
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set chains $::env(SCAN_CHAINS)
set length [expr {([llength $flops] + $chains - 1) / $chains}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band increasing] \
                    [serpentine [lrange $stripe $half end] $band decreasing]]
  set order [lmap flop $order { lindex $flop 0 }]

  # a synchronizer's first stage would hand unsettled data to the next chain segment
  set moves 0
  while {[string match $::env(SCAN_NOT_LAST) [[lindex $order end] getName]] && $moves < [llength $order]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    incr moves
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set q [$flop findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_$position"]
      $q connect $previous
    }
    incr position
  }

  # the port's tie-off gives way to a buffer from the chain's last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  set pin [$scan_out getBBox]
  $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain from scan_in\[$chain\] through [llength $order] flops to scan_out\[$chain\]"
}

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

# supplies of the new buffers
global_connect
