# Lane partition hold repair in scan shift

source flow/fecrx_lane/setup.tcl
source flow/fecrx_lane/checks.tcl
read_lane_database cts
set ::clock_tree_built 1
read_checked_sdc flow/fecrx_lane/shift.sdc
set_lane_parasitics
estimate_parasitics -placement

# Repair hold with the margin of the functional mode. In shift the lane
# registers hang on core_clk behind the mux, and the tester inputs (scan_en,
# lane data) reach the late FIFO entries and capture flops too early.
allow_hold_delay_cells
repair_timing -hold -hold_margin 10
detailed_placement
check_legal_placement
check_supplies
estimate_parasitics -placement
report_group_slack shift_repair

write_db build/fecrx_lane/shift_repair.odb
