# Flat timing across the hierarchy

# Take a setting from the environment, or its default
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set corner [setting OWN_CORNER slow]
set mode [setting OWN_MODE func]
set reports [setting OWN_REPORTS build/own]
set lane_out [setting OWN_LANE_OUT build/signoff/fecrx_lane]
set top_out [setting OWN_TOP_OUT build/signoff/fecrx]
set lane_netlist [setting OWN_LANE_NETLIST $lane_out/layout/final.v]
set top_netlist [setting OWN_TOP_NETLIST $top_out/layout/final.v]
set process [dict get {slow SS fast FF} $corner]
set lane_spef [setting OWN_LANE_SPEF $lane_out/parasitics/$process.spef]
set top_spef [setting OWN_TOP_SPEF $top_out/parasitics/$process.spef]
set sdc [setting OWN_SDC flow/fecrx/$mode.sdc]
set tag ${mode}_$corner
set core_period 888.9
set pointer_bound [setting OWN_POINTER_BOUND 400]
set round_trip_limit [setting OWN_ROUND_TRIP_LIMIT 947]
set lanes {0 1 2 3}

proc fail {message} {
  puts "flat: $::tag FAIL, $message"
  exit 1
}

# Check the inputs
foreach file [list $lane_netlist $top_netlist $lane_spef $top_spef $sdc] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
file mkdir $reports
puts "flat: $tag, lane $lane_netlist, top $top_netlist"

# Read the corner's libraries
# The partition's own Liberty is not read, so that fecrx_lane links to its netlist.
set corner_lib [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach template {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $template $vt $corner_lib]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib

# Link both levels
read_verilog $lane_netlist
read_verilog $top_netlist
link_design fecrx
foreach lane $lanes {
  read_spef -path u_lane$lane $lane_spef
}

# Join the partition's wires to the top's across its pins
# OpenSTA times a net that crosses the partition boundary with its top
# segment's parasitics alone, which lack the partition's side of the net.
set stitched $reports/stitched_$tag.spef
set instances [join [lmap lane $lanes {string cat u_lane $lane}] ,]
if {[catch {exec [setting OWN_PYTHON python3] scripts/stitch_spef.py --top $top_spef --lane $lane_spef \
              --instances $instances --out $stitched} output]} {
  fail "cannot join the parasitics: $output"
}
puts $output
read_spef $stitched
file delete $stitched

# Check that every driver with a load has all of its net's parasitics
set annotation $reports/annotation_$tag.txt
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set lines [split [string trim [read $channel]] \n]
close $channel
set counts {}
set unannotated {}
set listing ""
foreach line $lines {
  set line [string trim $line]
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
    set listing $kind
  } elseif {$listing eq "unannotated" && $line ne ""} {
    lappend unannotated $line
  } elseif {$line ne ""} {
    fail "cannot parse '$line' in $annotation"
  }
}
if {[dict size $counts] != 2 || [llength $unannotated] != [dict get $counts unannotated]} {
  fail "cannot read the parasitic annotation in $annotation"
}
if {[dict get $counts "partially unannotated"] > 0} {
  fail "[dict get $counts {partially unannotated}] drivers with part of their net's parasitics"
}
foreach name $unannotated {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]] > 0} {
    fail "driver $name has loads and no parasitics"
  }
}
puts "flat: parasitics on every loaded driver, [llength $unannotated] drivers without a load left out"
puts "flat: linked, [llength [get_cells -hierarchical *]] instances"

