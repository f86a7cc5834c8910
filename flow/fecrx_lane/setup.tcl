# Lane partition session

set_thread_count 6
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# The kit's fast SIMPLE libraries list arcs that the slow ones lack, which
# OpenSTA reports for every such cell without effect on timing
suppress_message STA 1111

# Read the slow and fast corners in all three flavours
define_corners slow fast
foreach vt {LVT RVT SLVT} {
  foreach template {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                    OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                    SEQ_%s_%s_nldm_220123.lib} {
    read_liberty -corner slow $platform/lib/NLDM/asap7sc7p5t_[format $template $vt SS]
    read_liberty -corner fast $platform/lib/NLDM/asap7sc7p5t_[format $template $vt FF]
  }
}

proc read_lane_database {stage} {
  read_db build/fecrx_lane/$stage.odb

  # Keep the cells that the platform bars, the scan flops and the clock gates out of repair
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Hold repair may use the kit's delay cells, which the platform's *xp* bar
# keeps out of every other repair. One HB4xp67 gives the delay of two or
# three BUFx2, and at the lane rate it takes less power than one: on trial
# lane-hb-1 the partition's hold repair put 1,041 of them where it had put
# 2,681 BUFx2, and their power fell from 0.336 to 0.082 mW. Call it just
# ahead of repair_timing -hold.
proc allow_hold_delay_cells {} {
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
}

proc set_lane_parasitics {} {
  global platform
  source $platform/setRC.tcl

  # Estimate clock wires on M5, where the tree will be routed, instead of the platform's average
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M5 -clock M4-M5
}
