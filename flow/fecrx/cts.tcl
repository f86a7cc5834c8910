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

# Rebuild scan_en as a tree of its own. Placement repair buffered it before
# the scan flops existed, so the swapped flops hang on its first net. Take
# every buffer below the port buffer out, split the enable pins into
# clusters of a few tens of pins and microns with a buffer at each centre,
# and group those buffers the same way up to the port buffer.
source $root/flow/clock_gates.tcl

set enable_port [[$block findBTerm scan_en] getNet]
set port_buffer ""
foreach iterm [$enable_port getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq ""} {
  error "scan: scan_en has no port buffer"
}
set enable_root [[$port_buffer findITerm Y] getNet]
lassign [loads_through_buffers $enable_root] buffers enable_pins
set sinks {}
foreach iterm $enable_pins {
  set box [$iterm getBBox]
  lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  $iterm disconnect
}
foreach buffer $buffers {
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
set removed [llength $buffers]

# Cluster sizes and buffers for each level, pins first
set level 0
foreach {size span master} {24 30 BUFx4_ASAP7_75t_R 12 90 BUFx8_ASAP7_75t_R 6 250 BUFx12_ASAP7_75t_R 4 1000 BUFx16f_ASAP7_75t_R} {
  set clusters [split_by_location $sinks $size [ord::microns_to_dbu $span]]
  set next {}
  foreach cluster $clusters {
    set x [expr {[tcl::mathfunc::sum {*}[lmap sink $cluster {lindex $sink 0}]] / [llength $cluster]}]
    set y [expr {[tcl::mathfunc::sum {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster]}]
    set name scan_enable_${level}_[llength $next]
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach sink $cluster {
      [lindex $sink 2] connect $net
    }
    lappend next [list [expr {round($x)}] [expr {round($y)}] [$buffer findITerm A]]
  }
  puts "scan: scan_en level $level, [llength $sinks] loads in [llength $clusters] clusters on $master"
  set sinks $next
  incr level
  if {[llength $sinks] <= 4} break
}
foreach sink $sinks {
  [lindex $sink 2] connect $enable_root
}
puts "scan: scan_en tree of $level levels under [$port_buffer getName], $removed earlier buffers removed"
detailed_placement

# Split the clock gates of the wide banks into gates of at most 32 registers
# within 20 um, each next to its registers, so that a gated register is as
# deep in the tree as a free one. The scan chains were ordered by the
# unsplit gates, so a chain can pass between copies that the tree clocks
# apart. Splitting ahead of the chains (run top-cts-17) made the free
# registers' tree 23 ps later and the top's skew 79 ps, so it is done here.
split_clock_gates ICGx4_ASAP7_75t_L 32 20.0

# Give a gate of more than 20 registers the stronger ICGx8DC. On ICGx4 the
# gates' delay to their registers ran from 20 to 60 ps with their number.
set strong 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > 21} {
    $inst swapMaster [$db findMaster ICGx8DC_ASAP7_75t_L]
    incr strong
  }
}
puts "clocks: $strong clock gates of more than 20 registers on ICGx8DC_ASAP7_75t_L"
detailed_placement

# Take the SRAM and partition clock pins off core_clk, so that the tree
# below is built over registers and clock gates alone.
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

# Build the top's core_clk tree by hand, one column for each lane slice. A
# slice's registers lie between its two SRAMs above its partition, so each
# column has its tap at the middle of its partition, and the four taps hang
# on a trunk of equal branches: a spine buffer between the middle slices
# and one buffer between each pair. Below its tap a column has three levels
# of clusters, each buffer at the centre of its loads: leaves of registers,
# branches of leaves and clock gates, and column trunks of branches. Every
# free register is then the same number of stages from the root, and every
# gated one too with its gate in place of a leaf. Clusters are limited by
# their loads' input capacitance, because a gate's clock pin takes up to
# seven times a register's. The tree builder's own H-tree reached the
# slices at the die's ends over nets of about 80 um from branch points near
# the middle slices, and clocked their registers about 30 ps after the rest
# (run top-dev-3).

