# Each block chain runs from scan_in[i] through a segment of the top's flops into the partition
# chain that scan_in[i] feeds in the netlist, and on through the second partition chain to
# scan_out[i]. The top's clk flops are cut into one strip of the spine for each chain, in the
# order of the chains' partition pins from west to east. The pclk flops lead the segment of
# the chain nearest them, behind a lockup latch on pclk.
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock port that reaches a pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net "NULL"
    foreach name {CLK A} {
      set input [$driver findITerm $name]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

# The net that carries a flop's output, made if the output is open.
proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $q connect $net
  }
  return [$q getNet]
}

# Flops ordered in strips 20 um tall, alternately west and east, from the strip farthest
# from the target point to the nearest.
proc serpentine {insts target_y} {
  set rows {}
  foreach inst $insts {
    lassign [location $inst] x y
    dict lappend rows [expr {int(abs($y - $target_y) / (20.0 * [[ord::get_db_block] getDbUnitsPerMicron]))}] [list $x $inst]
  }
  set order {}
  set east 1
  foreach band [lsort -integer -decreasing [dict keys $rows]] {
    set row [lsort -real -index 0 [dict get $rows $band]]
    if {!$east} {
      set row [lreverse $row]
    }
    foreach pair $row {
      lappend order [lindex $pair 1]
    }
    set east [expr {!$east}]
  }
  return $order
}

# the chains' partition pins
# Placement may have buffered the port's net, so the search follows buffers and inverter
# pairs to the pin.
proc partition_pin {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      return $iterm
    }
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} $master]} {
      set found [partition_pin [[$inst findITerm [expr {[string match *_buf_* $master] ? "X" : "Y"}]] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
set entries {}
for {set i 0} {$i < $chains} {incr i} {
  set pin [partition_pin [[$block findBTerm "scan_in\[$i\]"] getNet]]
  if {$pin eq ""} {
    error "stitch: scan_in\[$i\] reaches no partition pin"
  }
  set box [$pin getBBox]
  lappend entries [list $i [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin [$pin getNet]]
}

# the top's flops by clock
set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $flops $source]} {
    error "stitch: [$inst getName] is clocked by '$source'"
  }
  dict lappend flops $source $inst
}

# synchronizer stages
# A first stage must feed its second stage and nothing else, in every mode. Its scan output
# therefore goes straight to its own second stage, which takes the same net on D and SCD; a
# first stage at the end of a segment would feed the lockup latch or a partition pin.
# Timing-driven placement may have buffered the net between the stages, and placed them in
# different strips, so a second stage joins the segment of its first.
proc second_stage {inst} {
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [[$load getMaster] findMTerm SCD] ne "NULL"} {
        return $load
      }
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm X] getNet]
      }
    }
  }
  error "stitch: [$inst getName] drives no scan flop on D"
}
proc follow_first_stages {order} {
  set paired 0
  foreach inst [lsearch -all -inline -not $order lockup] {
    if {![string match $::env(SYNC_FIRST_STAGES) [$inst getName]]} {
      continue
    }
    set second [second_stage $inst]
    set at [lsearch -exact $order $second]
    if {$at < 0} {
      error "stitch: [$second getName] is not in the segment of [$inst getName]"
    }
    set order [lreplace $order $at $at]
    set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
    incr paired
  }
  return [list $order $paired]
}

# strips of the spine, one for each chain
set core_flops [lsort -real -index 1 [lmap inst [dict get $flops clk] { list $inst [lindex [location $inst] 0] }]]
set entries [lsort -real -index 1 $entries]
set per_chain [expr {double([llength $core_flops]) / $chains}]
set segments {}
for {set k 0} {$k < $chains} {incr k} {
  set first [expr {int(round($k * $per_chain))}]
  set last [expr {int(round(($k + 1) * $per_chain)) - 1}]
  dict set segments [lindex $entries $k 0] [lmap pair [lrange $core_flops $first $last] { lindex $pair 0 }]
}

# synchronizers' second stages
dict for {chain insts} $segments {
  foreach inst $insts {
    if {![string match $::env(SYNC_FIRST_STAGES) [$inst getName]]} {
      continue
    }
    set second [second_stage $inst]
    dict for {other other_insts} $segments {
      set at [lsearch -exact $other_insts $second]
      if {$other != $chain && $at >= 0} {
        dict set segments $other [lreplace $other_insts $at $at]
        dict lappend segments $chain $second
      }
    }
  }
}

# the chain that takes the pclk flops
set apb_flops [dict get $flops pclk]
set apb_chain ""
if {[llength $apb_flops]} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $apb_flops {
    lassign [location $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set apb_x [expr {$sum_x / [llength $apb_flops]}]
  set apb_y [expr {$sum_y / [llength $apb_flops]}]
  set best ""
  dict for {chain insts} $segments {
    foreach inst $insts {
      lassign [location $inst] x y
      set distance [expr {abs($x - $apb_x) + abs($y - $apb_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set apb_chain $chain
      }
    }
  }
}

# stitching
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set report [open $::env(OUT)/scan_chains.txt w]
foreach entry $entries {
  lassign $entry chain pin_x pin_y pin port_net
  set order [serpentine [dict get $segments $chain] $pin_y]
  lassign [follow_first_stages $order] order paired
  if {$chain eq $apb_chain} {
    lassign [follow_first_stages [serpentine $apb_flops $pin_y]] apb_order apb_paired
    incr paired $apb_paired
    set order [concat $apb_order [list lockup] $order]
  }

  $pin disconnect
  set net $port_net
  set length 0
  set previous ""
  foreach inst $order {
    if {$inst eq "lockup"} {
      # The latch is open while pclk is low, so the last pclk flop's data waits for the
      # rising clk edge that follows the rising pclk edge.
      set last_apb [lindex $apb_order end]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
      lassign [location $last_apb] x y
      $latch setLocation $x $y
      $tie setLocation $x $y
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$last_apb findITerm CLK] getNet]
      set tie_net [odb::dbNet_create $block "scan_lockup_high_$chain"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set net [odb::dbNet_create $block "scan_lockup_out_$chain"]
      [$latch findITerm Q] connect $net
      puts $report "chain $chain lockup [$latch getName]"
      continue
    }
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
    lassign [location $inst] x y
    if {$previous ne ""} {
      lassign $previous px py
      set length [expr {$length + abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
    puts $report "chain $chain [$inst getName]"
  }
  $pin connect $net
  lassign $previous px py
  set length [expr {$length + abs($pin_x - $px) + abs($pin_y - $py)}]
  set count [llength [lsearch -all -inline -not $order lockup]]
  puts "stitch: chain $chain has $count top flops ending at [[$pin getInst] getName]/[[$pin getMTerm] getName], about [expr {round($length / 1000.0)}] um of chain wire,\
    $paired synchronizers shifting into their own second stage"
}
close $report
