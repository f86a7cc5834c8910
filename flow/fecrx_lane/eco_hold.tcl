# Lane partition hold endpoints for the ECO

source flow/fecrx_lane/setup.tcl
source flow/fecrx_lane/checks.tcl
read_lane_database final
set mode $::env(LANE_MODE)
set ::clock_tree_built 1
read_checked_sdc flow/fecrx_lane/$mode.sdc
read_spef -corner slow build/fecrx_lane/final.spef
read_spef -corner fast build/fecrx_lane/final.spef

# List the data pins under 9 ps of hold slack at the fast corner. A pin whose
# setup slack at the slow corner is under 60 ps is left out, because the
# delay buffer costs about 25 ps there.
set file build/fecrx_lane/eco/hold_$mode.txt
file mkdir [file dirname $file]
set channel [open $file w]
set candidates {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 -slack_max 9] {
  lappend candidates [list [$path pin] [expr {[$path slack] * 1e12}]]
}

# Read each setup slack before the next search frees its path
set kept 0
set skipped 0
foreach candidate $candidates {
  lassign $candidate pin hold
  set setup_path [find_timing_paths -to $pin -path_delay max -corner slow]
  set setup [expr {[llength $setup_path] ? [[lindex $setup_path 0] slack] * 1e12 : 1e6}]
  if {$setup < 60} {
    puts [format "eco: %s %s hold %.1f ps left alone, setup slack %.1f ps" $mode [get_full_name $pin] $hold $setup]
    incr skipped
    continue
  }
  puts $channel [format "%s %.1f %.1f" [get_full_name $pin] $hold $setup]
  incr kept
}
close $channel
puts "eco: $mode $kept hold pins under 9 ps listed in $file, $skipped left alone"
