# fecrx scan chains

source $::env(FECRX_ROOT)/flow/fecrx/setup.tcl
read_stage 3_3_placed
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Return the net that a port's input buffer drives, or the port net if it has no buffer.
proc port_inside {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}
set scan_enable [port_inside scan_en]
set test_mode [port_inside test_mode]
puts "scan: scan enable on [$scan_enable getName], test_mode on [$test_mode getName]"

# Swap each DFFHQN for the SDFH of its drive and flavour in odb, under the same
# name and place, because scan_replace crashes on this kit. The wider scan
# flops are legalized after stitching.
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
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  $flop setOrient $orientation
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  if {$output ne "NULL"} {
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"
if {[llength $others] > 0} {
  puts [join $others \n]
  error "scan: [llength $others] registers have no scan twin"
}

# Follow a clock net up through clock gates to the net that roots its tree.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm CLK] getNet]
  }
}

# sort the flops by tree
set core_clock [[$block findBTerm core_clk] getNet]
set ring_mux [$block findInst u_ring_stage.u_clock_mux.u_mux]
set ring_clock [[$ring_mux findITerm Y] getNet]
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set tree [clock_root [[$inst findITerm CLK] getNet]]
  if {$tree eq $core_clock} {
    lappend core_flops $inst
  } elseif {$tree eq $ring_clock} {
    lappend ring_flops $inst
  } else {
    error "scan: [$inst getName] is clocked from [$tree getName], which is neither tree"
  }
}
puts "scan: [llength $core_flops] flops on the core tree, [llength $ring_flops] behind the ring clock mux"

# Order flops as a serpentine through bands of ten rows, west to east in even
# bands and back in odd ones.
proc serpentine {flops} {
  global micron
  set band [expr {round(2.7 * $micron)}]
  set keyed {}
  foreach inst $flops {
    lassign [cell_centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Keep each gated branch of the core tree together, so that few links cross
# between branches.
proc grouped_order {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {name members} $groups {
    lappend keyed [list [expr {$name eq "core_clk" ? 0 : 1}] $name $members]
  }
  set order {}
  foreach entry [lsort -index 1 [lsort -integer -index 0 $keyed]] {
    lappend order {*}[serpentine [lindex $entry 2]]
  }
  return $order
}

# split the core flops into four chains
set chain_count 4
set core_order [grouped_order $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {(($chain + 1) * [llength $core_order]) / $chain_count}]
  lappend chains [lrange $core_order $start [expr {$end - 1}]]
  set start $end
}

# Move a synchronizer's first stage off the end of a chain, because its output
# may reach only the second stage and the next scan input.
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

# Find the chain that ends nearest the ring stage.
lassign [cell_centre $ring_mux] ring_x ring_y
set ring_chain 0
set best inf
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [cell_centre [lindex $chains $chain end]] x y
  set distance [expr {abs($x - $ring_x) + abs($y - $ring_y)}]
  if {$distance < $best} {
    set best $distance
    set ring_chain $chain
  }
}

# Place a new cell at a point, to be legalized later.
proc new_cell {master_name name x y} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Keep new cells inside the core.
set core [$block getCoreArea]
proc inside_core {x y} {
  global core
  list [expr {max([$core xMin], min([$core xMax] - 2000, $x))}] [expr {max([$core yMin], min([$core yMax] - 300, $y))}]
}

# Stitch QN to the next SI. Between two trees the link passes a lockup latch
# on the clock of the launching flop, which holds the bit for half a cycle.
set lockups 0
proc stitch {from to} {
  global block lockups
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

# Append the ring stage to that chain behind one lockup latch.
set ring_order [move_first_stage [serpentine $ring_flops]]
lset chains $ring_chain [concat [lindex $chains $ring_chain] $ring_order]
set chains [lmap order $chains {move_first_stage $order}]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set port [expr {16 + $chain}]
  for {set index 1} {$index < [llength $order]} {incr index} {
    stitch [lindex $order [expr {$index - 1}]] [lindex $order $index]
  }

  # buffer scan_in and gate it with test_mode
  set first [lindex $order 0]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set port_net [$scan_in getNet]
  lassign [inside_core {*}[pin_centre $scan_in]] x y
  set buffer [new_cell BUFx4_ASAP7_75t_R scan_in_buffer_$port $x $y]
  [$buffer findITerm A] connect $port_net
  set buffered [odb::dbNet_create $block scan_in_buffered_$port]
  [$buffer findITerm Y] connect $buffered
  lassign [cell_centre $first] x y
  set gate [new_cell AND2x2_ASAP7_75t_R scan_in_gate_$port $x $y]
  [$gate findITerm A] connect $buffered
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block scan_in_gated_$port]
  [$gate findITerm Y] connect $gated
  set si [$first findITerm SI]
  $si disconnect
  $si connect $gated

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
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  set last_net [[$last findITerm QN] getNet]
  if {$last_net eq "NULL"} {
    set last_net [odb::dbNet_create $block scan_last_$port]
    [$last findITerm QN] connect $last_net
  }
  lassign [cell_centre $last] x y
  set gate [new_cell AND2x2_ASAP7_75t_R scan_out_gate_$port $x $y]
  [$gate findITerm A] connect $last_net
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block scan_out_gated_$port]
  [$gate findITerm Y] connect $gated
  $input connect $gated
}
puts "scan: $lockups lockup latches"

# Walk every chain back from its scan_out gate to its scan_in gate, through
# any lockup latch, and count its flops.
proc scan_source {flop} {
  set driver [[[$flop findITerm SI] getNet] getFirstOutput]
  set inst [$driver getInst]
  if {[string match DLL* [[$inst getMaster] getName]]} {
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    set inst [$driver getInst]
  }
  return $driver
}
set report_dir $build/reports
file mkdir $report_dir
set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %-8s %-9s %7s %7s %9s  %s" chain scan_in scan_out flops lockups wire_um "first flop, last flop"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set port [expr {16 + $chain}]
  set output_driver [[[[$block findInst scan_out_gate_$port] findITerm A] getNet] getFirstOutput]
  set flop [$output_driver getInst]
  set walked 1
  set wire 0
  while {1} {
    set driver [scan_source $flop]
    set inst [$driver getInst]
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
  set chain_lockups [expr {$chain == $ring_chain ? $lockups : 0}]
  puts $report [format "%-6d %-8s %-9s %7d %7d %9.0f  %s, %s" $chain "\[$port\]" "\[$port\]" [llength $order] \
    $chain_lockups [expr {double($wire) / $micron}] [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts [format "scan: chain %d from scan_in\[%d\] to scan_out\[%d\], %d flops, %d lockup latches, %.0f um of stitch wire" \
    $chain $port $port [llength $order] $chain_lockups [expr {double($wire) / $micron}]]
}
close $report

# legalize the wider flops and the new cells
detailed_placement
check_placement -verbose

# Repair the scan enable and the scan ports in shift, where they switch.
# The slew repair skips nets under case analysis, which would leave test_mode
# unbuffered to the scan gates across the die, so it is lifted for the repair.
read_constraints $root/flow/fecrx/shift.sdc
set_parasitics
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 1 [get_ports test_mode]
detailed_placement
check_placement -verbose

global_connect
save_stage 4_1_scan
