# Lane partition netlist for simulation

set stage $::env(LANE_NETLIST_STAGE)
read_db build/fecrx_lane/$stage.odb

# Leave out the cells that have no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} build/fecrx_lane/$stage.v
puts "netlist: build/fecrx_lane/$stage.v written"
