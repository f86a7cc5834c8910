# fecrx slack report

# Print setup and hold WNS and TNS of each clock at both corners, in ps.
# A later find_timing_paths frees the paths of the one before, so each
# slack is read before the next search.
proc report_slack {stage} {
  foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    foreach corner {slow fast} {
      set figures {}
      foreach {delay label} {max setup min hold} {
        set worst [find_timing_paths -path_group [list $clock] -group_path_count 1 -corner $corner -path_delay $delay]
        if {[llength $worst] == 0} {
          lappend figures "$label none"
          continue
        }
        set worst_slack [expr {[[lindex $worst 0] slack] * 1e12}]
        set failing [find_timing_paths -path_group [list $clock] -group_path_count 100000 -endpoint_path_count 1 \
          -slack_max 0 -corner $corner -path_delay $delay]
        set total 0.0
        foreach path $failing {
          set total [expr {$total + [$path slack] * 1e12}]
        }
        lappend figures [format "%s WNS %.1f TNS %.1f (%d)" $label $worst_slack $total [llength $failing]]
      }
      puts "timing: $stage $clock $corner [join $figures {, }]"
    }
  }
}