# Input capacitance of a pin in fF, from the slow corner's Liberty
set pin_loads {}
proc pin_load {iterm} {
  global pin_loads
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $pin_loads $key]} {
    dict set pin_loads $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  dict get $pin_loads $key
}

# Halve a list of {x y pin load} along its longer side, at its median load,
# until each part holds at most a load in fF within a span of width and
# height added.
proc split_by_load {sinks load span} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set total [tcl::mathfunc::sum {*}[lmap sink $sinks {lindex $sink 3}]]
  if {[llength $sinks] == 1 || ($total <= $load && $width + $height <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half 0.0
  set cut 0
  while {$cut < [llength $sorted] - 1} {
    set half [expr {$half + [lindex $sorted $cut 3]}]
    incr cut
    if {$half >= $total / 2} break
  }
  concat [split_by_load [lrange $sorted 0 [expr {$cut - 1}]] $load $span] \
    [split_by_load [lrange $sorted $cut end] $load $span]
}

# Put a clock buffer at the centre of each cluster of sinks, each sink as
# {x y pin load}, and return the buffers' inputs as sinks of the next level.
# The cell is the first of the masters whose load limit covers the cluster.
proc cluster_clock {sinks load span_um masters prefix} {
  set block [ord::get_db_block]
  set next {}
  foreach cluster [split_by_load $sinks $load [ord::microns_to_dbu $span_um]] {
    set total [tcl::mathfunc::sum {*}[lmap sink $cluster {lindex $sink 3}]]
    foreach {most master} $masters {
      if {$total <= $most} break
    }
    set buffer_master [[ord::get_db] findMaster $master]
    set x [expr {round([tcl::mathfunc::sum {*}[lmap sink $cluster {lindex $sink 0}]] / [llength $cluster])}]
    set y [expr {round([tcl::mathfunc::sum {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster])}]
    set name ${prefix}_[llength $next]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach sink $cluster {
      [lindex $sink 2] connect $net
    }
    set input [$buffer findITerm A]
    lappend next [list $x $y $input [pin_load $input]]
  }
  return $next
}

# The ring stage's clock mux is taken off core_clk as well until the tree is
# balanced. Its input wire from the root slowed every register by about
# 5 ps, so the leaf balancing that came before its feed delayed 156 leaves
# more than needed (run top-cts-23).
set ring_mux [$block findInst u_ring_stage.u_clock_mux.u_mux]
set ring_mux_clock ""
set columns [lsort -real [lmap iterm $lane_clocks {lindex [cell_centre [$iterm getInst]] 0}]]
set registers {}
set gates {}
foreach iterm [$core_clock getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {$inst eq $ring_mux} {
    set ring_mux_clock $iterm
    $iterm disconnect
    continue
  }
  lassign [cell_centre $inst] x y
  set nearest 0
  foreach index {1 2 3} {
    if {abs([lindex $columns $index] - $x) < abs([lindex $columns $nearest] - $x)} {
      set nearest $index
    }
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend gates $nearest [list $x $y $iterm [pin_load $iterm]]
  } else {
    dict lappend registers $nearest [list $x $y $iterm [pin_load $iterm]]
  }
  $iterm disconnect
}
if {$ring_mux_clock eq ""} {
  error "clocks: [$ring_mux getName] is not fed from core_clk"
}
set sink_ys [lmap sink [concat {*}[dict values $registers] {*}[dict values $gates]] {lindex $sink 1}]
set trunk_y [expr {[tcl::mathfunc::sum {*}$sink_ys] / [llength $sink_ys]}]
set spine [clock_buffer BUFx24_ASAP7_75t_L core_clk_spine [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}] $trunk_y $core_clock]
foreach half {0 1} {
  set left [lindex $columns [expr {2 * $half}]]
  set right [lindex $columns [expr {2 * $half + 1}]]
  set half_net [clock_buffer BUFx24_ASAP7_75t_L core_clk_half_$half [expr {($left + $right) / 2}] $trunk_y $spine]
  foreach index [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set leaves [cluster_clock [dict get $registers $index] 7.5 24.0 {4.0 BUFx4_ASAP7_75t_L 7.5 BUFx8_ASAP7_75t_L} core_clk_leaf_$index]
    set branches [cluster_clock [concat $leaves [dict get $gates $index]] 24.0 40.0 {24.0 BUFx12_ASAP7_75t_L} core_clk_branch_$index]
    set trunks [cluster_clock $branches 10.0 100.0 {10.0 BUFx16f_ASAP7_75t_L} core_clk_trunk_$index]
    set trunk_ys [lmap trunk $trunks {lindex $trunk 1}]
    set tap [clock_buffer BUFx24_ASAP7_75t_L core_clk_column_$index [lindex $columns $index] \
      [expr {[tcl::mathfunc::sum {*}$trunk_ys] / [llength $trunk_ys]}] $half_net]
    foreach trunk $trunks {
      [lindex $trunk 2] connect $tap
    }
    puts [format "clocks: column %d at x %.1f um, %d registers in %d leaves, %d clock gates, %d branches, %d trunks" \
      $index [ord::dbu_to_microns [expr {round([lindex $columns $index])}]] [llength [dict get $registers $index]] \
      [llength $leaves] [llength [dict get $gates $index]] [llength $branches] [llength $trunks]]
  }
}
detailed_placement

# ring_clk and its stage clock get the tree builder's trees in LVT
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -clk_nets {ring_clk u_ring_stage.stage_clk}

# Give every forwarded clock an LVT port buffer next to its partition pin.
foreach {lane pin} $fclk_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_net [[$block findBTerm lane${lane}_fclk] getNet]
  set net [clock_buffer BUFx4_ASAP7_75t_L lane${lane}_fclk_buffer $x [lowest_row] $port_net]
  $pin connect $net
}

