# fecrx placement repair

source $::env(FECRX_ROOT)/flow/fecrx/setup.tcl
read_stage 3_1_gpl
read_constraints $root/flow/fecrx/func.sdc
set_parasitics
estimate_parasitics -placement

# Keep the lane ports out of the generic port buffering, whose buffers land
# wherever legalization finds room. The forwarded clocks get their buffers
# with the clock trees, and the other lane inputs get theirs further down.
set block [ord::get_db_block]
set lane_nets {}
foreach bterm [$block getBTerms] {
  if {[string match lane* [$bterm getName]]} {
    lappend lane_nets [$bterm getNet]
    [$bterm getNet] setDoNotTouch 1
  }
}

# The port buffers and the slew repair skip inputs under case analysis, which
# would leave scan_en and test_mode unbuffered across the die. Lift the case
# analysis for these two steps, and set it again for the timing repair.
unset_case_analysis [get_ports {test_mode scan_en}]

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Give every other lane input a buffer in the three rows between its pin
# and the partition pin 2 um above it, so that the port drives one cell and
# the buffer one short wire.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set row_y [lowest_row]
proc lane_buffer {name input loads x} {
  global block buffer_master row_y
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $row_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}
set lane_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match lane* $name] || [string match lane*_fclk $name]} continue
  set port_net [$bterm getNet]
  $port_net setDoNotTouch 0
  set loads [$port_net getITerms]
  set stem [string map {[ _ ] {}} $name]
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [$buffer_master getWidth]) / 2}]
  set net [lane_buffer ${stem}_buffer $port_net $loads $x]
  incr lane_buffers

  # Delay each lane reset by two more buffers. The partition's view has no
  # hold arc on lane_rst_n, which is asynchronous there, while the top's
  # shift constraints time it as a tester input. Flat timing of run
  # signoff-2 found its synchronizer 4.6 ps short of hold at FF in shift.
  if {[string match lane*_rst_n $name]} {
    set net [lane_buffer ${stem}_delay_1_buffer $net $loads $x]
    lane_buffer ${stem}_delay_2_buffer $net $loads $x
  }
}
puts "repair: $lane_buffers lane inputs buffered below their partitions"

# An output buffer lands on its pin, and the txb_out pins lie under the
# partitions, where legalization would push it into a distant channel.
# Start each such buffer next to the register that drives it instead, so
# that the buffer and not the register drives the wire to the south edge.
set macro_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]
set reach [ord::microns_to_dbu 5.0]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set pin [$bterm getBBox]
  set covered 0
  foreach box $macro_boxes {
    if {[$pin xMin] >= [$box xMin] && [$pin xMax] <= [$box xMax]
        && [$pin yMax] >= [$box yMin] - $reach && [$pin yMin] <= [$box yMax] + $reach} {
      set covered 1
    }
  }
  if {!$covered} continue
  set buffer [[[$bterm getNet] getFirstOutput] getInst]
  foreach iterm [$buffer getITerms] {
    if {![$iterm isInputSignal]} continue
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    incr moved
  }
}
puts "repair: $moved output buffers moved off the partitions"

# slew, capacitance and fanout
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

# setup only; hold is repaired once the clock trees exist
repair_timing -setup -repair_tns 100 -max_passes 10000

foreach net $lane_nets {
  $net setDoNotTouch 0
}
report_worst_slack -max
report_tns

save_stage 3_2_repair
