# Lane partition scan chains

source flow/fecrx_lane/setup.tcl
source flow/fecrx_lane/checks.tcl
read_lane_database place_detail

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Find the lane clock as the output of the mux that lane_fclk enters
set mux [[lindex [[[$block findBTerm lane_fclk] getNet] getITerms] 0] getInst]
set lane_clock {}
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} { set lane_clock [$iterm getNet] }
}
set core_clock [[$block findBTerm core_clk] getNet]
puts "scan: lane tree starts at [$mux getName] on net [$lane_clock getName]"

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

# Sort the scan flops by the tree that clocks them
set lane_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq $lane_clock} {
    lappend lane_flops $inst
  } elseif {$root eq $core_clock} {
    lappend core_flops $inst
  } else {
    error "scan: [$inst getName] is clocked from [$root getName], which is neither tree"
  }
}
puts "scan: [llength $lane_flops] flops on the lane tree, [llength $core_flops] on the core tree"

# Order flops as a serpentine through horizontal bands of ten rows, west to
# east in even bands and back in odd ones
set band [expr {round(2.7 * $micron)}]
proc serpentine {flops} {
  global band
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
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

# Split the core flops into three chains of nearly equal length
set chains [list [grouped_order $lane_flops]]
set core_order [grouped_order $core_flops]
set core_chains 3
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {(($chain + 1) * [llength $core_order]) / $core_chains}]
  lappend chains [lrange $core_order $start [expr {$end - 1}]]
  set start $end
}

# Move a synchronizer's first stage off the end of a chain, because its output
# must reach nothing but the second stage and the next scan input
proc synchronizer_first_stage {inst} {
  string match {*.stage1*} [$inst getName]
}
set fixed {}
foreach order $chains {
  set last [expr {[llength $order] - 1}]
  set index $last
  while {$index > 0 && [synchronizer_first_stage [lindex $order $index]]} {
    incr index -1
  }
  if {$index != $last} {
    set order [linsert [lreplace $order $index $index] end [lindex $order $index]]
  }
  lappend fixed $order
}
set chains $fixed

# Place a new cell at a point, to be legalized later
proc new_cell {master_name name x y} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Keep the new cells inside the core
set core [$block getCoreArea]
proc inside_core {x y} {
  global core
  list [expr {max([$core xMin], min([$core xMax] - 2000, $x))}] [expr {max([$core yMin], min([$core yMax] - 300, $y))}]
}

set test_mode [[$block findBTerm test_mode] getNet]
set tie_net ""

# Stitch each chain from QN to the next SI
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    set flop [lindex $order $index]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect [[$previous findITerm QN] getNet]
  }

  # Buffer scan_in at its pin and gate it with test_mode ahead of the first flop
  set first [lindex $order 0]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  lassign [inside_core {*}[pin_centre $scan_in]] x y
  set buffer [new_cell BUFx2_ASAP7_75t_R scan_in_buffer_$chain $x $y]
  [$buffer findITerm A] connect [$scan_in getNet]
  set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $buffered
  lassign [cell_centre $first] x y
  set gate [new_cell AND2x2_ASAP7_75t_R scan_in_gate_$chain $x $y]
  [$gate findITerm A] connect $buffered
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block scan_in_gated_$chain]
  [$gate findITerm Y] connect $gated
  set si [$first findITerm SI]
  $si disconnect
  $si connect $gated

  # Gate the last QN with test_mode into the scan_out port buffer, in place of the tie
  set last [lindex $order end]
  set port_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  set input [$port_buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  lassign [cell_centre $last] x y
  set gate [new_cell AND2x2_ASAP7_75t_R scan_out_gate_$chain $x $y]
  [$gate findITerm A] connect [[$last findITerm QN] getNet]
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm Y] connect $gated
  $input connect $gated
}

# Remove the tie that held scan_out at 0, once nothing reads it
if {$tie_net ne "" && [llength [$tie_net getITerms]] == 1} {
  set tie [[$tie_net getFirstOutput] getInst]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
  puts "scan: scan_out tie removed"
}

# Check every chain by walking it back from its scan_out gate to its scan_in gate
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set expected [lindex $order end]
  for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
    set flop [lindex $order $index]
    set driver [[[$flop findITerm SI] getNet] getFirstOutput]
    if {[$driver getInst] ne [lindex $order [expr {$index - 1}]] || [[$driver getMTerm] getName] ne "QN"} {
      error "scan: chain $chain breaks at [$flop getName]"
    }
  }
  set driver [[[[lindex $order 0] findITerm SI] getNet] getFirstOutput]
  if {[[$driver getInst] getName] ne "scan_in_gate_$chain"} {
    error "scan: chain $chain does not start at scan_in\[$chain\]"
  }
}

# Write the chain report
file mkdir build/fecrx_lane/reports
set report [open build/fecrx_lane/reports/scan_chains.txt w]
puts $report [format "%-6s %-5s %7s  %-s" chain tree length "first flop, last flop"]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set tree [expr {$chain == 0 ? "lane" : "core"}]
  set wire 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    lassign [cell_centre [lindex $order [expr {$index - 1}]]] x0 y0
    lassign [cell_centre [lindex $order $index]] x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  puts $report [format "%-6d %-5s %7d  %s, %s" $chain $tree [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts [format "scan: chain %d on the %s tree, %d flops, %.0f um of stitch wire" \
    $chain $tree [llength $order] [expr {double($wire) / $micron}]]
}
close $report

# Legalize the new gates
detailed_placement
check_legal_placement

# Repair the scan enable and the scan ports in shift, where they switch
read_checked_sdc flow/fecrx_lane/shift.sdc
set_lane_parasitics
estimate_parasitics -placement
repair_design
detailed_placement
check_legal_placement
check_supplies

write_db build/fecrx_lane/scan_stitch.odb
