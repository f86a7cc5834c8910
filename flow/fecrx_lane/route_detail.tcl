# Lane partition detailed routing

source flow/fecrx_lane/setup.tcl
source flow/fecrx_lane/checks.tcl
read_lane_database route_global
set ::clock_tree_built 1
read_checked_sdc flow/fecrx_lane/func.sdc
set_lane_parasitics
read_guides build/fecrx_lane/route_global.guide

# Route in detail on the layers of the global route and stop on any violation left
detailed_route \
  -output_drc build/fecrx_lane/reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
if {$violations > 0} {
  error "route: $violations violations remain, see build/fecrx_lane/reports/route_drc.rpt"
}

write_db build/fecrx_lane/route.odb
