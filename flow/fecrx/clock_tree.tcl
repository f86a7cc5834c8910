# fecrx clock tree helpers

source $root/flow/fecrx_lane/clocks.tcl

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place a clock buffer centred on a point, fed from a net, with a new output
# net. The net gets a name of its own, because a net named like an instance
# loses its parasitics in extraction and is refused by Icarus.
proc clock_buffer {master_name name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc tcl::mathfunc::sum {args} {
  set total 0.0
  foreach value $args { set total [expr {$total + $value}] }
  return $total
}

# Mean arrival of a clock's rising edge at a set of pins, at one corner
proc mean_arrival {pins clock corner} {
  set arrivals [clock_arrivals $pins $clock $corner]
  if {[llength $arrivals] == 0} {
    error "clocks: no $clock arrival at the $corner corner"
  }
  expr {[tcl::mathfunc::sum {*}$arrivals] / [llength $arrivals]}
}

# Clock pins of the top's own registers, and the partitions' core_clk pins
proc core_register_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] {
    if {![string match u_ring_stage.* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean arrival at the top's registers and at the partitions' registers at
# one corner, and how much later the partitions' come, in ps
proc hierarchy_gap {lane_insertion corner} {
  set top [mean_arrival [core_register_pins] core_clk $corner]
  set lane [expr {[mean_arrival [get_pins u_lane*/core_clk] core_clk $corner] + $lane_insertion}]
  list $top $lane [expr {$lane - $top}]
}

# Put one LVT delay buffer ahead of one side of the hierarchy. The lane side
# is the partitions' feed, whose first cell is named lane_clk_*, and the top
# side is every other load of core_clk but the ring stage's clock mux.
proc delay_hierarchy_side {side name {master BUFx4_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set core_clock [[$block findBTerm core_clk] getNet]
  set loads {}
  foreach iterm [$core_clock getITerms] {
    set inst [$iterm getInst]
    set lane_feed [string match lane_clk_* [$inst getName]]
    if {[[$inst getMaster] getName] eq "AO22x2_ASAP7_75t_L"} continue
    if {($side eq "lane") == $lane_feed} { lappend loads $iterm }
  }
  lassign [cell_centre [[lindex $loads 0] getInst]] x y
  foreach iterm $loads {
    $iterm disconnect
  }
  set delayed [clock_buffer $master $name $x $y $core_clock]
  foreach iterm $loads {
    $iterm connect $delayed
  }
}

# Take a clock buffer out again, its loads back on its input net
proc remove_clock_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
}

# Count the buffers between core_clk and a clock net, or return -1 for a net
# behind a clock gate or a mux.
proc buffer_depth {net} {
  set depth 0
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return -1 }
    set net [[$inst findITerm A] getNet]
    incr depth
  }
  expr {[buffered_port $net] eq "core_clk" ? $depth : -1}
}

# The port whose net reaches a net through buffers alone, or an empty string
proc buffered_port {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  set bterms [$net getBTerms]
  expr {[llength $bterms] == 1 ? [[lindex $bterms 0] getName] : ""}
}

# Buffers of the free core_clk tree whose output arrives between low and high
# ps at a corner, each as {x y net arrival}. Ahead of the leaf balancing,
# leaf nets, which drive registers or gates, are left out, so that the
# balancing can still delay them.
proc tree_taps {corner low high {leaves 1}} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [buffer_depth $output] < 0} continue
    set leaf 0
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} { set leaf 1 }
    }
    if {$leaf && !$leaves} continue
    set arrival [lindex [clock_arrivals [get_pins [$inst getName]/Y] core_clk $corner] 0]
    if {$arrival eq "" || $arrival < $low || $arrival > $high} continue
    lappend taps [list {*}[cell_centre $inst] $output $arrival]
  }
  return $taps
}

# The tap nearest to a point, as {net arrival distance}
proc nearest_tap {taps x y} {
  set best inf
  foreach tap $taps {
    lassign $tap tap_x tap_y net arrival
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest [list $net $arrival $distance]
    }
  }
  if {$best == inf} {
    error "clocks: no core_clk tap to choose from"
  }
  return $nearest
}

# Remove the buffers that drive nothing any more, from a net upward
proc remove_dead_buffers {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# The buffers below a net, and the pins that they and the net drive beyond
# buffers, as two lists
proc loads_through_buffers {root} {
  set buffers {}
  set sinks {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  list $buffers $sinks
}
