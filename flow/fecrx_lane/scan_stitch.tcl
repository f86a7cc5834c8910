# Lane partition scan chains

source flow/fecrx_lane/setup.tcl
source flow/fecrx_lane/checks.tcl
source flow/scan_chains.tcl
read_lane_database place_detail

set block [ord::get_db_block]

# Find the lane clock as the output of the mux that lane_fclk enters
set mux [[lindex [[[$block findBTerm lane_fclk] getNet] getITerms] 0] getInst]
set lane_clock {}
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} { set lane_clock [$iterm getNet] }
}
set core_clock [[$block findBTerm core_clk] getNet]
puts "scan: lane tree starts at [$mux getName] on net [$lane_clock getName]"

# Sort the scan flops by the tree that clocks them
lassign [flops_by_tree [list $lane_clock $core_clock]] lane_flops core_flops
puts "scan: [llength $lane_flops] flops on the lane tree, [llength $core_flops] on the core tree"

# Give the lane tree one chain and split the core flops into three
set chains [list [grouped_order $lane_flops] {*}[split_order [grouped_order $core_flops] 3]]
set chains [lmap order $chains {move_first_stage $order}]

set test_mode [[$block findBTerm test_mode] getNet]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  stitch_chain [lindex $chains $chain] $chain $test_mode BUFx2_ASAP7_75t_R
}
report_chains $chains 0 build/fecrx_lane/reports/scan_chains.txt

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
