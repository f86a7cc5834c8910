# fecrx global placement

source $::env(FECRX_ROOT)/flow/fecrx/setup.tcl
read_stage 2_4_pdn
read_constraints $root/flow/fecrx/func.sdc
set_parasitics
set block [ord::get_db_block]

# Follow a port's net through buffers and inverters to the first register,
# and return that register with the cells passed on the way.
proc port_cells {bterm} {
  set net [$bterm getNet]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set passed {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {$output != [$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        return [linsert $passed 0 $inst]
      }
      lappend passed $inst
      foreach other [$inst getITerms] {
        if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} continue
        if {$output ? [$other isInputSignal] : [$other isOutputSignal]} {
          set next [$other getNet]
        }
      }
    }
    if {$next eq ""} break
    set net $next
  }
  return {}
}

# Collect the registers behind every port that matches, with their port cells.
proc port_group {pattern} {
  global block
  set found {}
  set registers 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set cells [port_cells $bterm]
    if {[llength $cells] == 0} continue
    incr registers
    foreach inst $cells {
      dict set found [$inst getName] $inst
    }
  }
  return [list $registers [dict values $found]]
}

# Fence a set of instances into a box, in microns. The region is inclusive,
# so that port and repair buffers, which join no group, may share its rows.
proc fence {name insts box} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "place: fence %s holds %d instances in %.2f %.2f %.2f %.2f" $name [llength $insts] {*}$box]
}

# band edges from the placed macros
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set lane_top 0
set sram_bottom $core_y1
set sram_top 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fecrx_lane {
      set lane_top [expr {max($lane_top, [ord::dbu_to_microns [$box yMax]])}]
    }
    fakeram7_64x256 {
      set sram_bottom [expr {min($sram_bottom, [ord::dbu_to_microns [$box yMin]])}]
      set sram_top [expr {max($sram_top, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
}
set halo 2.0

# The first transmit row runs along the north edge, right at its pins.
lassign [port_group "txb_in*"] first_registers first
fence txb_first $first [list $core_x0 [expr {$core_y1 - 5.4}] $core_x1 $core_y1]

# The second transmit row fills the band between the partitions and the SRAMs.
lassign [port_group "txb_out*"] second_registers second
fence txb_second $second [list $core_x0 [expr {$lane_top + $halo}] $core_x1 [expr {$sram_bottom - $halo}]]
if {$first_registers != 528 || $second_registers != 528} {
  error "place: found $first_registers and $second_registers transmit registers, not 528 each"
}

# The ring stage sits at the centre of the north band.
lassign [port_group "ring_out*"] ring_registers ring
if {$ring_registers != 36} {
  error "place: found $ring_registers ring registers, not 36"
}

# The reset synchronizer joins the fence, or it lands by its port on the
# west edge and hangs on the ring registers' clock leaf by a long wire.
foreach inst [$block getInsts] {
  if {[string match u_ring_stage.u_reset_sync.* [$inst getName]]} { lappend ring $inst }
}
set centre [expr {($core_x0 + $core_x1) / 2}]
fence ring_stage $ring [list [expr {$centre - 15}] [expr {$sram_top + $halo}] \
                             [expr {$centre + 15}] [expr {$core_y1 - 5.4}]]

# Synthesis gives all constants one tie cell, whose net then spans the die
# (spare SRAM data bits and the unstitched scan outputs). Give each load
# its own tie cell before placement.
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H

# placement
global_placement -timing_driven -routability_driven -density 0.60

save_stage 3_1_gpl
