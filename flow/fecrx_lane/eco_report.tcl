# Lane partition ECO reports

source flow/fecrx_lane/setup.tcl
source flow/fecrx_lane/checks.tcl
source flow/fecrx_lane/clocks.tcl
read_lane_database eco
set mode $::env(LANE_MODE)
set ::clock_tree_built 1
read_checked_sdc flow/fecrx_lane/$mode.sdc

# Read the extracted parasitics of the ECO at both corners
read_spef -corner slow build/fecrx_lane/eco.spef
read_spef -corner fast build/fecrx_lane/eco.spef

# Print setup and hold WNS at each corner and count the slew violations
foreach corner {slow fast} {
  foreach check {max min} {
    set worst [find_timing_paths -sort_by_slack -group_path_count 1 -corner $corner -path_delay $check]
    set name [dict get {max setup min hold} $check]
    puts [format "eco: %s %s %s WNS %.1f ps at %s" $mode $corner $name \
      [expr {[[lindex $worst 0] slack] * 1e12}] [get_full_name [[lindex $worst 0] pin]]]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set text [sta::redirect_string_end]
  puts "eco: $mode $corner [regexp -all {VIOLATED} $text] pins over the slew limit"
}

# Report insertion and skew
set flop_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"]
if {$mode eq "func"} {
  set capture_clocks [get_pins -of_objects [get_cells u_capture.*] -filter "name == CLK"]
  set entry_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" u_fifo.g_entry*] -filter "name == CLK"]
  report_insertion capture lane_fclk $capture_clocks
  report_insertion entries lane_fclk $entry_clocks
  report_insertion lane lane_fclk $flop_clocks

  # Read the forwarded clock again at nominal delay, as sign-off's port-skew
  # check and the flat timing do, then restore the 5% derates
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  report_insertion "nominal capture" lane_fclk $capture_clocks
  report_insertion "nominal entries" lane_fclk $entry_clocks
  report_insertion "nominal lane" lane_fclk $flop_clocks
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}
report_insertion all core_clk $flop_clocks
