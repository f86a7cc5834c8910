# Floorplan and scan targets

# Usage: openroad -exit scripts/check_floorplan.tcl with FLOORPLAN_LEVEL set to
# lane or top and FLOORPLAN_DB to the database to judge. Every finding is
# printed, and the script fails once all checks have run.

set level $::env(FLOORPLAN_LEVEL)
set database $::env(FLOORPLAN_DB)
if {$level eq "top"} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
}
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures 0
set checks 0

proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

proc verdict {ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts "floorplan check: pass: $text"
  } else {
    incr failures
    puts "floorplan check: FAIL: $text"
  }
}

# Edge of the die on which a port's pin lies
proc pin_edge {bterm} {
  global block
  set die [$block getDieArea]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return none
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

# Highest routing layer number of a port's pin shapes
proc pin_layer {bterm} {
  set top 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set number [[$box getTechLayer] getRoutingLevel]
      if {$number > $top} { set top $number }
    }
  }
  return $top
}

# Check that every port matching a pattern lies on one edge, below a layer
proc check_side {patterns edge top_layer} {
  global block
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set match 1 }
    }
    if {!$match} continue
    incr count
    set side [pin_edge $bterm]
    if {$side ne $edge || [pin_layer $bterm] > $top_layer} {
      lappend wrong "$name ($side, M[pin_layer $bterm])"
    }
  }
  verdict [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count ports [join $patterns {, }] on the $edge edge at M$top_layer or below[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}]"
}

# Area of a block's standard cells, without taps and fillers
proc cell_area {block} {
  set micron [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  return $area
}

# Cell area of a block over its core area, in percent
proc utilization {block} {
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {100.0 * [cell_area $block] * $micron * $micron / (double([$core dx]) * [$core dy])}]
}

# Highest layer that carries supply wiring
proc supply_top_layer {} {
  global block
  set top 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
          set top [$layer getRoutingLevel]
        }
      }
    }
  }
  return $top
}

