# Lane partition detailed placement

source flow/fecrx_lane/setup.tcl
source flow/fecrx_lane/checks.tcl
read_lane_database place_repair
read_checked_sdc flow/fecrx_lane/func.sdc
set_lane_parasitics

# Legalize and check
detailed_placement
optimize_mirroring
check_legal_placement
check_supplies
write_db build/fecrx_lane/place_detail.odb

# Report size and timing
estimate_parasitics -placement
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
puts [format "size: %d cells, %.1f um2, SLVT %.1f%%, die %.3f x %.3f um, core %.3f x %.3f um" \
  $cells $cell_area [expr {100.0 * $slvt / $cells}] \
  [expr {[$die dx] / double($micron)}] [expr {[$die dy] / double($micron)}] \
  [expr {[$core dx] / double($micron)}] [expr {[$core dy] / double($micron)}]]
puts [format "size: utilization %.1f%% of the core by cells, %.1f%% with taps and end caps" \
  [expr {100 * $cell_area / $core_area}] [expr {100 * ($cell_area + $tap_area) / $core_area}]]
report_group_slack place_detail
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout slew cap} -digits 1 \
  > build/fecrx_lane/reports/place_detail_setup.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 \
  > build/fecrx_lane/reports/place_detail_hold.txt
