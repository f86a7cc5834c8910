# Lane partition checks

# Read an SDC and stop on any object that it names and the design lacks
proc read_checked_sdc {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]
  if {$unmatched > 0} {
    error "$sdc names $unmatched objects that the design lacks"
  }
  puts "check: $sdc matches every object it names"
}

# Stop on unconstrained endpoints, unclocked or multiply clocked registers and loops
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set channel [open $report]
  set findings [string trim [read $channel]]
  close $channel
  if {$findings ne ""} {
    puts $findings
    error "check_setup reports faults, see $report"
  }
  puts "check: every endpoint is constrained and every register has one clock"
}

# Stop on an open or floating supply
proc check_supplies {args} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      error "check_power_grid $net: $message"
    }
  }
  puts "check: VDD and VSS reach every placed supply pin"
}

# Stop on an illegal cell or macro
proc check_legal_placement {} {
  if {[catch {check_placement -verbose} message]} {
    error "check_placement: $message"
  }
  puts "check: placement is legal"
}

# Print setup WNS and TNS of each path group at the slow corner, in ps. A later
# find_timing_paths frees the paths of the one before, so each slack is read
# before the next search.
proc report_group_slack {stage} {
  foreach group {core_clk lane_fclk {path delay}} {
    set worst [find_timing_paths -path_group [list $group] -group_path_count 1 -corner slow -path_delay max]
    if {[llength $worst] == 0} {
      puts "timing: $stage $group has no paths"
      continue
    }
    set worst_slack [[lindex $worst 0] slack]
    set failing [find_timing_paths -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0 -corner slow -path_delay max]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [$path slack]}]
    }
    puts [format "timing: %s %s setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
      $stage $group [expr {$worst_slack * 1e12}] [expr {$total * 1e12}] [llength $failing]]
  }
  set hold [find_timing_paths -group_path_count 1 -corner fast -path_delay min]
  if {[llength $hold] > 0} {
    puts [format "timing: %s hold WNS at the fast corner %.1f ps" $stage [expr {[[lindex $hold 0] slack] * 1e12}]]
  }
}
