# fecrx hand-off views

# Read this corner's libraries in place of the slow ones that the session
# setup names. With several corners loaded, write_timing_model gives every
# view the slow clock-to-output.
set corner $::env(TOP_CORNER)
set process [dict get {slow SS typ TT fast FF} $corner]
rename read_liberty read_liberty_slow
proc read_liberty {path} {
  global corner process
  read_liberty_slow [string map [list _SS_ _${process}_ _slow.lib _$corner.lib] $path]
}
set flavours {RVT LVT SLVT}
source $::env(FECRX_ROOT)/flow/fecrx/setup.tcl
rename read_liberty {}
rename read_liberty_slow read_liberty
read_stage eco

# Take the driving cells out of a copy of the functional SDC, because
# write_timing_model adds the clock port's driver to every arc
file mkdir $build/views
set channel [open $root/flow/fecrx/func.sdc]
set lines [split [read $channel] \n]
close $channel
set sdc $build/views/func_undriven.sdc
set channel [open $sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $channel
set ::clock_tree_built 1
read_constraints $sdc

# Extract the routed wires
set_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Write the timing model of this corner
write_timing_model -library_name fecrx_$corner $build/views/fecrx_$corner.lib
puts "views: $build/views/fecrx_$corner.lib written"

# Write the abstract, the netlist and the parasitics once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/fecrx.lef
  write_verilog $build/views/fecrx.v
  write_spef $build/views/fecrx.spef
  puts "views: $build/views/fecrx.lef, fecrx.v and fecrx.spef written"
}
