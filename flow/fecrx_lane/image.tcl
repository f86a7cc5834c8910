# Lane partition placement dump for the picture

read_db build/fecrx_lane/place_detail.odb
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Write the die, then each placed cell with the unit that its name starts with
set channel [open build/fecrx_lane/place_detail_cells.txt w]
set die [$block getDieArea]
puts $channel "die 0 0 [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set unit other
  regexp {^(u_[a-z]+)\.} [$inst getName] -> unit
  if {[string match TAPCELL* [[$inst getMaster] getName]]} { set unit tap }
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $unit \
    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
close $channel
puts "image: cells written"
