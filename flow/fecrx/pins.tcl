# fecrx pin placement

source $::env(FECRX_ROOT)/flow/fecrx/setup.tcl
read_stage 2_2_macros
suppress_message PPL 70
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set plan [slice_plan]
set pitch [dict get $plan pitch]
set edge [dict get $plan edge]

# Put one pin at x on the south or north edge, or at y on the west or east edge.
# A pin is as wide as its layer's minimum wire, since any wider M4 or M5
# shape counts as wide metal and needs 72 nm to its neighbours.
proc put_pin {name edge layer position} {
  global die_width die_height
  set along 0.5
  set width [dict get {M4 0.024 M5 0.024 M7 0.032} $layer]
  switch $edge {
    south { set location [list $position 0] ; set size [list $width $along] }
    north { set location [list $position $die_height] ; set size [list $width $along] }
    west  { set location [list 0 $position] ; set size [list $along $width] }
    east  { set location [list $die_width $position] ; set size [list $along $width] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Spread a list of pins evenly from low to high along an edge.
proc spread_pins {names edge layer low high} {
  set step [expr {($high - $low) / [llength $names]}]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    put_pin $name $edge $layer $position
    set position [expr {$position + $step}]
  }
}

# Order a bus by bit.
proc bits {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}\\\[(\\d+)\\\]\$" $name -> bit]} {
      lappend found [list $bit $name]
    } elseif {$name eq $pattern} {
      lappend found [list 0 $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Lane inputs sit right under the partition pin that they drive, found by
# following each port's net.
set lane_pins 0
foreach bterm [$block getBTerms] {
  if {![regexp {^lane\d_} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "fecrx_lane"} continue
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    put_pin [$bterm getName] south M5 $x
    incr lane_pins
    break
  }
}
puts "pins: $lane_pins lane pins under their partitions"

# Transmit bit k has the same x on both edges, spread over the die width on M7.
set step [expr {$die_width / 528.0}]
for {set bit 0} {$bit < 528} {incr bit} {
  set x [expr {($bit + 0.5) * $step}]
  put_pin "txb_in\[$bit\]" north M7 $x
  put_pin "txb_out\[$bit\]" south M7 $x
}
puts "pins: 528 transmit bits at a [format %.3f $step] um pitch"

# Decoder links over their slice, slot by slot, with the control and chase
# pins in the middle. Leave 3 um at each slice edge for the core pins.
foreach lane {0 1 2 3} {
  set slots {}
  for {set slot 0} {$slot < 20} {incr slot} {
    for {set bit 0} {$bit < 10} {incr bit} {
      lappend slots "dec${lane}_data\[[expr {10 * $slot + $bit}]\]"
    }
    lappend slots "dec${lane}_class\[[expr {2 * $slot}]\]" "dec${lane}_class\[[expr {2 * $slot + 1}]\]"
    lappend slots "dec${lane}_erase\[$slot\]"
  }
  set middle [concat [list dec${lane}_valid dec${lane}_first dec${lane}_ready dec${lane}_drop dec${lane}_realign] \
                [bits $block dec${lane}_chase]]
  set half [expr {[llength $slots] / 2}]
  set names [concat [lrange $slots 0 [expr {$half - 1}]] $middle [lrange $slots $half end]]
  spread_pins $names north M5 [expr {$edge + $lane * $pitch + 3}] [expr {$edge + ($lane + 1) * $pitch - 3}]
}
puts "pins: decoder links over their slices"

# core clock and reset at the north centre
put_pin core_clk north M5 [expr {$die_width / 2}]
put_pin core_rst_n north M5 [expr {$die_width / 2 + 1.0}]

# ring across the north band, test inputs beside lane 0
set ring_low [expr {$die_height - 30}]
set ring_high [expr {$die_height - 5}]
spread_pins [concat ring_clk ring_rst_n [bits $block ring_in]] west M4 $ring_low $ring_high
spread_pins [bits $block ring_out] east M4 $ring_low $ring_high
spread_pins [concat test_mode scan_en [bits $block scan_in]] west M4 20 60
spread_pins [bits $block scan_out] east M4 20 60

# Every port must have a place.
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "pins: $unplaced ports left unplaced"
}

save_stage 2_3_pins
