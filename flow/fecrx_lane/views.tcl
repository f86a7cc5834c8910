# Lane partition views

set_thread_count 6
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
source flow/fecrx_lane/checks.tcl

# Read the one corner of this session. With several corners loaded,
# write_timing_model gives every view the slow clock-to-output.
set corner $::env(LANE_CORNER)
set mode $::env(LANE_MODE)
set process [dict get {slow SS typ TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach template {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                    OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                    SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $template $vt $process]
  }
}

# Load the newest database
set stage $::env(LANE_VIEW_STAGE)
read_db build/fecrx_lane/$stage.odb
puts "views: $corner corner, $mode mode, from $stage.odb"

# Take the driving cells out of a copy of this session's SDC, because
# write_timing_model adds the clock port's driver (25 ps) to every arc
file mkdir build/fecrx_lane/views
set channel [open flow/fecrx_lane/$mode.sdc]
set lines [split [read $channel] \n]
close $channel
set sdc build/fecrx_lane/views/${mode}_undriven.sdc
set channel [open $sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $channel

# Propagate the clocks once a tree is built, which also moves the port budgets to the mean arrival
if {$stage ni {place_detail scan_stitch}} {
  set ::clock_tree_built 1
}
read_checked_sdc $sdc

# Parasitics from extraction after routing, else estimated from the placement
if {$stage in {final eco}} {
  read_spef build/fecrx_lane/$stage.spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M5 -clock M4-M5
  estimate_parasitics -placement
}

# Write the timing model of this corner and mode
write_timing_model -library_name fecrx_lane_$corner build/fecrx_lane/views/fecrx_lane_${corner}_$mode.lib
puts "views: build/fecrx_lane/views/fecrx_lane_${corner}_$mode.lib written"

# Write the abstracts once, from the slow functional session: one with every
# layer blocked whole, and one with the drawn shapes for the band along the
# edges, which the Makefile joins into the partition's abstract
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers build/fecrx_lane/views/fecrx_lane_blocked.lef
  write_abstract_lef -bloat_factor 1 build/fecrx_lane/views/fecrx_lane_drawn.lef
  puts "views: build/fecrx_lane/views/fecrx_lane_blocked.lef and fecrx_lane_drawn.lef written"
}
