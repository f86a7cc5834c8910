# fecrx global routing

source $::env(FECRX_ROOT)/flow/fecrx/corners.tcl
source $root/flow/fecrx/slack.tcl
read_stage 4_4_shift
set ::clock_tree_built 1
read_constraints $root/flow/fecrx/func.sdc
set_parasitics
set block [ord::get_db_block]
set report_dir $build/reports

# Signals run on M2 to M7 and leave M8 and M9 to the power mesh. M1 holds
# only the cells' own pins. The partitions block M1 to M5 and the SRAMs M1
# to M4, so the transmit nets that cross them go up to M6 and M7.
set_routing_layers -signal M2-M7 -clock M4-M7

# global route, which stops on any overflow
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_slack global_route

# Leave the partitions' paths out of repair while their view predates their
# clock tree, as the clock tree stage does.
set channel [open $::env(LANE_LIB)]
set stale_view [regexp {pin\("core_clk"\).*?max_clock_tree_path;.*?values\("([\d.]+)"\)} [read $channel] -> liberty_insertion]
close $channel
set channel [open $::env(LANE_CLOCKS)]
regexp -line {^clocks: core core_clk slow insertion ([\d.]+) ps} [read $channel] -> lane_insertion
close $channel
set stale_view [expr {$stale_view && $liberty_insertion > 1.5 * $lane_insertion}]
if {$stale_view} {
  set lane_inputs [get_pins -of_objects [get_cells u_lane*] -filter "direction == input"]
  set lane_outputs [get_pins -of_objects [get_cells u_lane*] -filter "direction == output"]
  set_false_path -to $lane_inputs
  set_false_path -through $lane_outputs
  puts "timing: paths to and from the partitions left out of repair on the stale view"
}
report_slack global_route_top

# Repair what the routed wires changed, and route those nets again. The ring
# stage's clock mux stays as it is, as in the clock tree stage.
set_dont_touch [get_cells u_ring_stage.u_clock_mux.u_mux]
global_route -start_incremental

# Extracted wires run up to a fifth slower than the global route's estimate,
# so slew is repaired with that much in hand. Case analysis is lifted from
# scan_en and test_mode for this, as in the placement repair, or their trees
# keep the wires that routing lengthened. Run signoff-4 kept it on test_mode
# and ended 3.2 ps over the slew limit at the ring stage's clock mux, 230 um
# from its driver. The mux's dont_touch also bars a buffer ahead of its
# select pin (RSZ-3006), so it is lifted for the slew repair alone, and the
# stage stops if the repair changed the mux.
set ring_mux [get_cells u_ring_stage.u_clock_mux.u_mux]
set ring_mux_master [get_property $ring_mux ref_name]
unset_dont_touch $ring_mux
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_dont_touch $ring_mux
if {[get_property $ring_mux ref_name] ne $ring_mux_master} {
  error "repair changed the ring stage's clock mux to [get_property $ring_mux ref_name]"
}
# The extracted wires cost the top's worst paths another 20 ps against this
# estimate, so setup is repaired with that margin.
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10000
# Hold from the partitions' outputs reads better here than it is, and the
# registers that those paths reach get 20 ps more hold uncertainty for the
# repair. On the routed top of run top-dev-4 the hold of these 2,660
# endpoints at FF came out up to 18.7 ps worse than this estimate had it
# (median 2.2 ps), measured against flat timing with the partition's wires
# joined to the top's, while the routed top with the partition's view stayed
# within 3.1 ps of flat timing. The view therefore needs no allowance of its
# own, and 20 ps leaves at least 11 ps of flat hold after the repair's 10 ps
# margin, above release 1.0's +6.1 ps at FF.
set lane_outputs [get_pins -of_objects [get_cells u_lane*] -filter "direction == output"]
set lane_captures {}
foreach path [find_timing_paths -through $lane_outputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [$path pin]]
  if {[llength $cell] == 1 && [$path slack] < 120e-12} {
    dict set lane_captures [get_full_name $cell] $cell
  }
}
set capture_clocks [get_pins -of_objects [dict values $lane_captures] -filter "name == CLK"]
puts "timing: [llength $capture_clocks] registers behind the partitions get 20 ps more hold uncertainty"

# The extra uncertainty is meant for the data inputs alone, so the scan
# inputs of those registers are left out of that repair and repaired with
# the others after it. Clock gates among them have no scan input.
set scan_captures [get_cells -filter "ref_name =~ SDFH*" [dict values $lane_captures]]
set_disable_timing -from CLK -to SI $scan_captures
set_clock_uncertainty -hold 30 $capture_clocks
allow_hold_delay_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_clock_uncertainty -hold 10 $capture_clocks
unset_disable_timing -from CLK -to SI $scan_captures
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
# Scan links lose more hold between this estimate and the routed top than
# data paths do: on the routed top of run top-dev-2, 38 of the 40 endpoints
# under 8 ps of hold at FF were scan inputs, most of them links between
# copies of one split clock gate, where this stage had left no endpoint
# under +7.8 ps (run top-grt-40); the worst ended at -1.5 ps. The scan inputs are therefore repaired once more with
# 18 ps, with the data inputs' hold checks disabled for that repair.
set scan_registers [get_cells -filter "ref_name =~ SDFH*" *]
set_disable_timing -from CLK -to D $scan_registers
repair_timing -hold -hold_margin 18 -max_buffer_percent 5
unset_disable_timing -from CLK -to D $scan_registers
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_slack repaired_top
if {$stale_view} {
  unset_path_exceptions -to $lane_inputs
  unset_path_exceptions -through $lane_outputs
}
estimate_parasitics -global_routing
report_slack repaired

# Measure the transmit links by layer on the global route: the nets into
# and out of the second row, and the port nets.
set tx_nets {}
foreach inst [$block getInsts] {
  if {![string match {u_tx_pipe.txb_out*} [$inst getName]]} continue
  foreach pin {D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { dict set tx_nets [$net getName] $net }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match {txb_out*} [$bterm getName]]} { dict set tx_nets [$bterm getName] [$bterm getNet] }
}
set tx_layers {}
foreach net [dict values $tx_nets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr tx_layers [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
}
puts "route: [dict size $tx_nets] transmit nets"
dict for {layer length} $tx_layers {
  puts [format "route: transmit links, %s guides %.0f um" $layer [ord::dbu_to_microns $length]]
}
save_stage 5_1_grt

