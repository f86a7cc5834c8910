# Lane partition global routing

source flow/fecrx_lane/setup.tcl
source flow/fecrx_lane/checks.tcl
read_lane_database capture_repair
set ::clock_tree_built 1
read_checked_sdc flow/fecrx_lane/func.sdc
set_lane_parasitics

# Global route on M2 to M5, with a quarter of each layer held back for the
# detailed router, and stop on any overflow
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_iterations 50 \
  -congestion_report_file build/fecrx_lane/reports/route_congestion.rpt -verbose
puts "route: global route has no overflow"
estimate_parasitics -global_routing
report_group_slack global_route

# Repair slew on the global route's estimate, with a fifth in hand for the
# extracted wires, and route the changed nets again. Without this the
# placement repair's long fanout nets ended over the limit once routed, up
# to 333 ps at FF against 320 ps (run lane-budget-1).
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
check_legal_placement
global_route -end_incremental \
  -congestion_report_file build/fecrx_lane/reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_group_slack repaired

write_db build/fecrx_lane/route_global.odb
write_guides build/fecrx_lane/route_global.guide
