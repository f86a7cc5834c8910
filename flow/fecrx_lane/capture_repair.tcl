# Lane partition capture window: delay cells sized pin by pin
#
# Each lane data pin changes 170 to 430 ps after the lane_fclk edge and is
# captured on the next edge. The hold side of that window came in release 1.0
# from the shift repair's BUFx2 chains on every lane pin. With the delay
# cells in the hold repairs the shift repair puts far fewer cells there, and
# the hold side fell under 1.0's while the setup side grew. A pin's window
# (setup and hold slack added) is about 810 ps at SS and 848 ps at FF, while
# 1.0's two sides need about 761 and 820 ps (run lane-hb-2's capture paths),
# so every pin can take both of 1.0's sides at once, if its delay is sized
# for that pin alone. repair_timing cannot do that: it reads one corner with
# one margin and puts the same cell on every pin that lacks a little.
#
# This session measures each lane pin's four capture slacks (hold and setup
# at SS and FF, func.sdc, placement estimates), tries each candidate delay
# cell on the pins that need one, and keeps on each pin the cell whose four
# slacks stand furthest above their floors. A pin whose slacks already clear
# every floor by the guard keeps no cell.

source flow/fecrx_lane/setup.tcl
source flow/fecrx_lane/checks.tcl
read_lane_database shift_repair
set ::clock_tree_built 1
read_checked_sdc flow/fecrx_lane/func.sdc
set_lane_parasitics
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]

# Floors in the partition's own timing. Release 1.0 has, in flat timing,
# hold +170.2 and setup +598.9 ps at SS and +137.8 and +696.6 ps at FF
# (signoff-5). Flat timing reads the capture paths 8.8 ps better on hold and
# 0.3 ps worse on setup at SS, and 6.5 and 8.4 ps better at FF, than the
# partition's routed database in its own timing (top-dev-5 on lane-dev-3).
set floors [dict create hs [expr {170.2 - 8.8}] ss [expr {598.9 + 0.3}] \
                        hf [expr {137.8 - 6.5}] sf [expr {696.6 - 8.4}]]

# The routed and extracted slack of a lane pin differs from its placement
# estimate by at most 6.6 ps on lane-hb-2 (shift_repair.odb against eco.spef),
# so a pin that clears every floor by 7 ps takes no cell.
set guard 7.0

# Candidate cells: a buffer and the kit's delay cells, in the three
# thresholds where the kit has them, since each threshold gives another
# ratio of delay at SS to delay at FF
set candidates {}
foreach cell {BUFx2 HB1xp67 HB2xp67} {
  foreach vt {SL L R} {
    lappend candidates ${cell}_ASAP7_75t_$vt
  }
}
lappend candidates HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

set lane_pins [get_ports {lane_sym[*] lane_flag[*] lane_start[*]}]

# Hold and setup slack of a pin's capture paths at SS and FF, in ps
proc pin_slacks {port} {
  set slacks {}
  foreach corner {slow fast} {
    foreach delay {min max} {
      set paths [find_timing_paths -from $port -path_delay $delay -corner $corner]
      if {![llength $paths]} {
        error "capture: no $delay path from [get_full_name $port] at the $corner corner"
      }
      lappend slacks [expr {[[lindex $paths 0] slack] * 1e12}]
    }
  }
  lassign $slacks hs ss hf sf
  dict create hs $hs ss $ss hf $hf sf $sf
}