# Read the top's constraints
# The clock trees are built, so the port budgets count from the mean
# clock arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Add the partition's internal exceptions for each placement
foreach lane $lanes {
  if {$mode eq "func"} {
    # Leave the lane registers on the forwarded clock alone, as in the partition's own constraints.
    set_disable_timing -from A1 -to Y [get_cells u_lane$lane/u_lane_clock.u_mux]

    # The FIFO pointers, words and reset bridge cross between unrelated clocks.
    # Each direction is bounded to one core period of data path, and has no hold check.
    set_max_delay -ignore_clock_latency -from [get_clocks lane${lane}_fclk] -to [get_clocks core_clk] $core_period
    set_false_path -hold -from [get_clocks lane${lane}_fclk] -to [get_clocks core_clk]
    set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane${lane}_fclk] $core_period
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane${lane}_fclk]

    # The Gray pointers' round trip must stay under 947 ps, or the FIFO
    # refuses a word at +100 ppm, so each pointer path is bounded to 400 ps.
    set_max_delay -ignore_clock_latency -from [get_cells u_lane$lane/u_fifo.write_gray*] \
      -to [get_cells u_lane$lane/u_fifo.u_write_gray_sync.stage1*] $pointer_bound
    set_max_delay -ignore_clock_latency -from [get_cells u_lane$lane/u_fifo.read_gray*] \
      -to [get_cells u_lane$lane/u_fifo.u_read_gray_sync.stage1*] $pointer_bound

    # The lane reset is bounded from the top port to the synchronizers inside
    # the partition, since the top's bound names a partition pin that a flat
    # netlist has only as a hierarchical pin.
    set_max_delay -ignore_clock_latency -from [get_ports lane${lane}_rst_n] $core_period
  } else {
    # Leave the lane registers on core_clk alone in shift, as in the partition's own constraints.
    set_disable_timing -from B1 -to Y [get_cells u_lane$lane/u_lane_clock.u_mux]
  }
}

# Write the worst paths of each clock
set summary [open $reports/flat_$tag.txt w]
puts $summary "# flat timing, mode $mode, corner $corner, constraints $sdc, ps"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $reports/flat_${tag}_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $reports/flat_${tag}_hold.rpt
check_setup -verbose > $reports/flat_${tag}_check_setup.rpt

# Sum the slack of each clock
proc clock_slack {clock min_max} {
  set worst [find_timing_paths -path_delay $min_max -to [get_clocks $clock] -group_path_count 1]
  if {[llength $worst] == 0} {
    return {none 0}
  }

  # Take the worst of the path groups that end on this clock
  set wns ""
  foreach path_end $worst {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
    }
  }
  set tns 0.0
  foreach path_end [find_timing_paths -path_delay $min_max -to [get_clocks $clock] \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set tns [expr {$tns + [$path_end slack] * 1e12}]
  }
  return [list [format %.1f $wns] [format %.1f $tns]]
}

set misses 0
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
foreach clock [lsort $clock_names] {
  lassign [clock_slack $clock max] setup_wns setup_tns
  lassign [clock_slack $clock min] hold_wns hold_tns
  puts $summary "clock $clock setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns"
  puts "flat: $tag $clock setup WNS $setup_wns TNS $setup_tns, hold WNS $hold_wns TNS $hold_tns"
  foreach wns [list $setup_wns $hold_wns] {
    if {$wns ne "none" && $wns < 0} {
      incr misses
    }
  }
}

# Give the latest clock arrival and the spread of arrivals over the registers
# behind a list of data pins, in ps. The arrival is read from the capture
# side of each register's setup check.
proc arrival_range {data_pins} {
  set latest ""
  set earliest ""
  foreach path_end [find_timing_paths -path_delay max -to $data_pins -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![$path_end is_check]} {
      continue
    }
    set arrival [expr {[$path_end target_clk_delay] * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  if {$latest eq ""} {
    return {}
  }
  return [list [format %.1f $latest] [format %.1f [expr {$latest - $earliest}]]]
}

# Keep the pins whose full name starts with a prefix
proc pins_under {pins prefix} {
  set kept {}
  foreach pin $pins {
    if {[string first $prefix [get_full_name $pin]] == 0} {
      lappend kept $pin
    }
  }
  return $kept
}

# Give the start and end pins of a path as summary fields
proc path_ends {check path_end} {
  set end [get_full_name [[$path_end vertex] pin]]
  set pins [[$path_end path] pins]
  set start [get_full_name [lindex $pins 0]]
  if {$start eq $end} {
    set start [get_full_name [lindex $pins end]]
  }
  return "${check}_from $start ${check}_to $end"
}

# Judge the capture flops of each placement
if {$mode eq "func"} {
  foreach lane $lanes {
    set prefix u_lane$lane/u_capture.
    set data_pins {}
    foreach pin [pins_under [all_registers -data_pins -clock lane${lane}_fclk] $prefix] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend data_pins $pin
      }
    }
    if {[llength $data_pins] == 0} {
      fail "no capture flops under $prefix"
    }
    # Read each worst path before the next search, which frees it.
    set path_end [lindex [find_timing_paths -path_delay max -to $data_pins -group_path_count 1] 0]
    set setup [expr {[$path_end slack] * 1e12}]
    set setup_ends [path_ends setup $path_end]
    set path_end [lindex [find_timing_paths -path_delay min -to $data_pins -group_path_count 1] 0]
    set hold [expr {[$path_end slack] * 1e12}]
    set hold_ends [path_ends hold $path_end]
    report_checks -path_delay min_max -to $data_pins -format full_clock_expanded > $reports/capture_lane${lane}_$corner.rpt
    puts $summary [format "capture lane %d placement u_lane%d flops %d setup %.1f hold %.1f %s %s" \
      $lane $lane [llength $data_pins] $setup $hold $setup_ends $hold_ends]
    puts [format "flat: %s lane %d capture setup %.1f hold %.1f over %d flops" $tag $lane $setup $hold [llength $data_pins]]
    if {$setup < 0 || $hold < 0} {
      incr misses
    }
  }
}