# Check every routing layer setting in a level's flow against a layer
# A routing step can set its own layer range after placement, so every file
# of the level's flow folder and of the shared flow folder above it is read,
# Python sessions included. A line that names a layer range in any other form
# than set_routing_layers with -signal and -clock ranges fails.
proc check_flow_layers {default_dir top_layer} {
  set flow_dir $default_dir
  if {[info exists ::env(FLOORPLAN_FLOW)]} {
    set flow_dir $::env(FLOORPLAN_FLOW)
  }
  set files [concat [glob -nocomplain -types f [file dirname $flow_dir]/*] [glob -nocomplain -types f $flow_dir/*]]
  set settings 0
  foreach script [lsort $files] {
    if {[file extension $script] in {.png .gds .odb}} continue
    set channel [open $script]
    set lines [split [read $channel] \n]
    close $channel
    set name [file tail [file dirname $script]]/[file tail $script]
    foreach line $lines {
      if {![regexp {set_routing_layers|(top|bottom)_routing_layer|(MIN|MAX)_ROUTING_LAYER|set(Min|Max)RoutingLayer} $line]
          || [regexp {^\s*#} $line]} continue
      incr settings

      # Take the Tcl command out of a Python session's call
      set command $line
      if {[file extension $script] eq ".py"} {
        if {![regexp {^\s*[\w.]+\(\s*f?"([^"]*)"\s*\)\s*$} $line -> command]} {
          set command ""
        }
      }
      if {![regexp {^\s*set_routing_layers\s+-signal\s+M(\d)-M(\d)\s+-clock\s+M(\d)-M(\d)\s*$} $command \
              -> signal_low signal_high clock_low clock_high]} {
        verdict 0 "$name sets routing layers in a form this check does not read: [string trim $line]"
        continue
      }
      verdict [expr {$signal_high <= $top_layer && $clock_high <= $top_layer && $signal_low <= $signal_high && $clock_low <= $clock_high}] \
        "$name routes signals on M$signal_low to M$signal_high and clocks on M$clock_low to M$clock_high, against M$top_layer"
    }
  }
  verdict [expr {$settings > 0}] "$settings routing layer settings in $flow_dir and [file dirname $flow_dir]"
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Lane partition
if {$level eq "lane"} {

  # Check the outline and the utilization
  set aspect [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {abs($aspect - 1.5) <= 0.015}] [format "die %.3f x %.3f um, aspect %.3f against 3:2" [um [$die dx]] [um [$die dy]] $aspect]

  # Judge the utilization at the floorplan stage, whose database holds the
  # scan netlist before clock trees and repair. The judged database must have
  # the same core, and its own figure is only reported.
  set sized_path build/fecrx_lane/floorplan.odb
  if {[info exists ::env(FLOORPLAN_SIZED_DB)]} {
    set sized_path $::env(FLOORPLAN_SIZED_DB)
  }
  if {![file exists $sized_path]} {
    verdict 0 "floorplan database $sized_path is missing"
  } else {
    set sized_db [odb::dbDatabase_create]
    odb::read_db $sized_db $sized_path
    set sized [[$sized_db getChip] getBlock]
    set sized_core [$sized getCoreArea]
    set percent [utilization $sized]
    verdict [expr {$percent >= 52.0 && $percent <= 56.0}] \
      [format "utilization %.1f%% at the floorplan (%s) against 54%%" $percent $sized_path]
    set same [expr {[$sized_core xMin] == [$core xMin] && [$sized_core yMin] == [$core yMin] &&
                    [$sized_core xMax] == [$core xMax] && [$sized_core yMax] == [$core yMax]}]
    verdict $same [format "core %.3f x %.3f um at the floorplan, %.3f x %.3f um in %s" \
      [um [$sized_core dx]] [um [$sized_core dy]] [um [$core dx]] [um [$core dy]] $database]
  }
  puts [format "floorplan check: info: the cells of %s fill %.1f%% of the core, not judged" $database [utilization $block]]

  # Check the pin sides and layers
  check_side {lane_sym* lane_flag* lane_start* lane_fclk lane_rst_n} south 5
  check_side {word_* meta_* abort_* realign core_clk core_rst} north 5
  check_side {test_mode scan_en scan_in*} west 5
  check_side {scan_out*} east 5

  # Check that the supplies and the signal routing stay at M5 and below
  verdict [expr {[supply_top_layer] == 5}] "supply straps end on M[supply_top_layer] against M5"
  set signal_layer [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
  verdict [expr {[$block getMaxRoutingLayer] <= $signal_layer || [$block getMaxRoutingLayer] == 0}] \
    "routing layer limit M[$block getMaxRoutingLayer] against M5"
  check_flow_layers flow/fecrx_lane 5

  # Check the capture band along the south edge
  set region [$block findRegion capture_band]
  if {$region eq "NULL"} {
    verdict 0 "capture band region is missing"
  } else {
    set box [lindex [$region getBoundaries] 0]
    set inside 0
    set captured 0
    foreach inst [$block getInsts] {
      if {![string match u_capture.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
      incr captured
      set location [$inst getLocation]
      if {[lindex $location 1] >= [$box yMin] && [lindex $location 1] < [$box yMax]} { incr inside }
    }
    verdict [expr {[$box yMin] == [$core yMin] && $captured == 392 && $inside == $captured}] \
      [format "capture band %.2f um high at the south edge holds %d of %d capture flops" [um [$box getDY]] $inside $captured]
  }

  # Check that every flop is a scan flop
  set plain {}
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [string match DLL* [$master getName]]} continue
    incr flops
    if {![string match SDF* [$master getName]]} { lappend plain [$inst getName] }
  }
  verdict [expr {$flops > 0 && [llength $plain] == 0}] "$flops flops, [llength $plain] without scan[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"

  # Check the chain ports: four chains, one on the lane clock and three on the core clock
  verdict [expr {[llength [get_ports scan_in*]] == 4 && [llength [get_ports scan_out*]] == 4}] \
    "[llength [get_ports scan_in*]] scan inputs and [llength [get_ports scan_out*]] scan outputs against 4"
}

# Top level
if {$level eq "top"} {

  # Find the partitions and SRAMs by their masters
  set lanes {}
  set srams {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fecrx_lane"} { lappend lanes $inst }
    if {$master eq "fakeram7_64x256"} { lappend srams $inst }
  }
  verdict [expr {[llength $lanes] == 4 && [llength $srams] == 8}] "[llength $lanes] partitions and [llength $srams] SRAMs against 4 and 8"

  # Check the partitions: R0, 2.3 um above the south edge, channels at most 12 um
  set lanes [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $lanes]
  set previous_east ""
  foreach inst $lanes {
    set box [$inst getBBox]
    set gap [um [expr {[$box yMin] - [$die yMin]}]]
    verdict [expr {[$inst getOrient] eq "R0" && abs($gap - 2.3) < 0.3}] \
      [format "%s in %s, %.2f um above the south edge" [$inst getName] [$inst getOrient] $gap]
    if {$previous_east ne ""} {
      set channel [um [expr {[$box xMin] - $previous_east}]]
      verdict [expr {$channel >= 4.0 && $channel <= 12.0}] [format "channel west of %s %.2f um against 4 to 12 um" [$inst getName] $channel]
    }
    set previous_east [$box xMax]
  }

  # Check the SRAMs: A mirrored in the west of each slice, B in R0 in the east, a column of 30 um or more
  foreach lane $lanes {
    set lane_box [$lane getBBox]
    set centre [expr {([$lane_box xMin] + [$lane_box xMax]) / 2}]
    set pitch_low [expr {$centre - 60 * $micron}]
    set pitch_high [expr {$centre + 60 * $micron}]
    set west ""
    set east ""
    foreach sram $srams {
      set box [$sram getBBox]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$middle < $pitch_low || $middle > $pitch_high} continue
      if {$middle < $centre} { set west $sram } else { set east $sram }
    }
    if {$west eq "" || $east eq ""} {
      verdict 0 "slice over [$lane getName] lacks an SRAM on one side"
      continue
    }
    set column [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    verdict [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && $column >= 30.0}] \
      [format "slice over %s: %s %s, %s %s, column %.2f um" [$lane getName] [$west getName] [$west getOrient] [$east getName] [$east getOrient] $column]
  }

  # Check the pin sides and layers
  set lane_inputs {}
  set links {}
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend lane_inputs lane${lane}_*
    lappend links dec${lane}_*
  }
  check_side $lane_inputs south 7
  check_side [concat $links core_clk core_rst_n] north 7
  check_side {txb_in*} north 7
  check_side {txb_out*} south 7
  check_side {ring_clk ring_rst_n ring_in* test_mode scan_en scan_in*} west 7
  check_side {ring_out* scan_out*} east 7

  # Check that transmit bit k has the same x on both edges
  set misaligned 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^txb_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
    set out [$block findBTerm "txb_out\[$bit\]"]
    set in_box [[lindex [$bterm getBPins] 0] getBBox]
    set out_box [[lindex [$out getBPins] 0] getBBox]
    if {[$in_box xMin] != [$out_box xMin]} { incr misaligned }
  }
  verdict [expr {$misaligned == 0}] "$misaligned transmit bits with different x on the two edges"

  # Check the supply mesh on M8 and M9
  verdict [expr {[supply_top_layer] == 9}] "supply mesh ends on M[supply_top_layer] against M9"

  # Check the signal and clock layers of every routing step against M7
  check_flow_layers flow/fecrx 7
}

puts "floorplan check: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
