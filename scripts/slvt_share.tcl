# SLVT share of the whole design

# Take a setting from the environment, or its default
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set lane_netlist [setting OWN_LANE_NETLIST [setting OWN_LANE_OUT build/signoff/fecrx_lane]/layout/final.v]
set top_netlist [setting OWN_TOP_NETLIST [setting OWN_TOP_OUT build/signoff/fecrx]/layout/final.v]
set limit 35.0

# Check the inputs
foreach file [list $lane_netlist $top_netlist] {
  if {![file exists $file]} {
    puts "slvt: FAIL, missing $file"
    exit 1
  }
}
puts "slvt: lane $lane_netlist, top $top_netlist"

# Read one corner's libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach template {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                    SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $template $vt]
  }
}

# Link the top with the partition netlist in all four placements
read_verilog $lane_netlist
read_verilog $top_netlist
link_design fecrx

# Count the standard cells by threshold voltage
# Physical-only cells (taps, fillers) have no Liberty and are left out, and so
# are the SRAM macros.
set counts [dict create L 0 R 0 SL 0]
set library {}
foreach instance [get_cells -hierarchical *] {
  set cell [get_property $instance ref_name]
  if {![dict exists $library $cell]} {
    set flavour ""
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt] && [llength [get_lib_cells -quiet */$cell]] > 0} {
      set flavour $vt
    }
    dict set library $cell $flavour
  }
  set flavour [dict get $library $cell]
  if {$flavour ne ""} {
    dict incr counts $flavour
  }
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  puts "slvt: FAIL, no standard cells found"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt: %d cells, LVT %d, RVT %d, SLVT %d" $total [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
if {$share > $limit} {
  puts [format "slvt: FAIL, SLVT share %.1f%% over the limit of %.0f%%" $share $limit]
  exit 1
}
puts [format "slvt: PASS, SLVT share %.1f%% (limit %.0f%%)" $share $limit]