# Feed the four partition pins from core_clk through a trunk buffer at the
# pin, a split buffer above the middle of the partition row and one branch
# buffer above each pair of partitions. The split keeps the trunk's long
# vertical wire and the branches' horizontal wires on separate drivers.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pairs [lsort -integer -index 0 [lmap iterm $lane_clocks {
  set box [$iterm getBBox]
  list [$box xMin] [$box yMax] $iterm
}]]
set branch_y [expr {[lindex $pairs 0 1] + 3000}]
set trunk [clock_buffer BUFx24_ASAP7_75t_L lane_clk_trunk [$pin_box xMin] [expr {[$pin_box yMin] - 1000}] $core_clock]
set split [clock_buffer BUFx24_ASAP7_75t_L lane_clk_split [$pin_box xMin] $branch_y $trunk]
foreach half {0 1} {
  set pair [lrange $pairs [expr {2 * $half}] [expr {2 * $half + 1}]]
  set x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
  set branch [clock_buffer BUFx16f_ASAP7_75t_L lane_clk_branch_$half $x $branch_y $split]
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

# A gate hangs on a branch in place of a leaf, and its delay differs from a
# leaf's by its number of registers. Feed each gate from the tree net that
# brings its registers to within 10 ps before or 5 ps after the free
# registers' mean, nearest to the gate and within 60 um. A farther net adds
# a wire as slow as the lateness that it removes. A net takes at most three
# gates more than it had, because each adds its wire and pin to every load
# of that net, and a net that took a dozen came 121 ps late (run
# top-cts-12). A gate that finds no such net is fed in a second round from
# a net up to 35 ps earlier, and the leaf balancing below delays it. A gate
# that still finds none may take a leaf net in the same way, or else stays
# on its branch.
proc gated_registers {} {
  set gated {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pins {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $pins] > 0} {
      dict set gated $inst $pins
    }
  }
  return $gated
}

