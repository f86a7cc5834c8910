# fecrx scan shift mode

source /opt/signoff/sdc.tcl

# core clock at the 100 MHz shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a single typical view that stands for every corner, so its
# arcs get a 10% derate in place of the 5% of the characterised cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Holding test_mode at 1 puts every register on core_clk through the clock
# muxes, so the lane and ring clock ports carry no clock in this mode.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# every other port, against the tester's core_clk
set core [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 3000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
