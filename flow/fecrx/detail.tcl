# fecrx detailed placement

source $::env(FECRX_ROOT)/flow/fecrx/setup.tcl
read_stage 3_2_repair
read_constraints $root/flow/fecrx/func.sdc
set_parasitics
set block [ord::get_db_block]

# Repair can leave buffers over a macro, where the nearest free row may lie
# beyond the legalizer's reach. Start each such cell at the nearest edge of
# the macro's halo that lies inside the core.
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 2.0]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  # The lane port buffers belong in the rows under their partition.
  if {[string match lane*_buffer [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macro_boxes {
    lassign $macro x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set width [$box getDX]
    set height [$box getDY]
    set choices {}
    if {$x0 - $width >= [$core xMin]} { lappend choices [list [expr {$x - $x0}] [expr {$x0 - $width}] [$box yMin]] }
    if {$x1 + $width <= [$core xMax]} { lappend choices [list [expr {$x1 - $x}] $x1 [$box yMin]] }
    if {$y0 - $height >= [$core yMin]} { lappend choices [list [expr {$y - $y0}] [$box xMin] [expr {$y0 - $height}]] }
    if {$y1 + $height <= [$core yMax]} { lappend choices [list [expr {$y1 - $y}] [$box xMin] $y1] }
    lassign [lindex [lsort -integer -index 0 $choices] 0] distance new_x new_y
    $inst setLocation $new_x $new_y
    incr moved
    break
  }
}
puts "placed: $moved cells moved off the macros before legalization"

# legalize
detailed_placement

# Cells moved by legalization leave a few slews over the limit. Repair them
# on the legal placement and legalize the new buffers.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_3_placed

# area
set report_dir $build/reports
file mkdir $report_dir
report_design_area
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} continue
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "placed: %d top-level cells, %.1f um2" $cells $cell_area]

# slow corner timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/placed_setup.rpt
set groups [lmap clock [get_clocks *] {get_full_name $clock}]
foreach group [concat $groups [list "path delay"]] {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group [list $group]]
  if {[llength $paths] == 0} {
    puts "placed: $group has no constrained path"
    continue
  }
  puts [format "placed: %s worst setup slack %.1f ps" $group [get_property [lindex $paths 0] slack]]
}
report_tns

# worst setup slack at each interface
proc report_interface {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts "placed: $label has no constrained path"
    return
  }
  set path [lindex $paths 0]
  puts [format "placed: %s worst setup slack %.1f ps, %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_interface "partition outputs" -from [get_pins {u_lane*/word_* u_lane*/meta_* u_lane*/abort_* u_lane*/realign}]
report_interface "partition core_rst" -to [get_pins u_lane*/core_rst]
report_interface "SRAM reads" -from [get_pins u_buffer*.u_sram_*.u_macro/clk]
report_interface "SRAM writes" -to [get_pins {u_buffer*.u_sram_*.u_macro/wd_in* u_buffer*.u_sram_*.u_macro/addr_in*}]
report_interface "transmit rows" -from [get_pins u_tx_pipe.north_row*/CLK]
report_interface "txb_in" -from [get_ports txb_in*]
report_interface "txb_out" -to [get_ports txb_out*]
report_interface "decoder outputs" -to [get_ports dec*]
report_interface "decoder ready" -from [get_ports dec*_ready]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_drv.rpt
check_setup -verbose > $report_dir/placed_check_setup.rpt

# Write the placed boxes for the layout picture.
set boxes [open $report_dir/placed_boxes.tsv w]
set die [$block getDieArea]
puts $boxes [format "die %.3f %.3f %.3f %.3f" 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob [$master getName] {
    fecrx_lane { set kind lane }
    fakeram7_* { set kind sram }
    TAPCELL* { continue }
    default {
      set kind cell
      set group [$inst getGroup]
      if {$group ne "NULL"} {
        set kind [expr {[$group getName] eq "ring_stage" ? "ring" : "txb"}]
      }
    }
  }
  set box [$inst getBBox]
  puts $boxes [format "%s %.3f %.3f %.3f %.3f" $kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $boxes

# Estimate congestion with a global route that is not kept.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose -congestion_report_file $report_dir/placed_congestion.rpt