# The least margin of a pin's slacks over the floors
proc least_margin {slacks} {
  global floors
  set least 1e9
  foreach key {hs ss hf sf} {
    set least [expr {min($least, [dict get $slacks $key] - [dict get $floors $key])}]
  }
  return $least
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Put a cell between a lane pin and all its loads, halfway from the pin to
# the loads' centroid
proc insert_cell {name master_name} {
  global db block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    lassign [cell_centre [$iterm getInst]] load_x load_y
    set x [expr {$x + $load_x / [llength $loads]}]
    set y [expr {$y + $load_y / [llength $loads]}]
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {($x + ([$pin_box xMin] + [$pin_box xMax]) / 2) / 2}]
  set y [expr {($y + ([$pin_box yMin] + [$pin_box yMax]) / 2) / 2}]
  set master [$db findMaster $master_name]
  set cell_name capture_delay_[string map {[ _ ] {}} $name]
  set inst [odb::dbInst_create $block $master $cell_name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${cell_name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $inst
}

# Measure every pin without a cell
set before {}
foreach port $lane_pins {
  dict set before [get_full_name $port] [pin_slacks $port]
}
proc report_least {label slacks_of} {
  global floors
  set line "capture: $label, least slack"
  foreach key {hs ss hf sf} {
    set least [tcl::mathfunc::min {*}[lmap {name slacks} $slacks_of {dict get $slacks $key}]]
    append line [format " %s %.1f (floor %.1f)" $key $least [dict get $floors $key]]
  }
  puts $line
}
report_least "[llength $lane_pins] lane pins before" $before

# Fail if any pin is under a floor
proc check_floors {slacks_of} {
  set worst 1e9
  dict for {name slacks} $slacks_of {
    set worst [expr {min($worst, [least_margin $slacks])}]
  }
  puts [format "capture: least margin over the floors %.1f ps" $worst]
  if {$worst < 0} {
    error "capture: a lane pin is [format %.1f [expr {-$worst}]] ps under a floor"
  }
}

# With CAPTURE_CHECK_ONLY set, only check the database read, which must fail
# on the shift repair's database
if {[info exists ::env(CAPTURE_CHECK_ONLY)]} {
  check_floors $before
  exit
}

set needy {}
dict for {name slacks} $before {
  if {[least_margin $slacks] < $guard} {
    lappend needy $name
  }
}
puts "capture: [llength $needy] lane pins clear a floor by under $guard ps"

# Try each candidate on every such pin, in place
set cells {}
foreach name $needy {
  dict set cells $name [insert_cell $name [lindex $candidates 0]]
}

# Put each candidate in turn on the cells of the pins named, and return each
# pin's slacks with each candidate
proc try_candidates {names} {
  global db candidates cells
  set trial {}
  foreach master_name $candidates {
    set master [$db findMaster $master_name]
    foreach name $names {
      [dict get $cells $name] swapMaster $master
    }
    estimate_parasitics -placement
    foreach name $names {
      dict set trial $name $master_name [pin_slacks [get_ports $name]]
    }
  }
  return $trial
}
set trial [try_candidates $needy]

# Keep on each pin the candidate with the largest least margin. Leaving the
# pin bare counts as a candidate too.
proc best_candidate {name trial master_now slacks_now} {
  global candidates
  set best_master $master_now
  set best_margin [least_margin $slacks_now]
  foreach master_name $candidates {
    set margin [least_margin [dict get $trial $name $master_name]]
    if {$margin > $best_margin} {
      set best_master $master_name
      set best_margin $margin
    }
  }
  return $best_master
}
set chosen {}
set counts {}
foreach name $needy {
  set best_master [best_candidate $name $trial {} [dict get $before $name]]
  dict set chosen $name $best_master
  dict incr counts [expr {$best_master eq {} ? "none" : $best_master}]
}
foreach name $needy {
  set inst [dict get $cells $name]
  set master_name [dict get $chosen $name]
  if {$master_name eq {}} {
    # Take the cell out again and give the loads back to the pin
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  } else {
    $inst swapMaster [$db findMaster $master_name]
  }
}
# Write each pin's slacks bare and with each candidate
set report [open build/fecrx_lane/reports/capture_repair.txt w]
puts $report "# lane pin, cell kept, then hold and setup slack at SS, hold and setup slack at FF (ps) bare and with each candidate"
foreach name $needy {
  set line "$name [expr {[dict get $chosen $name] eq {} ? {none} : [dict get $chosen $name]}] bare"
  foreach key {hs ss hf sf} { append line [format " %.1f" [dict get $before $name $key]] }
  foreach master_name $candidates {
    append line " $master_name"
    foreach key {hs ss hf sf} { append line [format " %.1f" [dict get $trial $name $master_name $key]] }
  }
  puts $report $line
}
close $report
puts "capture: first pass: [join [lmap {master_name count} $counts {format "%s %d" $master_name $count}] {, }]"

detailed_placement
check_legal_placement
estimate_parasitics -placement

# Measure every pin on the legal placement
proc measure_all {} {
  global lane_pins
  set slacks_of {}
  foreach port $lane_pins {
    dict set slacks_of [get_full_name $port] [pin_slacks $port]
  }
  return $slacks_of
}
set after [measure_all]
report_least "after the cells" $after

# Second pass on the legal placement, where each cell now loads the wires of
# its neighbours as it will stay: every pin with a cell whose least margin is
# under the guard and 3 ps tries each candidate again in place, and keeps the
# best, its present cell included
set refine {}
dict for {name master_name} $chosen {
  if {$master_name ne {} && [least_margin [dict get $after $name]] < $guard + 3} {
    lappend refine $name
  }
}
puts "capture: [llength $refine] pins with a cell under [expr {$guard + 3}] ps tried again"
if {[llength $refine]} {
  set trial [try_candidates $refine]
  set changed 0
  foreach name $refine {
    set best_master [best_candidate $name $trial [dict get $chosen $name] [dict get $after $name]]
    if {$best_master ne [dict get $chosen $name]} {
      incr changed
      dict set chosen $name $best_master
    }
    [dict get $cells $name] swapMaster [$db findMaster $best_master]
  }
  puts "capture: $changed cells changed in the second pass"
  detailed_placement
  check_legal_placement
  estimate_parasitics -placement
  set after [measure_all]
}
check_supplies

set counts {}
dict for {name master_name} $chosen {
  if {$master_name ne {}} {
    dict incr counts $master_name
  }
}
puts "capture: cells kept: [join [lmap {master_name count} $counts {format "%s %d" $master_name $count}] {, }]"

report_least "after both passes" $after
check_floors $after
report_group_slack capture_repair

write_db build/fecrx_lane/capture_repair.odb