proc gate_taps {tree} {
  lmap tap [tree_taps slow 0.0 1e9] {
    set net [lindex $tap 2]
    if {[string match lane_clk_* [$net getName]]} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        set leaf 1
      }
    }
    if {$leaf && $tree ne "registers"} continue
    set tap
  }
}

set joined {}
proc feed_gates {gated reference early tree} {
  global joined
  set block [ord::get_db_block]
  set taps [gate_taps $tree]
  set tap_reach [ord::microns_to_dbu 60.0]
  set moved 0
  set left_nets {}
  dict for {inst pins} $gated {
    set off [expr {[mean_arrival $pins core_clk slow] - $reference}]
    set clock_pin [$inst findITerm CLK]
    set target [expr {[mean_arrival [get_pins [$inst getName]/CLK] core_clk slow] - $off}]
    set window [lmap tap $taps {
      if {[lindex $tap 3] < $target - $early || [lindex $tap 3] > $target + 5.0} continue
      if {[dict exists $joined [lindex $tap 2]] && [dict get $joined [lindex $tap 2]] + [pin_load $clock_pin] > 6.0} continue
      set tap
    }]
    if {[llength $window] == 0} {
      puts [format "clocks: no tree net near %.1f ps for %s, left as built" $target [$inst getName]]
      continue
    }
    lassign [cell_centre $inst] x y
    lassign [nearest_tap $window $x $y] net arrival distance
    if {$distance > $tap_reach} {
      puts [format "clocks: nearest tree net near %.1f ps for %s is %.1f um away, left as built" $target [$inst getName] \
        [ord::dbu_to_microns [expr {round($distance)}]]]
      continue
    }
    dict unset gated $inst
    if {![dict exists $joined $net]} {
      dict set joined $net 0.0
    }
    dict set joined $net [expr {[dict get $joined $net] + [pin_load $clock_pin]}]
    dict set left_nets [[$clock_pin getNet] getName] 1
    $clock_pin disconnect
    $clock_pin connect $net
    incr moved
  }

  # Remove the buffers that drive nothing any more
  dict for {name unused} $left_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_dead_buffers $net
    }
  }
  estimate_parasitics -placement
  return [list $moved $gated]
}

set gated [gated_registers]
set gated_names {}
foreach pin [concat {*}[dict values $gated]] {
  dict set gated_names [get_full_name $pin] 1
}
set free_pins [lmap pin $core_registers {
  if {[dict exists $gated_names [get_full_name $pin]]} continue
  set pin
}]
set free_mean [mean_arrival $free_pins core_clk slow]
lassign [feed_gates $gated $free_mean 10.0 gates] moved left
lassign [feed_gates $left $free_mean 35.0 gates] moved_early left
lassign [feed_gates $left $free_mean 35.0 registers] moved_registers left
puts [format "clocks: %d clock gates, %d fed again, %d of them early, %d from the register tree, %d left, free registers at %.1f ps" \
  [dict size $gated] [expr {$moved + $moved_early + $moved_registers}] $moved_early $moved_registers [dict size $left] $free_mean]
detailed_placement
estimate_parasitics -placement
set core_registers [core_register_pins]

