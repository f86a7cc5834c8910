# fecrx floorplan

source $::env(FECRX_ROOT)/flow/fecrx/setup.tcl

# netlist
read_libraries
read_verilog $build/synth.v
link_design fecrx
set block [ord::get_db_block]

# outline from the partition and SRAM sizes
set plan [slice_plan]
dict with plan {}
puts [format "floorplan: lane %.3f x %.3f, sram %.3f x %.3f, pitch %.3f, column %.3f, die %.3f x %.3f" \
  $lane_width $lane_height $sram_width $sram_height $pitch $column $die_width $die_height]

# core inset by two rows
set margin 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Drop the bottom row. The rail on the core's edge gets no via from the M5
# straps, which end at the core, so the cells on it drew their ground along
# the rail from the channels. One row up, the lowest rail is reached.
set bottom [[$block getCoreArea] yMin]
set dropped 0
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $bottom} {
    odb::dbRow_destroy $row
    incr dropped
  }
}
puts "floorplan: $dropped rows dropped along the south edge"

save_stage 2_1_floorplan
