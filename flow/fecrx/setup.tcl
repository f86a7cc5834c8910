# fecrx session setup

set root $::env(FECRX_ROOT)
set build $::env(FECRX_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# Pin the thread count so that every run repeats exactly.
set_thread_count 8

# slow corner Liberty. The timing ECO may swap a cell to the super-low
# threshold, so it and the sessions after it read that flavour too.
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
if {![info exists flavours]} {
  set flavours {RVT LVT}
}
foreach vt $flavours {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_64x256.lib
if {$::env(LANE_LIB) ne ""} {
  read_liberty $::env(LANE_LIB)
}

# Load the libraries' layers and cells only once, at the floorplan.
proc read_libraries {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/fakeram7_64x256.lef
  read_lef $::env(LANE_LEF)
}

# Derive the lane slices and bands from the partition and SRAM abstracts.
# The lane pitch is the wider of the partition with its channel and the SRAM
# slice of two macros around a staging column of at least 30 um. Half a
# channel at each die edge gives the outer partitions a full channel too.
proc slice_plan {} {
  set lane [[ord::get_db] findMaster fecrx_lane]
  set sram [[ord::get_db] findMaster fakeram7_64x256]
  set lane_width [ord::dbu_to_microns [$lane getWidth]]
  set lane_height [ord::dbu_to_microns [$lane getHeight]]
  set sram_width [ord::dbu_to_microns [$sram getWidth]]
  set sram_height [ord::dbu_to_microns [$sram getHeight]]
  set channel 8.0
  set column_min 30.0
  set pitch [expr {max($lane_width + $channel, 2 * $sram_width + $column_min)}]
  set pitch [expr {ceil($pitch / 0.108) * 0.108}]
  # Line the SRAMs' outer edges up with the partition below, as long as the
  # staging column keeps its 30 um.
  set inset [expr {min(($pitch - $lane_width) / 2, ($pitch - 2 * $sram_width - $column_min) / 2)}]
  # Stack the bands from the south edge: partitions 2.27 um up, which leaves
  # three rows under them for the lane port buffers above the dropped edge
  # row, then the second transmit row, the SRAMs, and the link registers and
  # first transmit row.
  set lane_y 2.27
  set sram_y [expr {$lane_y + $lane_height + 12.0}]
  set die_height [expr {ceil(($sram_y + $sram_height + 35.0) / 0.54) * 0.54}]
  return [dict create lane_width $lane_width lane_height $lane_height sram_width $sram_width \
    sram_height $sram_height pitch $pitch edge [expr {$channel / 2}] inset $inset \
    column [expr {$pitch - 2 * $inset - 2 * $sram_width}] lane_y $lane_y sram_y $sram_y \
    die_width [expr {4 * $pitch + $channel}] die_height $die_height]
}

# Lowest row of the core, in database units
proc lowest_row {} {
  tcl::mathfunc::min {*}[lmap row [[ord::get_db_block] getRows] {lindex [$row getOrigin] 1}]
}

# Read an SDC and stop on any object that it names and the design lacks.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]
  if {$unmatched > 0} {
    error "$sdc names $unmatched objects that the design lacks"
  }
}

# wire parasitics
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops any drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# stage databases
proc read_stage {name} {
  global build
  read_db $build/$name.odb
  # Keep repair off the cells that the platform bars, the scan flops and
  # the clock gates, as synthesis was.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Hold repair may use the kit's delay cells, which the platform's *xp* bar
# keeps out of every other repair. One HB4xp67 gives the delay of two or
# three BUFx2 and takes less power than one (trials lane-hb-1 and
# top-hb-1). Call it just ahead of repair_timing -hold.
proc allow_hold_delay_cells {} {
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  puts "saved $build/$name.odb"
}
