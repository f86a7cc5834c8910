# fecrx timing ECO on the routed top

source $::env(FECRX_ROOT)/flow/fecrx/corners.tcl
source $root/flow/fecrx/slack.tcl
read_stage final
set ::clock_tree_built 1
read_constraints $root/flow/fecrx/func.sdc
set_parasitics
set block [ord::get_db_block]
set eco $build/eco
file mkdir $eco

# Extract the routed wires and read them at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/final.spef
read_spef -corner slow $eco/final.spef
read_spef -corner fast $eco/final.spef
report_slack routed

# Record every cell, so that only new and resized cells are legalized
set placement {}
foreach inst [$block getInsts] {
  dict set placement [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# Free the rows and keep the global route for incremental changes
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Repair setup with a small margin, then hold at both corners. The ring
# stage's clock mux stays as it is, as in the earlier stages. Setup repair
# sizes and swaps cells but adds no buffers, because rebuffering along the
# saved global route of a routed database stops (RSZ-0074).
set_dont_touch [get_cells u_ring_stage.u_clock_mux.u_mux]
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10000 -skip_buffering
repair_timing -hold -hold_margin 5 -max_buffer_percent 2

# Legalize the new and resized cells with every other cell locked
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placement $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $placement $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placement $name]} {
    $inst setPlacementStatus [lindex [dict get $placement $name] 0]
  }
}
check_placement -verbose
puts "eco: [llength $changed] new or resized cells"

# Reroute every net of a new or resized cell
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted [$net getName] 1
  }
}

# A new cell can take the access point of a neighbour's pin whose wire is
# kept, and the router then stops on that pin (DRT-1231). Route the signal
# nets of every cell within a micron of a new or resized cell again too.
set reach [ord::microns_to_dbu 1.0]
set near_boxes [lmap inst $changed {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach near $near_boxes {
    lassign $near x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $rerouted [$net getName]]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set rerouted [$net getName] 1
    }
    break
  }
}
puts "eco: [dict size $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $eco/congestion.rpt
detailed_route -output_drc $eco/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing"
if {$violations > 0} {
  error "eco: $violations violations remain, see $eco/route_drc.rpt"
}

# Fill as in the final stage
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

write_db $build/eco.odb
write_def $build/eco.def
write_verilog $build/eco.v
puts "eco: wrote $build/eco.odb, eco.def and eco.v"

# Timing on the new wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/eco.spef
read_spef -corner slow $eco/eco.spef
read_spef -corner fast $eco/eco.spef
report_slack eco
