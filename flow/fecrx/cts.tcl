# fecrx clock trees

source $::env(FECRX_ROOT)/flow/fecrx/corners.tcl
source $root/flow/fecrx/clock_tree.tcl
read_stage 4_1_scan
read_constraints $root/flow/fecrx/func.sdc
set_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set db [ord::get_db]
set block [ord::get_db_block]

# The partition's own core_clk insertion at each corner, from its clock report.
set lane_insertion {}
set channel [open $::env(LANE_CLOCKS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^clocks: core core_clk (\w+) insertion ([\d.]+) ps, earliest ([\d.]+) ps} $line -> corner late early]} {
    dict set lane_insertion $corner [expr {($late + $early) / 2}]
  }
}
close $channel
if {![dict exists $lane_insertion slow] || ![dict exists $lane_insertion fast]} {
  error "clocks: $::env(LANE_CLOCKS) gives no core_clk insertion of the partition"
}
puts [format "clocks: partition clock report, core_clk mean insertion %.1f ps slow, %.1f ps fast" \
  [dict get $lane_insertion slow] [dict get $lane_insertion fast]]

# A view written after the partition's tree gives the insertion that sign-off
# times with, as the mean of its rising clock tree paths, and replaces the
# report. A view written before the tree loads its core_clk pin with the whole
# unbuffered net, so no balance against it would hold.
set stale_view 0
foreach corner {slow fast} {
  set channel [open [string map [list _slow.lib _$corner.lib] $::env(LANE_LIB)]]
  set liberty [read $channel]
  close $channel
  if {![regexp {pin\("core_clk"\).*?min_clock_tree_path;.*?values\("([\d.]+)"\).*?max_clock_tree_path;.*?values\("([\d.]+)"\)} \
        $liberty -> early late]} {
    puts "clocks: the partition's $corner view has no clock tree path, the clock report stands"
    continue
  }
  if {$late > 1.5 * [dict get $lane_insertion $corner]} {
    set stale_view 1
    continue
  }
  dict set lane_insertion $corner [expr {($early + $late) / 2}]
  puts [format "clocks: partition %s view, core_clk insertion %.1f to %.1f ps" $corner $early $late]
}

# Take the SRAM and partition clock pins off core_clk, so that the tree
# builder sees only registers and clock gates.
set core_clock [[$block findBTerm core_clk] getNet]
set sram_clocks {}
set lane_clocks {}
foreach iterm [$core_clock getITerms] {
  switch [[[$iterm getInst] getMaster] getName] {
    fakeram7_64x256 { lappend sram_clocks $iterm }
    fecrx_lane { lappend lane_clocks $iterm }
  }
}
foreach iterm [concat $sram_clocks $lane_clocks] {
  $iterm disconnect
}
puts "clocks: [llength $sram_clocks] SRAM and [llength $lane_clocks] partition clock pins taken off core_clk"

# The forwarded clocks go straight to their partitions and get no tree, so
# their pins are taken off until the trees are built.
set fclk_pins {}
foreach lane {0 1 2 3} {
  set pin [lindex [[[$block findBTerm lane${lane}_fclk] getNet] getITerms] 0]
  $pin disconnect
  lappend fclk_pins $lane $pin
}

# register trees of core_clk and ring_clk in LVT
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Give every forwarded clock an LVT port buffer next to its partition pin.
foreach {lane pin} $fclk_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_net [[$block findBTerm lane${lane}_fclk] getNet]
  set net [clock_buffer BUFx4_ASAP7_75t_L lane${lane}_fclk_buffer $x [[$block getCoreArea] yMin] $port_net]
  $pin connect $net
}

# Count the buffers between core_clk and a clock net, or return -1 for a net
# behind a clock gate.
proc buffer_depth {net} {
  global core_clock
  set depth 0
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return -1 }
    set net [[$inst findITerm A] getNet]
    incr depth
  }
  expr {$net eq $core_clock ? $depth : -1}
}

