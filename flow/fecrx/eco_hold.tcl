# fecrx hold ECO on the routed top
#
# The threshold swaps of eco.tcl cannot mend a hold path that has no cell to
# swap, such as a scan link from one register's output straight into the
# next register's scan input. On run top-dev-1 the worst hold of both modes
# at FF, +1.9 ps, was such a link between two copies of one split clock
# gate (u_buffer1.g_row[0].data[412] to data[155]), under the +6.1 ps that
# release 1.0 keeps in flat timing. The swap sessions list every endpoint
# under 8 ps of hold at FF, this session keeps those whose functional setup
# at SS has 60 ps to spare, and puts RVT delay buffers ahead of each, one for every 8 ps short
# of 8 ps, legalises them with every other cell locked, and routes again
# only the nets whose pins changed.

set flavours {RVT LVT SLVT}
source $::env(FECRX_ROOT)/flow/fecrx/corners.tcl
source $root/flow/fecrx/slack.tcl
source $root/flow/legalise.tcl
read_stage eco
set eco $build/eco
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The endpoints of both modes, each with its worst hold slack
set hold_pins {}
foreach mode {func shift} {
  set channel [open $eco/hold_$mode.txt]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "eco: cannot parse '$line' in $eco/hold_$mode.txt"
    }
    lassign $line name hold
    if {![dict exists $hold_pins $name] || $hold < [dict get $hold_pins $name]} {
      dict set hold_pins $name $hold
    }
  }
  close $channel
}
puts "eco: [dict size $hold_pins] hold pins under 8 ps listed by the swap sessions"

# A routing ECO that rerouted only the touched nets once left 12 to 38
# violations after each round on this top, as the specification records.
# If this one cannot route clean, the
# session ends without writing, so that eco.odb stays the swap sessions'
# database, and says so with every pin that keeps its hold.
proc not_applied {reason} {
  global hold_pins
  puts "eco: hold ECO not applied, $reason"
  dict for {name hold} $hold_pins {
    puts [format "eco: %s keeps %.1f ps of hold at FF" $name $hold]
  }
  exit 0
}

if {[dict size $hold_pins] > 0} {
  set ::clock_tree_built 1
  read_constraints $root/flow/fecrx/func.sdc
  set_parasitics
  read_spef -corner slow $eco/final.spef
  read_spef -corner fast $eco/final.spef

  # Leave out a pin with under 60 ps of setup at SS in the functional
  # mode, since a delay buffer costs about 25 ps there. A scan input has no
  # functional setup path.
  dict for {name hold} $hold_pins {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set setup_paths [find_timing_paths -to $pin -path_delay max -corner slow]
    set setup [expr {[llength $setup_paths] ? [[lindex $setup_paths 0] slack] * 1e12 : 1e6}]
    if {$setup < 60} {
      puts [format "eco: %s hold %.1f ps left alone, setup slack %.1f ps" $name $hold $setup]
      dict unset hold_pins $name
    }
  }

  # Record every placement, so that only the new cells are legalised
  set placement {}
  foreach inst [$block getInsts] {
    dict set placement [$inst getName] [$inst getPlacementStatus]
  }
  remove_fillers
  global_route -start_incremental

  set hold_master BUFx2_ASAP7_75t_R
  set index 0
  set new_cells {}
  set touched {}
  dict for {name hold} $hold_pins {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      error "eco: hold pin $name matches [llength $pin] pins"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    set count [expr {max(1, int(ceil((8.0 - $hold) / 8.0)))}]
    for {set step 0} {$step < $count} {incr step} {
      dict set touched [[$iterm getNet] getName] 1
      insert_buffer -buffer_cell $hold_master -load_pins $pin -location $location \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
      set buffer [[[$iterm getNet] getFirstOutput] getInst]
      if {[[$buffer getMaster] getName] ne $hold_master || [lsearch -exact $new_cells $buffer] >= 0} {
        error "eco: insert_buffer on $name left [$buffer getName] ([[$buffer getMaster] getName]) ahead of it"
      }
      lappend new_cells $buffer
      dict set touched [[$iterm getNet] getName] 1
      incr index
    }
    puts [format "eco: %s hold %.1f ps, %d %s" $name $hold $count $hold_master]
  }
  puts "eco: $index $hold_master delay buffers ahead of [dict size $hold_pins] hold pins"

  # Legalise the new cells with every other cell locked
  legalise_only $new_cells $placement
  check_placement -verbose

  # Route again every net whose pins changed: the nets ahead of the new
  # buffers, the nets that they drive, and the nets of their inputs.
  foreach buffer $new_cells {
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  # Add the nets that the earlier sessions of this stage found without an
  # access point. make numbers the sessions and clears the list ahead of
  # the first.
  set session $::env(ECO_SESSION)
  set access_file $eco/hold_access_nets.txt
  if {$session > 1} {
    set channel [open $access_file]
    foreach name [split [string trim [read $channel]] \n] {
      dict set touched $name 1
    }
    close $channel
  }
  puts "eco: hold ECO session $session"
  set rerouted 0
  dict for {name unused} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: touched net $name is gone"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "eco: $rerouted nets routed again"
  global_route -end_incremental -congestion_report_file $eco/hold_congestion.rpt

  # The router can stop on a pin of a net that was not touched, which it
  # then finds without an access point (DRT-1231). A second detailed_route in
  # the same session then starts from the stopped router's state and left
  # 7,522 violations a third of the way through on top-dev-3, so the session
  # lists the nets of every such pin and ends with status 3, and make starts
  # a new one, which routes those nets again as well, at most three times.
  set_thread_count 12
  set_routing_layers -signal M2-M7 -clock M4-M7
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $eco/hold_route_drc.rpt -verbose 1} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    set stopped [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$session >= 3 || [llength $stopped] == 0} {
      not_applied "detailed routing stopped in session $session: $message"
    }
    set channel [open $access_file a]
    foreach {match pin_name} $stopped {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        not_applied "the router names $pin_name, which is not in the database"
      }
      set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      puts $channel [$net getName]
      puts "eco: $pin_name has no access point, net [$net getName] is routed again in the next session"
    }
    close $channel
    exit 3
  }
  set violations [detailed_route_num_drvs]
  puts "eco: $violations violations after detailed routing"
  if {$violations > 0} {
    not_applied "$violations routing violations remain, see $eco/hold_route_drc.rpt"
  }

  # Fill as in the final stage and check the supplies
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
  global_connect
  check_placement -verbose
}

write_db $build/eco.odb
write_def $build/eco.def
write_verilog $build/eco.v
puts "eco: wrote $build/eco.odb, eco.def and eco.v"
