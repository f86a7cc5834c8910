# Lane partition pins

# The pin placer reports each pin that it moves onto a track, which is every pin here
suppress_message PPL 70

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Spread pins evenly along one edge of the core span, in list order from west
# to east or from south to north. An empty name leaves its slot free. Each pin
# sits on a routing track of its layer.
proc place_edge_pins {edge names} {
  global block micron die core
  if {$edge in {south north}} {
    set layer M5
    set low [expr {[$core xMin] / double($micron)}]
    set high [expr {[$core xMax] / double($micron)}]
  } else {
    set layer M4
    set low [expr {[$core yMin] / double($micron)}]
    set high [expr {[$core yMax] / double($micron)}]
  }
  set pitch [expr {($high - $low) / [llength $names]}]
  set track 0.048
  set track_offset 0.012
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $pitch}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track) * $track}]
    incr index
    if {$name eq ""} continue
    switch $edge {
      south { place_pin -pin_name $name -layer $layer -location [list $along 0] -pin_size {0.024 0.3} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $layer -location [list $along [expr {[$die yMax] / double($micron)}]] -pin_size {0.024 0.3} -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer $layer -location [list 0 $along] -pin_size {0.3 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $layer -location [list [expr {[$die xMax] / double($micron)}] $along] -pin_size {0.3 0.024} -force_to_die_boundary }
    }
  }
  puts "pins: [llength [lsearch -all -not -exact $names {}]] on the $edge edge, pitch [format %.3f $pitch] um"
}

# Names of the ports that match a pattern, in bit order
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Lane inputs, symbol by symbol, with the forwarded clock at the centre of the south edge
set symbols [llength [get_ports lane_flag[*]]]
set starts [port_names lane_start[*]]
set half [expr {[llength $starts] / 2}]
set west_half {}
set east_half {}
for {set symbol 0} {$symbol < $symbols} {incr symbol} {
  set group [list "lane_sym\[[expr {2 * $symbol}]\]" "lane_sym\[[expr {2 * $symbol + 1}]\]" "lane_flag\[$symbol\]"]
  if {$symbol < $symbols / 2} {
    lappend west_half {*}$group
  } else {
    lappend east_half {*}$group
  }
}
lappend west_half {*}[lrange $starts 0 [expr {$half - 1}]] lane_rst_n
set east_half [concat [lrange $starts $half end] $east_half]
while {[llength $east_half] < [llength $west_half]} {
  lappend east_half ""
}
while {[llength $west_half] < [llength $east_half]} {
  set west_half [linsert $west_half 0 ""]
}
place_edge_pins south [concat $west_half lane_fclk $east_half]

# Core outputs, RS symbol slot by slot, with the core clock at the centre of the north edge
set slots [expr {[llength [get_ports word_class[*]]] / 2}]
set data_bits [expr {[llength [get_ports word_data[*]]] / $slots}]
set west_half {}
set east_half {}
for {set slot 0} {$slot < $slots} {incr slot} {
  set group {}
  for {set bit 0} {$bit < $data_bits} {incr bit} {
    lappend group "word_data\[[expr {$slot * $data_bits + $bit}]\]"
  }
  lappend group "word_class\[[expr {2 * $slot}]\]" "word_class\[[expr {2 * $slot + 1}]\]"
  if {$slot < $slots / 2} {
    lappend west_half {*}$group
  } else {
    lappend east_half {*}$group
  }
}
lappend west_half word_valid word_first word_last abort_current abort_all realign core_rst
set east_half [concat meta_valid [port_names meta_threshold[*]] [port_names meta_chase[*]] $east_half]
while {[llength $east_half] < [llength $west_half]} {
  lappend east_half ""
}
while {[llength $west_half] < [llength $east_half]} {
  set west_half [linsert $west_half 0 ""]
}
place_edge_pins north [concat $west_half core_clk $east_half]

# Test controls and scan ports
place_edge_pins west [concat test_mode scan_en [port_names scan_in[*]]]
place_edge_pins east [port_names scan_out[*]]

# Stop on a port left without a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} { set placed 1 }
  }
  if {!$placed} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced] > 0} {
  error "pins: [llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}
