# Lane partition ECO

source flow/fecrx_lane/setup.tcl
source flow/fecrx_lane/checks.tcl
source flow/legalise.tcl
read_lane_database final
set ::clock_tree_built 1
read_checked_sdc flow/fecrx_lane/func.sdc
set_lane_parasitics

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set eco build/fecrx_lane/eco
file mkdir $eco

# Read the routed parasitics at both corners
read_spef -corner slow build/fecrx_lane/final.spef
read_spef -corner fast build/fecrx_lane/final.spef

# Count slew violations at both corners
proc report_electrical {stage} {
  set total 0
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    set count [regexp -all {VIOLATED} $text]
    puts "eco: $stage $corner $count pins over the slew limit"
    incr total $count
  }
  return $total
}

# Print the worst hold endpoint at the fast corner
proc report_hold {stage} {
  set worst [find_timing_paths -path_delay min -corner fast -group_path_count 1]
  puts [format "eco: %s hold WNS at the fast corner %.1f ps, %s" $stage \
    [expr {[[lindex $worst 0] slack] * 1e12}] [get_full_name [[lindex $worst 0] pin]]]
}

# Report the routed partition before the changes
report_electrical before
report_hold before
report_group_slack before

# Record every placement, so that only new and moved cells are legalised
set placement {}
foreach inst [$block getInsts] {
  dict set placement [$inst getName] [$inst getPlacementStatus]
}
set moved_cells {}

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [cell_centre $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Centre a cell on a point and leave it free to be legalised
proc place_centred {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Free the rows and keep the global route for incremental changes
remove_fillers
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental

# Split a weak repair net into runs of loads sorted by x, each driven by its
# own buffer at the centroid of its run, all fed from the original input
proc split_net {name count master_name} {
  global block moved_cells
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set input [[$driver findITerm A] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads [list [lindex [cell_centre [$iterm getInst]] 0] $iterm]
  }
  set loads [lmap entry [lsort -integer -index 0 $loads] {lindex $entry 1}]
  set master [[ord::get_db] findMaster $master_name]
  $driver swapMaster $master
  for {set run 0} {$run < $count} {incr run} {
    set first [expr {($run * [llength $loads]) / $count}]
    set last [expr {(($run + 1) * [llength $loads]) / $count - 1}]
    set members [lrange $loads $first $last]
    lassign [centroid [lmap iterm $members {$iterm getInst}]] x y
    if {$run == 0} {
      place_centred $driver $x $y
      lappend moved_cells $driver
      continue
    }
    set buffer [odb::dbInst_create $block $master ${name}_split_$run]
    place_centred $buffer $x $y
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_split_net_$run]
    [$buffer findITerm Y] connect $output
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
    lappend moved_cells $buffer
  }
  puts "eco: $name ([llength $loads] loads) split over $count $master_name buffers"
}

# Split every buffered net that ends within 10% of the slew limit once
# routed, at either corner, into runs of about 30 loads. Every net is routed
# again below, and on run lane-dev-2 that took net570 (67 loads on a BUFx10)
# from under the limit to 325.6 ps at FF.
set slew_nets {}
set_max_transition 288 [current_design]
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      set net [get_full_name [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]]
      if {$net ni $slew_nets} {
        lappend slew_nets $net
      }
    }
  }
}
set_max_transition 320 [current_design]
foreach name $slew_nets {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    puts "eco: $name is over the slew limit and driven by [$driver getName], which is no buffer, so it is left as it is"
    continue
  }
  set count [expr {max(2, ([llength [$net getITerms]] + 28) / 30)}]
  split_net $name $count BUFx10_ASAP7_75t_L
}

# Delay the data pins that the hold lists of both modes name
set hold_pins {}
foreach mode {func shift} {
  set channel [open $eco/hold_$mode.txt]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line ne "" && [lindex $line 0] ni $hold_pins} {
      lappend hold_pins [lindex $line 0]
    }
  }
  close $channel
}
set hold_master BUFx2_ASAP7_75t_R
set index 0
foreach name $hold_pins {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "eco: hold pin $name matches [llength $pin] pins"
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [cell_centre [$iterm getInst]] x y
  insert_buffer -buffer_cell $hold_master -load_pins $pin -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  lappend moved_cells $buffer
  incr index
}
puts "eco: $index $hold_master delay buffers ahead of hold pins under 9 ps"

# Legalise the new and moved cells with every other cell locked
legalise_only $moved_cells $placement
check_legal_placement

# Route every net again. With only the changed nets and the nets of their
# neighbours rerouted, the router stopped twice on the same pin of a kept
# wire (DRT-1231), a SI pin 5 um from the nearest new cell.
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr rerouted
}
puts "eco: $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $eco/congestion.rpt

detailed_route -output_drc $eco/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing"
if {$violations > 0} {
  error "eco: $violations violations remain, see $eco/route_drc.rpt"
}

# Fill as in the final stage and check the supplies
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_legal_placement
check_supplies

write_db build/fecrx_lane/eco.odb
write_def build/fecrx_lane/eco.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} build/fecrx_lane/eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/fecrx_lane/eco.spef
puts "eco: eco.odb, eco.def, eco.v and eco.spef written"

# Check slew on the extracted wires of the new route
read_spef -corner slow build/fecrx_lane/eco.spef
read_spef -corner fast build/fecrx_lane/eco.spef
if {[report_electrical after] > 0} {
  error "eco: pins over the slew limit after routing"
}
