# fecrx scan chains

source $::env(FECRX_ROOT)/flow/fecrx/setup.tcl
source $root/flow/scan_chains.tcl
read_stage 3_3_placed
set block [ord::get_db_block]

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

swap_scan_flops $scan_enable 0

# sort the flops by tree
set core_clock [[$block findBTerm core_clk] getNet]
set ring_mux [$block findInst u_ring_stage.u_clock_mux.u_mux]
set ring_clock [[$ring_mux findITerm Y] getNet]
lassign [flops_by_tree [list $core_clock $ring_clock]] core_flops ring_flops
puts "scan: [llength $core_flops] flops on the core tree, [llength $ring_flops] behind the ring clock mux"

# split the core flops into four chains
set chain_count 4
set chains [split_order [grouped_order $core_flops] $chain_count]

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

# Append the ring stage to that chain behind one lockup latch.
set ring_order [move_first_stage [serpentine $ring_flops]]
lset chains $ring_chain [concat [lindex $chains $ring_chain] $ring_order]
set chains [lmap order $chains {move_first_stage $order}]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  stitch_chain [lindex $chains $chain] [expr {16 + $chain}] $test_mode BUFx4_ASAP7_75t_R
}
puts "scan: $lockups lockup latches"

report_chains $chains 16 $build/reports/scan_chains.txt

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
