# Lane partition, functional mode

# Core clock
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Forwarded lane clock
create_clock -name lane_fclk -period 1204.5 [get_ports lane_fclk]
set_clock_uncertainty -setup 30 [get_clocks lane_fclk]
set_clock_uncertainty -hold 10 [get_clocks lane_fclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls are 0 in functional operation, which puts the capture and FIFO
# write registers on lane_fclk through the clock mux.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The clock mux is an AO22 whose core_clk input is enabled by test_mode.
# OpenSTA keeps that arc live under the case analysis above, so it is disabled
# here to leave the lane registers on lane_fclk alone.
set_disable_timing -from A1 -to Y [get_cells u_lane_clock.u_mux]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Lane interface
#
# The lane inputs are timed against lane_fclk at the partition pin. The top
# adds about 20 ps of wire and port buffer to the forwarded clock and to each
# data bit alike, so the window of 170 to 430 ps after the edge holds here too.
# It is widened by 10 ps on both sides for the mismatch between the two paths.
set lane_inputs [get_ports {lane_sym[*] lane_flag[*] lane_start[*]}]
set_input_delay -clock lane_fclk -max 440 $lane_inputs
set_input_delay -clock lane_fclk -min 160 $lane_inputs

# Core interface
#
# Outputs and core_rst are timed against the mean core_clk arrival at the
# partition registers. The top captures each output 40 to 100 um away, which
# costs about 60 ps of wire and repeater, 35 ps of setup and up to 100 ps of
# skew between the levels. An output delay of 550 ps gives the top about three
# times that and leaves the partition 314 ps for its own 90 ps of clock to
# output and pin wire. core_rst leaves a top register (60 ps) and crosses up to
# 100 um with two repeaters (80 ps), so with the same skew the top needs 240 ps
# and gets 300 ps, which leaves 564 ps for the reset tree inside. The minimum
# delays are 0, so neither level relies on the other for hold.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst scan_in[*]}]
set_input_delay {*}$core_reference -max 300 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set core_outputs [get_ports {word_* meta_* abort_* realign scan_out[*]}]
set_output_delay {*}$core_reference -max 550 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# lane_rst_n is asynchronous and enters a two-stage synchronizer in each clock
# domain. Its wire is bounded to one core period, so that both synchronizers
# see a change within a cycle. The input delay of 0 only gives the path a
# clocked start, without which check_setup counts the synchronizer inputs as
# unconstrained. The bound overrides the cycle that it implies, and a hold
# check has no meaning for an asynchronous input.
set_input_delay -clock lane_fclk 0 [get_ports lane_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports lane_rst_n] 888.9
set_false_path -hold -from [get_ports lane_rst_n]

# The FIFO's Gray pointers, its words and the reset bridge cross between the
# two unrelated clocks. Each direction is bounded to one core period of data
# path, which keeps the skew among the pointer bits under a cycle of either
# clock. A hold check has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks lane_fclk] -to [get_clocks core_clk] 888.9
set_false_path -hold -from [get_clocks lane_fclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_fclk] 888.9
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_fclk]

# The FIFO writes only while its write side counts four entries used or
# fewer. At +100 ppm the read pointer must therefore reach the lane-side
# synchronizer within three lane cycles of a write, and the core side takes
# up to three core cycles of that, so the pointer round trip must stay under
# 3 x (1204.5 - 888.9) = 947 ps or a word is refused. The round trip is
# write_gray into the core-side synchronizer plus read_gray back into the
# lane-side one, with both clock-to-output delays and setups. Bound each
# pointer path to 400 ps, which leaves 147 ps for clock skew in each domain.
set_max_delay -ignore_clock_latency -from [get_cells u_fifo.write_gray*] \
  -to [get_cells u_fifo.u_write_gray_sync.stage1*] 400
set_max_delay -ignore_clock_latency -from [get_cells u_fifo.read_gray*] \
  -to [get_cells u_fifo.u_read_gray_sync.stage1*] 400