# Judge the FIFO pointer round trip of each placement
# A bound's slack leaves the path's delay with its setup, with derates on.
if {$mode eq "func"} {
  foreach lane $lanes {
    set used {}
    foreach {source sink} {write_gray u_write_gray_sync.stage1 read_gray u_read_gray_sync.stage1} {
      set path_end [lindex [find_timing_paths -path_delay max -from [get_cells u_lane$lane/u_fifo.$source*] \
                              -to [get_cells u_lane$lane/u_fifo.$sink*] -group_path_count 1] 0]
      if {$path_end eq "" || ![$path_end is_path_delay]} {
        fail "no bounded path from u_lane$lane/u_fifo.$source to $sink"
      }
      lappend used [expr {$pointer_bound - [$path_end slack] * 1e12}]
    }
    lassign $used write_path read_path
    set round_trip [expr {$write_path + $read_path}]
    puts $summary [format "fifo lane %d placement u_lane%d write %.1f read %.1f round_trip %.1f limit %.1f" \
      $lane $lane $write_path $read_path $round_trip $round_trip_limit]
    puts [format "flat: %s lane %d FIFO pointer round trip %.1f ps (write %.1f, read %.1f, limit %.1f)" \
      $tag $lane $round_trip $write_path $read_path $round_trip_limit]
    if {$round_trip > $round_trip_limit} {
      incr misses
    }
  }
}

# Measure the clock trees at nominal delay
# The 5% derates are slack margin and not part of the tree, so insertion and
# skew are read with them removed.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

if {$mode eq "func"} {
  foreach lane $lanes {
    set range [arrival_range [pins_under [all_registers -data_pins -clock lane${lane}_fclk] u_lane$lane/u_capture.]]
    if {$range eq ""} {
      fail "no clock arrival at the capture flops of lane $lane"
    }
    lassign $range insertion skew
    puts $summary "fclk lane $lane placement u_lane$lane insertion $insertion skew $skew"
    puts "flat: $tag lane$lane\_fclk insertion $insertion ps (limit 140), skew $skew ps (limit 35)"
    if {$insertion > 140 || $skew > 35} {
      incr misses
    }
  }
}

# Every register and latch of both levels on core_clk. The SRAMs are left
# out of the skew, because the top clocks them about 60 ps ahead of the
# registers on purpose, for the hold time of their inputs, and their lead
# is reported on its own.
set core_pins {}
set sram_pins {}
foreach pin [all_registers -data_pins -clock core_clk] {
  if {[string match fakeram7_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sram_pins $pin
  } else {
    lappend core_pins $pin
  }
}
set range [arrival_range $core_pins]
set sram_range [arrival_range $sram_pins]
if {$range eq "" || $sram_range eq ""} {
  fail "no clock arrival at the core_clk registers or SRAMs"
}
lassign $range insertion skew
lassign $sram_range sram_latest sram_spread
puts $summary "core_clk registers [llength $core_pins] insertion $insertion skew $skew"
puts $summary "sram pins [llength $sram_pins] latest $sram_latest spread $sram_spread"
puts "flat: $tag core_clk insertion $insertion ps (limit 600), skew $skew ps (limit 100) over [llength $core_pins] register and latch pins"
puts "flat: $tag core_clk SRAM pins latest $sram_latest ps, spread $sram_spread ps, not counted in the skew"
if {$insertion > 600 || $skew > 100} {
  incr misses
}

close $summary
if {$misses > 0} {
  puts "flat: $tag FAIL, $misses misses, see $reports/flat_$tag.txt"
  exit 1
}
puts "flat: $tag PASS"
