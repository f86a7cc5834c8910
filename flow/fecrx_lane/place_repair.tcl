# Lane partition repair after placement

source flow/fecrx_lane/setup.tcl
source flow/fecrx_lane/checks.tcl
read_lane_database place_global
read_checked_sdc flow/fecrx_lane/func.sdc
set_lane_parasitics
estimate_parasitics -placement
report_group_slack place_global

# Buffer the ports, so that the top sees one small load and one driver on each
buffer_ports -inputs -outputs
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup at the slow corner
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100
estimate_parasitics -placement
report_group_slack place_repair

write_db build/fecrx_lane/place_repair.odb
