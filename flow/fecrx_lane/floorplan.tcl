# Lane partition floorplan

source flow/fecrx_lane/setup.tcl
source flow/fecrx_lane/checks.tcl
read_lane_database scan
read_checked_sdc flow/fecrx_lane/func.sdc

# Measure the scan netlist
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# Size the core as a 3:2 rectangle at 54% utilization, in whole rows, with the
# width on a common multiple of the site (0.054 um) and the M5 track (0.048 um)
set utilization 0.54
set row_height 0.27
set width_grid 0.432
set rows [expr {round(sqrt($cell_area / $utilization / 1.5) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round(1.5 * $core_height / $width_grid) * $width_grid}]

# Leave a margin of four rows north and south and 1.5 times that east and west,
# which keeps the die at 3:2 and the edge pins clear of the supply straps
set margin_y [expr {4 * $row_height}]
set margin_x [expr {1.5 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height [expr {100 * $cell_area / $core_width / $core_height}]]

# Pins
source flow/fecrx_lane/pins.tcl

# Taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Power grid
source flow/fecrx_lane/pdn.tcl

# Find the capture register by name and fence it in a band along the south edge.
# The band is sized for the flops at half density, because the forwarded clock
# tree and the hold buffers of the lane inputs must fit in it too.
set capture_pattern {u_capture.*}
set capture {}
set capture_area 0.0
foreach inst [$block getInsts] {
  if {[string match $capture_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend capture $inst
    set master [$inst getMaster]
    set capture_area [expr {$capture_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
}
set capture_bits [expr {[llength [get_ports lane_sym[*]]] + [llength [get_ports lane_flag[*]]] + [llength [get_ports lane_start[*]]]}]
if {[llength $capture] != $capture_bits} {
  error "floorplan: $capture_pattern matches [llength $capture] flops, the lane word has $capture_bits bits"
}
set band_rows [expr {int(ceil($capture_area / 0.5 / $core_width / $row_height))}]
set core [$block getCoreArea]
set band_top [expr {[$core yMin] + round($band_rows * $row_height * $micron)}]
set region [odb::dbRegion_create $block capture_band]
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $band_top
set group [odb::dbGroup_create $region capture_band]
foreach inst $capture {
  $group addInst $inst
}
puts [format "floorplan: capture band of %d rows holds %d flops" $band_rows [llength $capture]]

# Place the clock mux that lane_fclk enters just above its pin, at the centre
# of the south edge, so that the forwarded clock starts short
set fclk_pin [lindex [[$block findBTerm lane_fclk] getBPins] 0]
set pin_x [expr {([[$fclk_pin getBBox] xMin] + [[$fclk_pin getBBox] xMax]) / 2}]
foreach iterm [[[$block findBTerm lane_fclk] getNet] getITerms] {
  set inst [$iterm getInst]
  set x [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
  set site [[lindex [$block getRows] 0] getSpacing]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  $inst setLocation $x [$core yMin]
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] ([[$inst getMaster] getName]) placed at the lane_fclk pin"
}

# Check the grid
check_supplies -floorplanning

write_db build/fecrx_lane/floorplan.odb