# Feed the four partition pins from core_clk through a trunk buffer at the
# pin and one branch buffer above each pair of partitions.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set trunk [clock_buffer BUFx12_ASAP7_75t_L lane_clk_trunk [$pin_box xMin] [expr {[$pin_box yMin] - 1000}] $core_clock]
set pairs [lsort -integer -index 0 [lmap iterm $lane_clocks {
  set box [$iterm getBBox]
  list [$box xMin] [$box yMax] $iterm
}]]
foreach half {0 1} {
  set pair [lrange $pairs [expr {2 * $half}] [expr {2 * $half + 1}]]
  set x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
  set y [expr {[lindex $pair 0 1] + 3000}]
  set branch [clock_buffer BUFx12_ASAP7_75t_L lane_clk_branch_$half $x $y $trunk]
  foreach entry $pair {
    [lindex $entry 2] connect $branch
  }
}
detailed_placement
check_placement -verbose

# Move the port budgets to the built tree.
set ::clock_tree_built 1
read_constraints $root/flow/fecrx/func.sdc

# Balance and repair with M7 wires on the clock nets. On the routed top of
# run top-route-4 this estimate gave 236.7 ps at the partition pins and
# 446.7 ps at the top's registers against 225.5 and 441.5 ps extracted,
# where M5 wires gave 286.2 and 473.3 ps and so left the partitions early.
set_wire_rc -clock -layer M7
estimate_parasitics -placement

set core_registers [core_register_pins]
set lane_pins [get_pins u_lane*/core_clk]

# The tree builder balances the clock gates as sinks, so registers behind a
# gate come as late as the subtree below it is deep, and the free leaves
# differ by their wires. Bring every leaf to the arrival of the late ones
# with LVT delay buffers ahead of the cell that drives it, a tree buffer or
# a clock gate. A driver that also feeds other tree cells is left alone.
set leaf_step 25.0
set added_at {}
for {set pass 0} {$pass < 4} {incr pass} {
  set groups {}
  foreach pin $core_registers {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    dict lappend groups [[$driver getInst] getName] $pin
  }
  set means {}
  dict for {leaf pins} $groups {
    set inst [$block findInst $leaf]
    set other_loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal] || [[[$load getInst] getMaster] isSequential]} continue
        foreach pin [[$load getInst] getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { incr other_loads }
        }
      }
    }
    if {$other_loads == 0} {
      dict set means $leaf [mean_arrival $pins core_clk slow]
    }
  }

  # Fix the target on the first pass, and take the delay of one buffer
  # from what the previous pass achieved.
  if {$pass == 0} {
    set sorted [lsort -real [dict values $means]]
    set target [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
  } elseif {[dict size $added_at] > 0} {
    set shift 0.0
    set count_total 0
    dict for {leaf entry} $added_at {
      lassign $entry before count
      set shift [expr {$shift + [dict get $means $leaf] - $before}]
      incr count_total $count
    }
    set leaf_step [expr {max(10.0, $shift / $count_total)}]
  }

  set added_at {}
  set added 0
  dict for {leaf mean} $means {
    set count [expr {min(6, int(floor(($target - $mean) / $leaf_step + 0.3)))}]
    if {$count <= 0} continue
    set inst [$block findInst $leaf]
    set clock_pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    lassign [cell_centre $inst] x y
    for {set index 0} {$index < $count} {incr index} {
      set net [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect [clock_buffer BUFx4_ASAP7_75t_L leaf_delay_${pass}_$added $x $y $net]
      incr added
    }
    dict set added_at $leaf [list $mean $count]
  }
  puts [format "clocks: leaf pass %d, %d of %d leaves, target %.1f ps, %.1f ps a buffer, %d delay buffers" \
    $pass [dict size $means] [dict size $groups] $target $leaf_step $added]
  if {$added == 0} break
  detailed_placement
  estimate_parasitics -placement
}
report_insertion top core_clk $core_registers

# Clock each SRAM about 60 ps ahead of the registers, from a buffer at its
# pin fed by the nearest free tree net that arrives early enough. The SRAM
# inputs need 50 ps of hold, and the early clock saves about 2,000 hold
# buffers against write paths with 600 ps of setup slack.
set target [expr {[mean_arrival $core_registers core_clk fast] - 60.0}]
set candidates {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [buffer_depth $output] < 0} continue
  set arrival [lindex [clock_arrivals [get_pins [$inst getName]/Y] core_clk fast] 0]
  if {$arrival eq "" || $arrival > $target || $arrival < $target - 40.0} continue
  lappend candidates [list {*}[cell_centre $inst] $output $arrival]
}
if {[llength $candidates] == 0} {
  error "clocks: no free tree net arrives within 40 ps before [format %.1f $target] ps for the SRAMs"
}
foreach iterm $sram_clocks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best inf
  foreach candidate $candidates {
    lassign $candidate buffer_x buffer_y net arrival
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
      set nearest_arrival $arrival
    }
  }
  set name [[$iterm getInst] getName]
  regsub -all {[^A-Za-z0-9]+} $name _ name
  $iterm connect [clock_buffer BUFx4_ASAP7_75t_L ${name}_clock $x $y $nearest]
  puts [format "clocks: %s fed from %s (%.1f ps fast), %.1f um away" [[$iterm getInst] getName] \
    [$nearest getName] $nearest_arrival [ord::dbu_to_microns [expr {round($best)}]]]
}
detailed_placement
estimate_parasitics -placement

