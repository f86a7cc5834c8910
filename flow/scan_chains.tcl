# Scan chain procedures

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place a new cell at a point, to be legalized later
proc new_cell {master_name name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Keep a point for a new cell inside the core
proc inside_core {x y} {
  set core [[ord::get_db_block] getCoreArea]
  list [expr {max([$core xMin], min([$core xMax] - 2000, $x))}] [expr {max([$core yMin], min([$core yMax] - 300, $y))}]
}

# Swap each DFFHQN for the SDFH of its drive and flavour under the same name,
# orientation and place. The swap is done in odb because scan_replace crashes
# on this kit. With tie_si set, SI is tied to the flop's own QN until the
# chains are stitched, which gives QN the load of its later chain connection.
proc swap_scan_flops {scan_enable tie_si} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set others {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
      if {[[$inst getMaster] isSequential] && ![string match ICG* $master_name] && ![[$inst getMaster] isBlock]} {
        lappend others "[$inst getName] ($master_name)"
      }
      continue
    }
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    if {$placed} {
      $flop setOrient $orientation
      $flop setLocation {*}$location
      $flop setPlacementStatus PLACED
    }
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $data
    if {$output ne "NULL"} {
      [$flop findITerm QN] connect $output
      if {$tie_si} {
        [$flop findITerm SI] connect $output
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"

  # stop on a register without a scan twin
  if {[llength $others] > 0} {
    puts [join $others \n]
    error "scan: [llength $others] registers have no scan twin"
  }
}

# Trace a clock net up through clock gates to the net that roots its tree
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm CLK] getNet]
  }
}

# Sort the scan flops into one list for each tree root, in database order
proc flops_by_tree {roots} {
  set trees {}
  foreach root $roots {
    dict set trees $root {}
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $trees $root]} {
      error "scan: [$inst getName] is clocked from [$root getName], which roots no chain"
    }
    dict lappend trees $root $inst
  }
  return [lmap root $roots {dict get $trees $root}]
}

