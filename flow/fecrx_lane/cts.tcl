# Lane partition clock trees

source flow/fecrx_lane/setup.tcl
source flow/fecrx_lane/checks.tcl
source flow/fecrx_lane/clocks.tcl
read_lane_database scan_stitch
read_checked_sdc flow/fecrx_lane/func.sdc
set_lane_parasitics
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Find the lane clock as the output of the mux that lane_fclk enters
set mux [[lindex [[[$block findBTerm lane_fclk] getNet] getITerms] 0] getInst]
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} { set lane_clock [$iterm getNet] }
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place a buffer centred on a point and give it a new output net. The buffer
# and its net must not share a name, because SPEF readers take the net's
# internal nodes (NET:1) for pins of the instance.
proc clock_buffer {master_name name x y input} {
  global db block
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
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

# Build both trees with the tree builder first, which balances the gated
# branches of the core tree against its free ones. Without dummy loads the
# core tree keeps its insertion and skew (run lane-cts-3), and the 316 that
# the builder hung on it took 0.38 mW at TT.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Tell a dummy load of the tree builder, a plain cell that drives nothing
proc is_dummy_load {inst} {
  if {[[$inst getMaster] isSequential]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Remove the tree builder's buffers and dummy loads below a net, and return
# the clock pins that they drove
set dummy_loads 0
proc strip_buffers {root} {
  global dummy_loads
  set sinks {}
  set pending [list $root]
  set buffers {}
  set nets {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
          lappend nets $output
        }
      } elseif {[is_dummy_load $inst]} {
        lappend buffers $inst
        incr dummy_loads
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  return $sinks
}

proc sink_centroid {iterms} {
  centroid [lmap iterm $iterms {$iterm getInst}]
}

# Split clock pins into groups of about the given size by k-means on their
# locations, seeded from runs of the pins sorted by x
proc cluster_sinks {iterms size} {
  set count [expr {max(1, int(round(double([llength $iterms]) / $size)))}]
  set points {}
  foreach iterm $iterms {
    lassign [cell_centre [$iterm getInst]] x y
    lappend points [list $x $y $iterm]
  }
  set points [lsort -integer -index 0 $points]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    set run [lrange $points [expr {($group * [llength $points]) / $count}] [expr {(($group + 1) * [llength $points]) / $count - 1}]]
    lappend centres [sink_centroid [lmap point $run {lindex $point 2}]]
  }
  for {set pass 0} {$pass < 10} {incr pass} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y iterm
      set best 0
      set best_distance inf
      for {set group 0} {$group < $count} {incr group} {
        lassign [lindex $centres $group] centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $iterm]]
    }
    set members [lsearch -all -inline -not -exact $members {}]
    set count [llength $members]
    set centres [lmap group $members {sink_centroid $group}]
  }
  return $members
}

# Take out the chain of delay buffers that the tree builder put ahead of the
# mux's test input to balance it as a sink. The mux is fed from its tree net
# again once the lane tree is rebuilt.
set test_input [$mux findITerm A1]
set net [$test_input getNet]
set removed 0
while {[llength [$net getITerms]] == 2} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
  set inst [$driver getInst]
  set upstream [[$inst findITerm A] getNet]
  $test_input disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $test_input connect $upstream
  set net $upstream
  incr removed
}
puts "clocks: $removed delay buffers removed ahead of the mux's core_clk input"

# Take out the tree builder's buffers between the mux and the lane registers
# and clock gates, because its three levels miss the 140 ps insertion
set sinks [strip_buffers $lane_clock]
puts "clocks: lane tree of the tree builder removed, [llength $sinks] sinks"

# Swap the clock mux to SLVT. The entry gates below load the trunks more,
# and the faster mux keeps the capture flops near 110 ps of insertion.
$mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]

