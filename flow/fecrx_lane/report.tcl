# Lane partition final reports

source flow/fecrx_lane/setup.tcl
source flow/fecrx_lane/checks.tcl
source flow/fecrx_lane/clocks.tcl
read_lane_database final
set mode $::env(LANE_MODE)
set ::clock_tree_built 1
read_checked_sdc flow/fecrx_lane/$mode.sdc

# Read the extracted parasitics at both corners
read_spef -corner slow build/fecrx_lane/final.spef
read_spef -corner fast build/fecrx_lane/final.spef

# Print setup and hold WNS, TNS and failing endpoints at each corner, in ps
foreach corner {slow fast} {
  foreach check {max min} {
    # Read the worst slack before the next search frees its path
    set worst [find_timing_paths -sort_by_slack -group_path_count 1 -corner $corner -path_delay $check]
    set worst_slack [[lindex $worst 0] slack]
    set failing [find_timing_paths -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
      -corner $corner -path_delay $check]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [$path slack]}]
    }
    set name [dict get {max setup min hold} $check]
    puts [format "report: %s %s %s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $mode $corner $name \
      [expr {$worst_slack * 1e12}] [expr {$total * 1e12}] [llength $failing]]
  }
}

# Report paths, insertion and skew
set prefix build/fecrx_lane/reports/final_$mode
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout slew cap} -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 > ${prefix}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
set flop_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"]
if {$mode eq "func"} {
  set capture_clocks [get_pins -of_objects [get_cells u_capture.*] -filter "name == CLK"]
  report_insertion capture lane_fclk $capture_clocks
  report_insertion lane lane_fclk $flop_clocks
}
report_insertion all core_clk $flop_clocks