# Order flops as a serpentine through bands of ten rows, west to east in even
# bands and back in odd ones
proc serpentine {flops} {
  set band [expr {round(2.7 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $flops {
    lassign [cell_centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Keep the flops of each clock net together, one serpentine a net, so that
# only a few links cross between gated branches of a tree and need hold buffers
proc grouped_order {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order {}
  foreach name [lsort -dictionary [dict keys $groups]] {
    lappend order {*}[serpentine [dict get $groups $name]]
  }
  return $order
}

# Split an order into chains of nearly equal length
proc split_order {order count} {
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {(($chain + 1) * [llength $order]) / $count}]
    lappend chains [lrange $order $start [expr {$end - 1}]]
    set start $end
  }
  return $chains
}

# Move a synchronizer's first stage off the end of a chain, because its output
# must reach nothing but the second stage and the next scan input
proc move_first_stage {order} {
  set last [expr {[llength $order] - 1}]
  set index $last
  while {$index > 0 && [string match {*.stage1*} [[lindex $order $index] getName]]} {
    incr index -1
  }
  if {$index != $last} {
    set order [linsert [lreplace $order $index $index] end [lindex $order $index]]
  }
  return $order
}

# Stitch QN to the next SI. Between two trees the link passes a lockup latch
# on the clock of the launching flop, which holds the bit for half a cycle.
set lockups 0
proc stitch {from to} {
  global lockups
  set block [ord::get_db_block]
  set net [[$from findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_link_[$from getId]"]
    [$from findITerm QN] connect $net
  }
  set from_clock [[$from findITerm CLK] getNet]
  if {[clock_root $from_clock] ne [clock_root [[$to findITerm CLK] getNet]]} {
    lassign [cell_centre $to] x y
    set latch [new_cell DLLx1_ASAP7_75t_L scan_lockup_$lockups $x $y]
    [$latch findITerm CLK] connect $from_clock
    [$latch findITerm D] connect $net
    set net [odb::dbNet_create $block scan_lockup_${lockups}_net]
    [$latch findITerm Q] connect $net
    incr lockups
  }
  set si [$to findITerm SI]
  $si disconnect
  $si connect $net
}

# Gate a net with test_mode at a flop and return the gated net
proc test_mode_gate {side port net test_mode flop} {
  lassign [cell_centre $flop] x y
  set gate [new_cell AND2x2_ASAP7_75t_R ${side}_gate_$port $x $y]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create [ord::get_db_block] ${side}_gated_$port]
  [$gate findITerm Y] connect $gated
  return $gated
}

# Stitch a chain from scan_in[port] to scan_out[port], with both ports gated
# by test_mode
proc stitch_chain {order port test_mode input_buffer} {
  set block [ord::get_db_block]
  for {set index 1} {$index < [llength $order]} {incr index} {
    stitch [lindex $order [expr {$index - 1}]] [lindex $order $index]
  }

  # buffer scan_in at its pin and gate it ahead of the first flop
  set first [lindex $order 0]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set port_net [$scan_in getNet]
  lassign [inside_core {*}[pin_centre $scan_in]] x y
  set buffer [new_cell $input_buffer scan_in_buffer_$port $x $y]
  [$buffer findITerm A] connect $port_net
  set buffered [odb::dbNet_create $block scan_in_buffered_$port]
  [$buffer findITerm Y] connect $buffered
  set si [$first findITerm SI]
  $si disconnect
  $si connect [test_mode_gate scan_in $port $buffered $test_mode $first]

  # Feed the scan_out port buffer with the last QN gated by test_mode, in
  # place of its tie, and remove the tie once nothing else reads it.
  set last [lindex $order end]
  set port_buffer [[[[$block findBTerm "scan_out\[$port\]"] getNet] getFirstOutput] getInst]
  set input [$port_buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[$tie_net getFirstOutput] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan: scan_out\[$port\] was driven from [$tie getName], not a tie"
    }
    puts "scan: tie [$tie getName] on scan_out\[$port\] removed"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  set last_net [[$last findITerm QN] getNet]
  if {$last_net eq "NULL"} {
    set last_net [odb::dbNet_create $block scan_last_$port]
    [$last findITerm QN] connect $last_net
  }
  $input connect [test_mode_gate scan_out $port $last_net $test_mode $last]
}

# Walk every chain back from its scan_out gate to its scan_in gate, through
# any lockup latch, check it against its order and write the chain report.
# Chain n runs between the ports first_port + n.
proc report_chains {chains first_port path} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  file mkdir [file dirname $path]
  set report [open $path w]
  puts $report [format "%-6s %-8s %-9s %7s %7s %9s  %s" chain scan_in scan_out flops lockups wire_um "first flop, last flop"]
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    set port [expr {$first_port + $chain}]
    set flop [[[[[$block findInst scan_out_gate_$port] findITerm A] getNet] getFirstOutput] getInst]
    set walked 1
    set latches 0
    set wire 0
    while {1} {
      set driver [[[$flop findITerm SI] getNet] getFirstOutput]
      set inst [$driver getInst]
      if {[string match DLL* [[$inst getMaster] getName]]} {
        set driver [[[$inst findITerm D] getNet] getFirstOutput]
        set inst [$driver getInst]
        incr latches
      }
      if {[$inst getName] eq "scan_in_gate_$port"} break
      if {[[$driver getMTerm] getName] ne "QN" || ![string match SDFH* [[$inst getMaster] getName]]} {
        error "scan: chain $port breaks at [$flop getName]"
      }
      lassign [cell_centre $inst] x0 y0
      lassign [cell_centre $flop] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
      set flop $inst
      incr walked
    }
    if {$walked != [llength $order] || $flop ne [lindex $order 0]} {
      error "scan: chain $port walks $walked flops back from scan_out, not [llength $order]"
    }
    if {[string match {*.stage1*} [[lindex $order end] getName]]} {
      error "scan: chain $port ends on a synchronizer's first stage"
    }
    puts $report [format "%-6d %-8s %-9s %7d %7d %9.0f  %s, %s" $chain "\[$port\]" "\[$port\]" [llength $order] \
      $latches [expr {double($wire) / $micron}] [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts [format "scan: chain %d from scan_in\[%d\] to scan_out\[%d\], %d flops, %d lockup latches, %.0f um of stitch wire" \
      $chain $port $port [llength $order] $latches [expr {double($wire) / $micron}]]
  }
  close $report
}
