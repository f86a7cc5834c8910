# Lane partition fill and final database

source flow/fecrx_lane/setup.tcl
source flow/fecrx_lane/checks.tcl
read_lane_database route

# Fill the rows with plain filler of each flavour, so that every gap takes
# the implant of its neighbours. Decap cells are left out, because placed
# after routing they can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_legal_placement
check_supplies

# Check antennas. The ASAP7 technology LEF has no antenna rules, so this
# passes by construction and is kept only to show that nothing was skipped.
check_antennas -report_file build/fecrx_lane/reports/antenna.rpt
puts "final: check_antennas run, the ASAP7 technology LEF has no antenna rules"

# Write the database, DEF and netlist before extraction
write_db build/fecrx_lane/final.odb
write_def build/fecrx_lane/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} build/fecrx_lane/final.v

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/fecrx_lane/final.spef
puts "final: final.odb, final.def, final.v and final.spef written"
