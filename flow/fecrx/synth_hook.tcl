# Synthesis hook of the top

# Drop the lane partition's parameters from its instances. The partition is
# a black box here, and the netlist reader of openroad and OpenSTA rejects
# parameter values on a cell without a definition.
set parameters {}
foreach line [split [tee -q -s result.string dump t:fecrx_lane] "\n"] {
  if {[regexp {^\s*parameter \\(\S+) } $line -> parameter]} {
    dict set parameters $parameter 1
  }
}
foreach parameter [dict keys $parameters] {
  puts "synth: clearing parameter $parameter of fecrx_lane"
  setparam -unset $parameter t:fecrx_lane
}

# The RTL gives each partition its own copy of the core reset register, to
# keep the fanout to the four partitions short. Keep the copies from being
# merged back into one register.
splitcells w:lane_core_rst %x:+\[Q\] t:\$dff %i
setattr -set keep 1 w:lane_core_rst %x:+\[Q\] t:\$dff %i
setattr -set keep 1 w:top_core_rst %x:+\[Q\] t:\$dff %i