# Rebuild the forwarded clock tree in two levels of SLVT buffers, which take
# 13 ps off the LVT tree's 133 ps insertion. Two trunk buffers stand next
# to the mux, so that it sees a short light net, and each drives the leaf
# buffers of one half of the capture band. The write-side flops get a leaf
# of their own.
set leaf_size 20
set leaf_master BUFx12_ASAP7_75t_SL
set trunk_master BUFx24_ASAP7_75t_SL
set band {}
set write_side {}
set gates {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } elseif {[string match {u_capture.*} [$inst getName]]} {
    lappend band [list [lindex [cell_centre $inst] 0] $iterm]
  } else {
    lappend write_side $iterm
  }
}
set band [lmap entry [lsort -integer -index 0 $band] {lindex $entry 1}]
set leaves {}
set leaf_count [expr {int(ceil(double([llength $band]) / $leaf_size))}]
for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
  set first [expr {($leaf * [llength $band]) / $leaf_count}]
  set last [expr {(($leaf + 1) * [llength $band]) / $leaf_count - 1}]
  lappend leaves [lrange $band $first $last]
}

lassign [cell_centre $mux] mux_x mux_y
set half [expr {($leaf_count + 1) / 2}]
set sides [list [lrange $leaves 0 [expr {$half - 1}]] [concat [lrange $leaves $half end] [list $write_side]]]
set leaf_index 0
set trunks {}
for {set side 0} {$side < 2} {incr side} {
  set offset [expr {$side == 0 ? -1500 : 1500}]
  set trunk [clock_buffer $trunk_master lane_clk_trunk_$side [expr {$mux_x + $offset}] [expr {$mux_y + 270}] $lane_clock]
  lappend trunks $trunk
  foreach leaf_sinks [lindex $sides $side] {
    lassign [sink_centroid $leaf_sinks] x y
    set leaf_net [clock_buffer $leaf_master lane_clk_leaf_$leaf_index $x $y $trunk]
    foreach iterm $leaf_sinks {
      $iterm connect $leaf_net
    }
    incr leaf_index
  }
}
puts "clocks: lane tree rebuilt with 2 trunk and $leaf_index leaf buffers"

# Hang two FIFO entry gates on each trunk, next to it, and give each gate two
# trunk buffers, one at the centre of each half of its flops, and one level of
# leaves. The entries capture the capture register directly. With the tree
# builder's three levels below a gate they were clocked 80 ps after it at the
# fast corner, and with the gates on the mux output the capture insertion
# reached 140 ps.
#
# The 1,568 entries also set the mean that sign-off's port-skew check holds the
# capture flops to. An ICGx8DC and BUFx16f leaves of about 24 flops clock them
# about 25 ps earlier than an ICGx4 and BUFx12 leaves of 14, which keeps the
# earliest capture flop within 60.2 ps of that mean without delaying it.
set gate_master ICGx8DC_ASAP7_75t_SL
set entry_leaf_size 24
set entry_leaf_master BUFx16f_ASAP7_75t_SL
set gate_index 0
# Take the gates in the order of their names. Sorting the handles would
# order them by address, which changes from run to run.
foreach name [lsort -dictionary [lmap gate $gates {$gate getName}]] {
  set gate [$block findInst $name]
  set gated [[$gate findITerm GCLK] getNet]
  set gate_sinks [strip_buffers $gated]
  $gate swapMaster [$db findMaster $gate_master]
  [$gate findITerm CLK] connect [lindex $trunks [expr {$gate_index / 2}]]
  set x [expr {$mux_x + round(($gate_index - 1.5) * 3000)}]
  set y [expr {$mux_y + 810}]
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
  set groups [cluster_sinks $gate_sinks $entry_leaf_size]
  set keyed [lmap group $groups {list [lindex [sink_centroid $group] 0] $group}]
  set groups [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $groups] / 2}]
  set leaf_index 0
  foreach side {0 1} part [list [lrange $groups 0 [expr {$half - 1}]] [lrange $groups $half end]] {
    lassign [sink_centroid [concat {*}$part]] x y
    set trunk [clock_buffer $trunk_master lane_entry_${gate_index}_trunk_$side $x $y $gated]
    foreach group $part {
      lassign [sink_centroid $group] x y
      set leaf_net [clock_buffer $entry_leaf_master lane_entry_${gate_index}_leaf_$leaf_index $x $y $trunk]
      foreach iterm $group {
        $iterm connect $leaf_net
      }
      incr leaf_index
    }
  }
  puts "clocks: [$gate getName] ($gate_master) drives $leaf_index leaf buffers for [llength $gate_sinks] flops"
  incr gate_index
}
puts "clocks: $dummy_loads dummy loads of the tree builder removed from the lane trees"
detailed_placement
check_legal_placement

