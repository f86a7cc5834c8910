# fecrx macro placement

source $::env(FECRX_ROOT)/flow/fecrx/setup.tcl
read_stage 2_1_floorplan
set block [ord::get_db_block]

# Find the partitions and SRAMs by master; the lane is the number in the
# instance name, and the SRAM side is its A or B suffix.
set lanes {}
set srams {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fecrx_lane {
      regexp {(\d+)\D*$} $name -> lane
      dict set lanes $lane $inst
    }
    fakeram7_64x256 {
      regexp {(\d+)} $name -> lane
      if {![regexp -nocase {sram_?([ab])\M} $name -> side]} {
        error "macros: no SRAM side in $name"
      }
      dict set srams $lane [string toupper $side] $inst
    }
  }
}
if {[dict size $lanes] != 4 || [dict size $srams] != 4} {
  error "macros: expected four partitions and four SRAM pairs, found [dict keys $lanes] and [dict keys $srams]"
}

# slices
set plan [slice_plan]
dict with plan {}

# partitions along the south edge, all R0
dict for {lane inst} $lanes {
  set x [expr {$edge + $lane * $pitch + ($pitch - $lane_width) / 2}]
  place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0
}

# SRAM A mirrored at the west of each slice and SRAM B at the east, so that
# both pin edges face the staging column
dict for {lane pair} $srams {
  set slice_x [expr {$edge + $lane * $pitch}]
  set a_x [expr {$slice_x + $inset}]
  set b_x [expr {$slice_x + $pitch - $inset - $sram_width}]
  place_macro -macro_name [[dict get $pair A] getName] -location [list $a_x $sram_y] -orientation MY
  place_macro -macro_name [[dict get $pair B] getName] -location [list $b_x $sram_y] -orientation R0
}

# Fix the macros and report where they are.
set macros [concat [dict values $lanes] {*}[lmap pair [dict values $srams] {dict values $pair}]]
foreach name [lsort [lmap inst $macros {$inst getName}]] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "macro: %-28s %-3s %9.3f %9.3f %9.3f %9.3f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  $inst setPlacementStatus FIRM
}

# Rows and taps around the macros. The rows come within two rows of a
# macro's south and north edges, so that the strip between the die edge and
# a partition can hold the forwarded clock's port buffer right at its pin.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 0.54

save_stage 2_2_macros