# The free leaves differ by their wires, and a gate's registers by the gate.
# Bring every leaf that is early to a target arrival with LVT delay buffers
# ahead of the cell that drives it, a tree buffer or a clock gate. A leaf
# later than the target is left as it is. A leaf 10 ps early already gets a
# buffer, because every early leaf draws hold buffers on the paths that it
# launches into later ones.
proc balance_leaves {pins prefix target} {
  set block [ord::get_db_block]
  set leaf_step 25.0
  set added_at {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set groups {}
    foreach pin $pins {
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      dict lappend groups [[$driver getInst] getName] $pin
    }
    set means {}
    set shared {}
    dict for {leaf leaf_pins} $groups {
      set inst [$block findInst $leaf]
      set other_loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
          set load_master [[$load getInst] getMaster]
          if {[$load isOutputSignal] || ([$load_master isSequential] && ![string match ICG* [$load_master getName]])} continue
          foreach pin [[$load getInst] getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { incr other_loads }
          }
        }
      }
      if {$other_loads > 0} {
        dict set shared $leaf $leaf_pins
      }
      dict set means $leaf [mean_arrival $leaf_pins core_clk slow]
    }

    # Take the delay of one buffer from what the previous pass achieved.
    if {[dict size $added_at] > 0} {
      set shift 0.0
      set count_total 0
      dict for {leaf entry} $added_at {
        if {![dict exists $means $leaf]} continue
        lassign $entry before count
        set shift [expr {$shift + [dict get $means $leaf] - $before}]
        incr count_total $count
      }
      if {$count_total > 0} {
        set leaf_step [expr {max(20.0, $shift / $count_total)}]
      }
    }

    set added_at {}
    set added 0
    dict for {leaf mean} $means {
      set count [expr {min(6, int(floor(($target - $mean) / $leaf_step + 0.6)))}]
      if {$count <= 0} continue
      set inst [$block findInst $leaf]
      if {[dict exists $shared $leaf]} {
        # A driver that also feeds other tree cells or clock gates keeps its
        # input, and the delay buffers go between it and its registers alone.
        set registers [lmap pin [dict get $shared $leaf] {sta::sta_to_db_pin $pin}]
        lassign [cell_centre [[lindex $registers 0] getInst]] x y
        set net [[lindex $registers 0] getNet]
        for {set index 0} {$index < $count} {incr index} {
          set net [clock_buffer BUFx4_ASAP7_75t_L ${prefix}_${pass}_$added $x $y $net]
          incr added
        }
        foreach iterm $registers {
          $iterm disconnect
          $iterm connect $net
        }
      } else {
        set clock_pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        lassign [cell_centre $inst] x y
        for {set index 0} {$index < $count} {incr index} {
          set net [$clock_pin getNet]
          $clock_pin disconnect
          $clock_pin connect [clock_buffer BUFx4_ASAP7_75t_L ${prefix}_${pass}_$added $x $y $net]
          incr added
        }
      }
      dict set added_at $leaf [list $mean $count]
    }
    puts [format "clocks: leaf pass %d, %d of %d leaves, target %.1f ps, %.1f ps a buffer, %d delay buffers" \
      $pass [dict size $means] [dict size $groups] $target $leaf_step $added]
    if {$added == 0} break
    detailed_placement
    estimate_parasitics -placement
  }
  return $target
}
# Balance the top's registers against the partitions' registers by their
# means, at both corners alike. The partitions' feed is mostly wire, which
# slows less than cells from FF to SS, so a balance at SS alone leaves the
# partitions about 20 ps behind the top at FF, and every hold path out of a
# top port into a partition pays for it. Each pass puts one more LVT buffer
# at the root of whichever side is early, so that one buffer moves a side.
set delay_index 0
proc balance_hierarchy {lane_insertion passes} {
  global root delay_index
  set added 0
  set first_side 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    lassign [hierarchy_gap [dict get $lane_insertion slow] slow] top lane slow_gap
    lassign [hierarchy_gap [dict get $lane_insertion fast] fast] fast_top fast_lane fast_gap
    set gap [expr {($slow_gap + $fast_gap) / 2}]
    puts [format "clocks: pass %d top registers %.1f ps, partition registers %.1f ps, gap %.1f ps slow and %.1f ps fast" \
      $pass $top $lane $slow_gap $fast_gap]
    # Stop within 12 ps, or once the early side has changed, because one
    # buffer moves a side by about twice that.
    set side [expr {$gap > 0 ? 1 : -1}]
    if {abs($gap) < 12.0 || $side * $first_side < 0} break
    set first_side $side
    if {$gap > 0} {
      delay_hierarchy_side top core_clk_delay_$delay_index
    } else {
      delay_hierarchy_side lane lane_clk_delay_$delay_index
    }
    incr delay_index
    incr added
    detailed_placement
    read_constraints $root/flow/fecrx/func.sdc
    estimate_parasitics -placement
  }
  return $added
}

