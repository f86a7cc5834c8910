# fecrx slow and fast corners

# The session reads its views without a corner, which two corners refuse,
# so read_liberty sends them to the slow corner while it is sourced.
define_corners slow fast
rename read_liberty read_liberty_any
proc read_liberty {args} {
  read_liberty_any -corner slow {*}$args
}
source $::env(FECRX_ROOT)/flow/fecrx/setup.tcl
rename read_liberty {}
rename read_liberty_any read_liberty

# The kit's fast SIMPLE libraries list arcs that the slow ones lack, which
# OpenSTA reports for every such cell without effect on timing.
suppress_message STA 1111

# fast corner Liberty
foreach vt $flavours {
  read_liberty -corner fast $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
  read_liberty -corner fast $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  read_liberty -corner fast $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
  read_liberty -corner fast $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  read_liberty -corner fast $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
}
read_liberty -corner fast $lib_dir/fakeram7_64x256.lib
if {$::env(LANE_LIB) ne ""} {
  read_liberty -corner fast [string map {_slow.lib _fast.lib} $::env(LANE_LIB)]
}
