# fecrx power grid

source $::env(FECRX_ROOT)/flow/fecrx/setup.tcl
read_stage 2_3_pins
set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 straps to reach them, and the mesh on M8 and M9.
# The top routes signals up to M7, so M6 and M7 carry no straps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.8
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# One M8 pair over the three rows under the partitions, where the lane port
# buffers sit. The M5 straps in these rows are stubs between the core's edge
# and the partitions' halo, so only a strap across the rows can feed them.
# The mesh above starts 0.8 um higher to leave room for the pair, and the
# VDD strap is as wide as the M8 spacing to its neighbours allows.
add_pdn_stripe -grid top -layer M8 -width 0.2 -pitch 8.0 -offset 0.776 -number_of_straps 1 -nets VDD
add_pdn_stripe -grid top -layer M8 -width 0.36 -pitch 8.0 -offset 0.24 -number_of_straps 1 -nets VSS

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The default via arrays in the M5 to M8 stack and between M8 and M9 break
# the deck's cut spacing, so their cuts get an explicit pitch. A stack under
# a whole 1.6 um M8 strap leaves M6 pads wider than the deck's 0.64 um M6
# limit, so the M5 to M8 stacks take at most six rows of cuts.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# The SRAM supplies are M4 rails across the macro, so M5 straps cross them
# and join the M8 mesh above. The halos (left, bottom, right, top) match the
# rows that the tap cells leave, so every row keeps its rails.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo {2.0 0.54 2.0 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6

# The partitions bring their supplies up on M5, and via stacks from M8 land on them.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells fecrx_lane \
  -halo {2.0 0.54 2.0 0.54}
add_pdn_connect -grid lane -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6

pdngen

# The generated M7 to M8 arrays end their M7 pad flush with the outer cuts,
# and the deck wants 11 nm of M7 past a V7 cut on two opposite sides.
# Replace each such via by a copy whose M7 pad reaches 11 nm past its cuts
# along M7, and point the grid's vias at the copies.
set enclosure [ord::microns_to_dbu 0.011]
set m7 [[$block getTech] findLayer M7]
set padded {}
foreach via [$block getVias] {
  set cuts [lmap box [$via getBoxes] {
    if {[[$box getTechLayer] getName] ne "V7"} continue
    set box
  }]
  if {[llength $cuts] == 0} continue
  set bottom [tcl::mathfunc::min {*}[lmap box $cuts {$box yMin}]]
  set top [tcl::mathfunc::max {*}[lmap box $cuts {$box yMax}]]
  set copy [odb::dbVia_create $block [$via getName]_m7]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq $m7} {
      odb::dbBox_create $copy $layer [$box xMin] [expr {min([$box yMin], $bottom - $enclosure)}] \
        [$box xMax] [expr {max([$box yMax], $top + $enclosure)}]
    } else {
      odb::dbBox_create $copy $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  dict set padded [$via getName] $copy
}
set swapped 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      set name [[$box getBlockVia] getName]
      if {![dict exists $padded $name]} continue
      lassign [$box getViaXY] x y
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire [dict get $padded $name] $x $y $shape
      incr swapped
    }
  }
}
puts "pdn: $swapped M7 to M8 vias given M7 enclosure, [dict size $padded] via types"

# Every supply pin must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS

# Bumps sit on a 50 um pitch for each rail, VSS offset by half a pitch in
# both axes. Feed each one over its 16 um pad as points on the M9 straps
# below it, and write them as the sign-off sources.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pad 16.0
set report [open $build/reports/bump_sources.toml w]
foreach {net first} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set straps [lsort -real -unique $straps]
  set bumps {}
  set points 0
  for {set y $first} {$y + $pad / 2 <= $die_height} {set y [expr {$y + 50}]} {
    for {set x $first} {$x + $pad / 2 <= $die_width} {set x [expr {$x + 50}]} {
      set bump {}
      foreach strap $straps {
        if {abs($strap - $x) > $pad / 2} continue
        foreach dy {-6.0 0.0 6.0} {
          lappend bump [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
          incr points
        }
      }
      lappend bumps [join $bump ", "]
    }
  }
  puts "pdn: $net has [llength $bumps] bumps and $points source points"
  puts $report "sources.$net = \[\n  [join $bumps ",\n  "]\n\]"
}
close $report

save_stage 2_4_pdn
