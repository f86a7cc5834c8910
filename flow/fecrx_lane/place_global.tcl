# Lane partition global placement

source flow/fecrx_lane/setup.tcl
source flow/fecrx_lane/checks.tcl
read_lane_database floorplan
read_checked_sdc flow/fecrx_lane/func.sdc
set_lane_parasitics
file mkdir build/fecrx_lane/reports
check_constraints build/fecrx_lane/reports/check_setup.txt

# Place, driven by timing and routability. The stock maximum phi coefficient
# of 1.05 diverged (GPL-0307) with the thin capture band, and 1.03 converges.
global_placement -timing_driven -routability_driven -density 0.62 -max_phi_coef 1.03
write_db build/fecrx_lane/place_global.odb

# Legalize a scratch copy to prove that the placement and its fixed cells are legal
detailed_placement
check_legal_placement
check_supplies

estimate_parasitics -placement
report_group_slack place_global