# Balance the top's registers against the partitions' registers at the slow
# corner. Each pass puts one more LVT buffer ahead of whichever side is early.
# On a stale view the top is left as built, and this stage must run again
# on the new views.
set passes [expr {$stale_view ? 0 : 16}]
if {$stale_view} {
  puts "clocks: the partition's Liberty view predates its clock tree, so the hierarchy is left unbalanced"
}
set delay_count 0
for {set pass 0} {$pass < $passes} {incr pass} {
  lassign [hierarchy_gap [dict get $lane_insertion slow]] top lane gap
  puts [format "clocks: pass %d top registers %.1f ps, partition registers %.1f ps, gap %.1f ps" $pass $top $lane $gap]
  if {abs($gap) < 12.0} break
  if {$gap > 0} {
    delay_hierarchy_side top core_clk_delay_$delay_count
  } else {
    delay_hierarchy_side lane lane_clk_delay_$delay_count
  }
  incr delay_count
  detailed_placement
  read_constraints $root/flow/fecrx/func.sdc
  estimate_parasitics -placement
}
puts "clocks: $delay_count delay buffers added to balance the hierarchy"
check_placement -verbose

# insertion and skew before repair
report_insertion top core_clk $core_registers
report_insertion partition_pins core_clk $lane_pins
report_insertion ring ring_clk [get_pins u_ring_stage.*/CLK]

save_stage 4_2_cts_tree

# Repair setup, then hold at both corners, with a hold margin for the
# parasitics that routing adds.
# A stale partition view puts the partition's registers a whole unbuffered
# tree late, so its paths would draw buffers that the real view does not
# need. Those paths are left out of repair until the view is rewritten.
# Keep repair from cloning the ring stage's clock mux, which it takes for a
# clock gate on func_mode.
set_dont_touch [get_cells u_ring_stage.u_clock_mux.u_mux]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
if {$stale_view} {
  set lane_inputs [get_pins -of_objects [get_cells u_lane*] -filter "direction == input"]
  set lane_outputs [get_pins -of_objects [get_cells u_lane*] -filter "direction == output"]
  set_false_path -to $lane_inputs
  set_false_path -through $lane_outputs
  puts "timing: paths to and from the partitions left out of repair on the stale view"
}

# Global routing costs the top's worst paths over 100 ps against the
# placement estimate, so setup is repaired here with 40 ps in hand.
repair_timing -setup -setup_margin 40 -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect
if {$stale_view} {
  unset_path_exceptions -to $lane_inputs
  unset_path_exceptions -through $lane_outputs
}

# reports
set report_dir $build/reports
estimate_parasitics -placement
report_insertion top core_clk $core_registers
report_insertion partition_pins core_clk $lane_pins
report_insertion ring ring_clk [get_pins u_ring_stage.*/CLK]
foreach corner {slow fast} {
  set lane [dict get $lane_insertion $corner]
  set top [mean_arrival $core_registers core_clk $corner]
  set pins [mean_arrival $lane_pins core_clk $corner]
  puts [format "clocks: %s corner top registers mean %.1f ps, partition registers mean %.1f ps, difference %.1f ps" \
    $corner $top [expr {$pins + $lane}] [expr {$pins + $lane - $top}]]
}
source $root/flow/fecrx/slack.tcl
report_slack cts
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/cts_hold.rpt
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_drv.rpt

save_stage 4_3_cts