# On a stale view the top is left as built, and this stage must run again
# on the new views.
set passes [expr {$stale_view ? 0 : 16}]
if {$stale_view} {
  puts "clocks: the partition's Liberty view predates its clock tree, so the hierarchy is left unbalanced"
}
set delay_count [balance_hierarchy $lane_insertion $passes]

# The leaves' target is the top's own mean register arrival once its root
# is in line with the partitions, and the trim below brings the partitions
# in line again after the leaves have moved. A target at the partitions'
# mean, 4.8 ps later at SS, took 248 delay buffers and 0.85 mW more clock
# power at the clock stage than the tree builder's tree (run top-cts-25).
lassign [hierarchy_gap [dict get $lane_insertion slow] slow] leaf_target lane_mean gap
puts [format "clocks: leaf target %.1f ps, partitions' registers at %.1f ps" $leaf_target $lane_mean]
balance_leaves $core_registers leaf_delay $leaf_target
report_insertion top core_clk $core_registers

# Clock each SRAM about 60 ps ahead of the registers, from a buffer at its
# pin fed by the nearest tree net that arrives 60 to 120 ps ahead, or 50 ps
# ahead where no net comes that early. The SRAM inputs need 50 ps of hold,
# and the early clock saves about 2,000 hold buffers against write paths
# with 600 ps of setup slack.
set target [expr {[mean_arrival $core_registers core_clk fast] - 60.0}]
set taps [tree_taps fast [expr {$target - 60.0}] $target]
if {[llength $taps] == 0} {
  set taps [tree_taps fast [expr {$target - 60.0}] [expr {$target + 10.0}]]
}
foreach iterm $sram_clocks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [nearest_tap $taps $x $y] net arrival distance
  set name [[$iterm getInst] getName]
  regsub -all {[^A-Za-z0-9]+} $name _ name
  $iterm connect [clock_buffer BUFx4_ASAP7_75t_L ${name}_clock $x $y $net]
  puts [format "clocks: %s fed from %s (%.1f ps fast), %.1f um away" [[$iterm getInst] getName] \
    [$net getName] $arrival [ord::dbu_to_microns [expr {round($distance)}]]]
}
detailed_placement
estimate_parasitics -placement

check_placement -verbose

# In shift the ring stage's registers take core_clk through their clock mux,
# after the mux and the ring tree. Feed the mux's core_clk input, which was
# taken off core_clk with the columns' sinks, from the tree net that brings
# those registers in line with the rest.
set ring_input ""
foreach iterm [$ring_mux getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [buffered_port [$iterm getNet]] eq "ring_clk"} {
    set ring_input [get_pins [$ring_mux getName]/[[$iterm getMTerm] getName]]
  }
}
if {$ring_input eq ""} {
  error "clocks: [$ring_mux getName] is not fed from ring_clk"
}
set ring_pins [get_pins u_ring_stage.*/CLK]
set behind_mux [expr {[mean_arrival $ring_pins ring_clk slow] - [mean_arrival $ring_input ring_clk slow]}]
set target [expr {[mean_arrival $core_registers core_clk slow] - $behind_mux}]
# Take the nearest net from 15 ps before the target to 5 ps after it, or
# else from 30 ps before to 15 ps after, since the columns' levels lie
# about 35 ps apart.
lassign [cell_centre $ring_mux] x y
set taps [tree_taps slow [expr {$target - 15.0}] [expr {$target + 5.0}]]
if {[llength $taps] == 0} {
  set taps [tree_taps slow [expr {$target - 30.0}] [expr {$target + 15.0}]]
}
lassign [nearest_tap $taps $x $y] net arrival distance
$ring_mux_clock connect $net
puts [format "clocks: ring clock mux fed from %s (%.1f ps slow, target %.1f ps, %.1f ps behind the mux)" \
  [$net getName] $arrival $target $behind_mux]