# Move the port budgets to the mean arrival of the built tree
set ::clock_tree_built 1
read_checked_sdc flow/fecrx_lane/func.sdc
estimate_parasitics -placement

# In shift every lane register takes core_clk through the mux's test input.
# Feed that input from the free core tree net that centres the lane
# registers, from the earliest capture flop to the latest FIFO entry, on
# the core registers at the slow corner, nearest to the mux. The lane tree
# spreads over about 68 ps, so the lane registers then lie inside the core
# registers' spread on both sides as far as they can.
set flop_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"]
set core_arrivals [clock_arrivals $flop_clocks core_clk slow]
set core_middle [expr {([tcl::mathfunc::min {*}$core_arrivals] + [tcl::mathfunc::max {*}$core_arrivals]) / 2}]
set capture_clocks [get_pins -of_objects [get_cells u_capture.*] -filter "name == CLK"]
set entry_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" u_fifo.g_entry*] -filter "name == CLK"]
set mux_input [lindex [clock_arrivals [get_pins [$mux getName]/B1] lane_fclk slow] 0]
set lane_middle [expr {([tcl::mathfunc::min {*}[clock_arrivals $capture_clocks lane_fclk slow]] \
  + [tcl::mathfunc::max {*}[clock_arrivals $entry_clocks lane_fclk slow]]) / 2 - $mux_input}]
set target [expr {$core_middle - $lane_middle}]
set best ""
lassign [cell_centre $mux] mux_x mux_y
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![string match *core_clk* [$inst getName]]} continue
  set arrival [lindex [clock_arrivals [get_pins [$inst getName]/Y] core_clk slow] 0]
  if {$arrival eq ""} continue
  lassign [cell_centre $inst] x y
  set cost [expr {abs($target - $arrival) + 0.2 * (abs($x - $mux_x) + abs($y - $mux_y)) / $micron}]
  if {$best eq "" || $cost < [lindex $best 0]} {
    set best [list $cost [[$inst findITerm Y] getNet] $arrival]
  }
}
if {$best eq ""} {
  error "clocks: no core_clk tree net to feed the mux from"
}
lassign $best cost feed arrival
$test_input disconnect
$test_input connect $feed
puts [format "clocks: mux core_clk input fed from %s (%.1f ps slow, target %.1f ps, lane registers centred %.1f ps behind the mux, core registers centred at %.1f ps)" \
  [$feed getName] $arrival $target $lane_middle $core_middle]
estimate_parasitics -placement
report_group_slack cts_tree

# Repair setup, then hold at both corners. The hold margin covers the 4 to 6 ps
# that the top loses in flat timing.
repair_timing -setup -setup_margin 5 -repair_tns 100
allow_hold_delay_cells
repair_timing -hold -hold_margin 10
detailed_placement
check_legal_placement
check_supplies
estimate_parasitics -placement
report_group_slack cts

# Report insertion and skew
set flop_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"]
set capture_clocks [get_pins -of_objects [get_cells u_capture.*] -filter "name == CLK"]
set entry_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" u_fifo.g_entry*] -filter "name == CLK"]
report_insertion capture lane_fclk $capture_clocks
report_insertion entries lane_fclk $entry_clocks
report_insertion lane lane_fclk $flop_clocks
report_insertion core core_clk $flop_clocks

write_db build/fecrx_lane/cts.odb
