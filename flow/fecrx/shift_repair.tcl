# fecrx hold repair in scan shift

source $::env(FECRX_ROOT)/flow/fecrx/corners.tcl
source $root/flow/fecrx/slack.tcl
read_stage 4_3_cts
set ::clock_tree_built 1
read_constraints $root/flow/fecrx/shift.sdc
set_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair hold with the functional margin. In shift every register hangs on
# core_clk, so scan links between leaves of different trees and the ring
# stage's registers behind its clock mux see a skew that func never has.
report_slack shift_before
set_dont_touch [get_cells u_ring_stage.u_clock_mux.u_mux]

# The partitions' scan inputs are fed straight from the scan_in ports, and
# their hold at FF came out 14 ps short after routing on run signoff-1
# where this estimate had passed. Give the partitions' clock pins 30 ps
# more hold uncertainty for this repair.
set_clock_uncertainty -hold 40 [get_pins u_lane*/core_clk]
allow_hold_delay_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_slack shift_after

save_stage 4_4_shift