# Give each scan lockup latch a clock buffer of its own beside it, fed from
# the nearest tree net that arrives with its present clock. So does any
# register more than 40 um from its leaf buffer, fed from the nearest net
# that arrives between 50 ps before the leaf target and 5 ps after it. The
# tree builder left u_buffer2.head_half 70 um from its leaf on run
# signoff-2, at 66.4 ps of clock-pin slew at TT against 60 ps.
set own_clock {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    lappend own_clock [get_pins [$inst getName]/CLK] latch
  }
}
set far_reach [ord::microns_to_dbu 40.0]
set far_count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] {
  set clock_pin [sta::sta_to_db_pin $pin]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [cell_centre [$clock_pin getInst]] x y
  lassign [cell_centre [$driver getInst]] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > $far_reach} {
    lappend own_clock $pin far
    incr far_count
  }
}
puts "clocks: $far_count registers more than 40 um from their leaf buffer"
set far_taps [tree_taps slow [expr {$leaf_target - 50.0}] [expr {$leaf_target + 5.0}]]
foreach {pin kind} $own_clock {
  set clock_pin [sta::sta_to_db_pin $pin]
  set inst [$clock_pin getInst]
  set present [mean_arrival $pin core_clk slow]
  set taps $far_taps
  if {$kind eq "latch"} {
    set taps [tree_taps slow [expr {$present - 40.0}] $present]
  }
  lassign [cell_centre $inst] x y
  lassign [nearest_tap $taps $x $y] net arrival distance
  $clock_pin disconnect
  regsub -all {[^A-Za-z0-9]+} [$inst getName] _ name
  $clock_pin connect [clock_buffer BUFx4_ASAP7_75t_L ${name}_clock $x $y $net]
  puts [format "clocks: %s clocked from %s (%.1f ps slow against %.1f ps), %.1f um away" [$inst getName] \
    [$net getName] $arrival $present [ord::dbu_to_microns [expr {round($distance)}]]]
}

# Remove a gate copy that drove a lockup latch alone, since the latch now has
# its own buffer. Run top-dev-4 kept u_buffer0.g_row[1].u_row_gate.u_icg_25
# with no load.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL" && [llength [$gated getITerms]] > 1} continue
  puts "clocks: [$inst getName] drives nothing and is removed"
  odb::dbInst_destroy $inst
  if {$gated ne "NULL"} {
    odb::dbNet_destroy $gated
  }
}
detailed_placement
estimate_parasitics -placement

# The feeds above move some leaves, so bring every leaf to the first target
# once more.
balance_leaves $core_registers leaf_late $leaf_target
incr delay_count [balance_hierarchy $lane_insertion $passes]

# One BUFx4 moves a side by about 25 ps, so the two sides can end up to
# 12 ps apart. Trim that with one BUFx2 at the root of the early side, and
# keep it only if it brings the sides nearer.
proc side_gap {lane_insertion} {
  set slow_gap [lindex [hierarchy_gap [dict get $lane_insertion slow] slow] 2]
  set fast_gap [lindex [hierarchy_gap [dict get $lane_insertion fast] fast] 2]
  expr {($slow_gap + $fast_gap) / 2}
}
set gap [side_gap $lane_insertion]
if {!$stale_view && abs($gap) > 6.0} {
  set side [expr {$gap > 0 ? "top" : "lane"}]
  set name [expr {$side eq "top" ? "core_clk_trim" : "lane_clk_trim"}]
  delay_hierarchy_side $side $name BUFx2_ASAP7_75t_L
  detailed_placement
  estimate_parasitics -placement
  set trimmed [side_gap $lane_insertion]
  if {abs($trimmed) < abs($gap)} {
    incr delay_count
    puts [format "clocks: hierarchy trimmed on the %s side, gap %.1f ps to %.1f ps" $side $gap $trimmed]
  } else {
    remove_clock_buffer $name
    detailed_placement
    estimate_parasitics -placement
    puts [format "clocks: a trim on the %s side would leave a gap of %.1f ps against %.1f ps, not kept" $side $trimmed $gap]
  }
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
allow_hold_delay_cells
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
