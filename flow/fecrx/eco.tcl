# fecrx timing ECO on the routed top

# Both corners, with the super-low threshold among the flavours
set flavours {RVT LVT SLVT}
source $::env(FECRX_ROOT)/flow/fecrx/corners.tcl
source $root/flow/fecrx/slack.tcl

# The extraction and the functional session start from the routed
# database, and the shift session takes the functional session's result,
# whose wires are the same.
set mode $::env(ECO_MODE)
set eco $build/eco
file mkdir $eco
if {$mode eq "shift"} {
  read_stage eco
} else {
  read_stage final
}

# Extract the routed wires with the kit's rules, as sign-off does, in a
# session of its own that writes no database. Extraction encodes the wires
# again, joining their segments into long paths, and a database written
# after it failed sign-off's routing check with thousands of corner-spacing
# and minimum-area violations (run signoff-3).
if {$mode eq "extract"} {
  set_parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $eco/final.spef
  puts "eco: wrote $eco/final.spef"
  exit
}

if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set ::clock_tree_built 1
read_constraints $root/flow/fecrx/$mode.sdc
set_parasitics
set block [ord::get_db_block]
read_spef -corner slow $eco/final.spef
read_spef -corner fast $eco/final.spef
report_slack ${mode}_routed

# The ECO only swaps a cell for the same cell at another threshold, whose
# outline, pins and blockages are the same in every flavour. The routed
# wires therefore stand as they are, no cell moves, and only the GDS changes.
set flavour_order {R L SL}
proc flavour_step {inst step} {
  global flavour_order
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return NULL
  }
  set index [expr {[lsearch $flavour_order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavour_order]} {
    return NULL
  }
  [ord::get_db] findMaster $stem[lindex $flavour_order $index]
}

# Cells that may be swapped one step: standard cells that have that
# flavour, other than the ring stage's clock mux, which every stage leaves
# as it is
proc swappable {inst step} {
  if {[[$inst getMaster] isBlock] || [$inst getName] eq "u_ring_stage.u_clock_mux.u_mux"} {
    return 0
  }
  expr {[flavour_step $inst $step] ne "NULL"}
}

set swaps {}
proc swap {inst step reason} {
  global swaps
  set before [[$inst getMaster] getName]
  $inst swapMaster [flavour_step $inst $step]
  lappend swaps [list [$inst getName] $before [[$inst getMaster] getName] $reason]
}

proc swap_back {inst step} {
  global swaps
  $inst swapMaster [flavour_step $inst [expr {-$step}]]
  set swaps [lrange $swaps 0 end-1]
}

# Worst slack of the paths through a cell's outputs, in ps
proc slack_through {inst delay corner} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set paths [find_timing_paths -through $outputs -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} {
    return inf
  }
  expr {[[lindex $paths 0] slack] * 1e12}
}

# Pins over the libraries' slew limit at one corner, read from the
# checker's report
proc slew_violators {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins [sta::find_pin $name]
    }
  }
  return $pins
}

# Repair the worst path of one kind, one swap at a time: try every cell of
# its data path that can take the step, keep the swap that gains the most,
# and stop once the path has its margin. A swap that takes the other check
# of the cell's paths below its floor, or below what it was if that was
# less, is taken back, and the cell is not tried again.
proc repair_paths {kind} {
  global margins
  lassign [dict get {setup {max slow 1 min fast} hold {min fast -1 max slow}} $kind] delay corner step other_delay other_corner
  set other [dict get {setup hold hold setup} $kind]
  set refused {}
  for {set pass 1} {$pass <= 200} {incr pass} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -path_group core_clk] 0]
    set slack [expr {[$path slack] * 1e12}]
    if {$slack >= [dict get $margins $kind]} break
    set end_pin [$path pin]
    set endpoint [get_full_name $end_pin]

    # The path's pins run back from its endpoint, and its data path ends at
    # the launching register's clock pin.
    set candidates {}
    foreach pin [[$path path] pins] {
      if {[get_property $pin is_register_clock]} break
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      if {![dict exists $refused [$inst getName]] && [swappable $inst $step]} {
        dict set candidates [$inst getName] $inst
      }
    }

    # Try each, and keep the best
    set best ""
    set best_slack $slack
    dict for {name inst} $candidates {
      swap $inst $step $kind
      set trial [expr {[[lindex [find_timing_paths -to $end_pin -path_delay $delay -corner $corner] 0] slack] * 1e12}]
      swap_back $inst $step
      if {$trial > $best_slack} {
        set best $inst
        set best_slack $trial
      }
    }
    if {$best eq ""} {
      puts [format "eco: no swap gains %s on the path to %s at %.1f ps" $kind $endpoint $slack]
      return
    }
    set other_before [slack_through $best $other_delay $other_corner]
    swap $best $step $kind
    set other_after [slack_through $best $other_delay $other_corner]
    if {$other_after < min([dict get $margins $other], $other_before)} {
      swap_back $best $step
      dict set refused [$best getName] 1
      puts [format "eco: %s refused, %s %.1f ps after the swap" [$best getName] $other $other_after]
      continue
    }
    puts [format "eco: %s to %s, %s at %s from %.1f to %.1f ps" [$best getName] [[$best getMaster] getName] \
      $kind $endpoint $slack $best_slack]
  }
}

# Margins that the repairs leave, and that a swap must not take the other
# check below
set margins {setup 5.0 hold 3.0}

if {$mode eq "func"} {
  # Data slew at SS: swap the driver of each net with a pin over the limit
  # to a faster flavour, twice at most. Case analysis is lifted from
  # scan_en, since sign-off judges its tree in shift.
  unset_case_analysis [get_ports scan_en]
  for {set round 1} {$round <= 2} {incr round} {
    set drivers {}
    foreach pin [slew_violators slow] {
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver ne "NULL" && [swappable [$driver getInst] 1]} {
        dict set drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
    if {[dict size $drivers] == 0} break
    dict for {name inst} $drivers {
      swap $inst 1 slew
    }
    puts "eco: slew round $round, [dict size $drivers] drivers swapped"
  }
  foreach pin [slew_violators slow] {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    puts "eco: [get_full_name $pin] stays over the slew limit, driven by [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
  }
  set_case_analysis 0 [get_ports scan_en]

  # Setup at SS
  repair_paths setup
}

# Hold at FF, in both modes
repair_paths hold

# List the endpoints under 8 ps of hold at FF for the hold ECO that follows
# (eco_hold.tcl), which adds delay buffers where no swap helps.
set channel [open $eco/hold_$mode.txt w]
set listed 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 8] {
  puts $channel [format "%s %.1f" [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
  incr listed
}
close $channel
puts "eco: $mode $listed endpoints under 8 ps of hold at FF listed in $eco/hold_$mode.txt"

# Every swap, for the record
set channel [open $eco/swaps_$mode.txt w]
foreach swap $swaps {
  puts $channel [join $swap \t]
}
close $channel
puts "eco: [llength $swaps] cells swapped in $mode, listed in $eco/swaps_$mode.txt"
report_slack $mode
unset_case_analysis [get_ports scan_en]
puts "timing: $mode [llength [slew_violators slow]] pins over the slew limit at SS"
set_case_analysis 0 [get_ports scan_en]

write_db $build/eco.odb
write_def $build/eco.def
write_verilog $build/eco.v
puts "eco: wrote $build/eco.odb, eco.def and eco.v"
