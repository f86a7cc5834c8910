# Lane partition, scan shift mode

# Core clock, the only clock in shift
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test_mode puts every register on core_clk through the clock mux.
set_case_analysis 1 [get_ports test_mode]

# OpenSTA keeps the mux's lane_fclk arc live under that case analysis, so it
# is disabled here. lane_fclk is then no clock and reaches nothing in shift.
set_disable_timing -from B1 -to Y [get_cells u_lane_clock.u_mux]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Tester ports, 3.0 ns each way against the mean core_clk arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set tester_inputs [get_ports {lane_sym[*] lane_flag[*] lane_start[*] core_rst scan_en scan_in[*]}]
set_input_delay {*}$core_reference -max 3000 $tester_inputs
set_input_delay {*}$core_reference -min 0 $tester_inputs
set_output_delay {*}$core_reference -max 3000 [all_outputs]
set_output_delay {*}$core_reference -min 0 [all_outputs]

# Budget lane data 12 ps ahead of the mean for hold. In shift these pins
# reach only the capture flops, which take core_clk through the clock mux,
# and in flat timing the tester reference is the register at the mean of
# both levels. The budget comes from flat timing in shift at FF with the
# partition's wires joined to the top's (run top-dev-4, on the partition of
# run lane-dev-1, whose budget was 5 ps): the capture paths of u_lane0 kept
# +1.8 ps at the worst (u_lane0/u_capture.capture_word[105]), and those of
# u_lane2 and u_lane3 about 12.5 ps, since the top's clock reaches the two
# western partitions about 10 ps later at FF. With 12 ps the worst keeps
# about 8.8 ps, above the +6.1 ps of flat hold that release 1.0 states at
# FF. The partition's timing views carry no shift arc for these pins, so
# the top cannot repair them.
set lane_data [get_ports {lane_sym[*] lane_flag[*] lane_start[*]}]
set_input_delay {*}$core_reference -min -12 $lane_data

# lane_rst_n stays asynchronous and enters its two-stage synchronizers, which
# run on core_clk here. Its wire is bounded to the 3.0 ns of the tester ports.
# The input delay of 0 only gives the path a clocked start for check_setup,
# and a hold check has no meaning for an asynchronous input.
set_input_delay -clock core_clk 0 [get_ports lane_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports lane_rst_n] 3000
set_false_path -hold -from [get_ports lane_rst_n]
