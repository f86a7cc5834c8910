# fecrx detailed routing

source $::env(FECRX_ROOT)/flow/fecrx/setup.tcl
read_stage 5_1_grt

# Detailed routing takes most of the run, so it gets 12 threads, pinned so
# that the route repeats exactly.
set_thread_count 12
set report_dir $build/reports

# detailed route on the global route's layers
set_routing_layers -signal M2-M7 -clock M4-M7
# Write the violations after every iteration too, so that a run that does
# not converge shows where it is stuck.
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
set channel [open $report_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "route: $violations violations after detailed routing"

save_stage 5_2_route
