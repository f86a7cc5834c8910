# fecrx functional mode

source /opt/signoff/sdc.tcl

set core_period 888.9
set lane_period 1204.5
set ring_period 5000.0

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# forwarded lane clocks, at +100 ppm
foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_fclk -period $lane_period [get_ports lane${lane}_fclk]
}
set_clock_uncertainty -setup 30 [get_clocks lane*_fclk]
set_clock_uncertainty -hold 10 [get_clocks lane*_fclk]

# configuration ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a single typical view that stands for every corner, so its
# arcs get a 10% derate in place of the 5% of the characterised cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Scan is off in functional operation. Holding test_mode at 0 selects the
# functional clock at every clock mux and blocks scan_in and scan_out.
set_case_analysis 0 [get_ports test_mode]
# Holding scan_en at 0 leaves only the functional data path at every scan flop.
set_case_analysis 0 [get_ports scan_en]

# The ring stage's clock mux is an AO22 whose core_clk input is enabled by
# test_mode. OpenSTA keeps that arc live under the case analysis above, so it
# is disabled to leave the ring stage on ring_clk alone.
set_disable_timing -from A1 -to Y [get_cells u_ring_stage.u_clock_mux.u_mux]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# core interfaces, from the mean core_clk arrival
set core [at_mean_arrival core_clk]

# decoder links
foreach lane {0 1 2 3} {
  set link_out [get_ports [list dec${lane}_valid dec${lane}_first dec${lane}_data* dec${lane}_erase* \
    dec${lane}_class* dec${lane}_chase* dec${lane}_drop dec${lane}_realign]]
  set_output_delay {*}$core -max 400 $link_out
  set_output_delay {*}$core -min 0 $link_out
  set_input_delay {*}$core -max 400 [get_ports dec${lane}_ready]
  set_input_delay {*}$core -min 0 [get_ports dec${lane}_ready]
}

# transmit bus
set_input_delay {*}$core -max 490 [get_ports txb_in*]
set_input_delay {*}$core -min 0 [get_ports txb_in*]
set_output_delay {*}$core -max 355 [get_ports txb_out*]
set_output_delay {*}$core -min 0 [get_ports txb_out*]

# lane inputs, against the forwarded clock at the pins
foreach lane {0 1 2 3} {
  set lane_data [get_ports [list lane${lane}_sym* lane${lane}_flag* lane${lane}_start*]]
  set_input_delay -clock lane${lane}_fclk -max 430 $lane_data
  set_input_delay -clock lane${lane}_fclk -min 170 $lane_data
}

# configuration ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2000 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# The only path from core_clk into ring_clk is the top's scan chain, from
# its lockup latch into the ring stage's scan input. It carries data in
# shift alone, where both ends are on core_clk, so here it is bounded as a
# crossing of asynchronous clocks and its hold check is dropped.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# scan ports
#
# Every scan port keeps a budget in this mode too, although test_mode holds
# the chains off.
set_input_delay {*}$core -max 250 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# The partitions' timing models take their scan pins' arcs from the shift
# mode. Here test_mode holds each partition's scan outputs at 0 and scan_en
# leaves its scan inputs unread, which a model cannot express, so paths
# through those pins are false in this mode. The testbench checks in every
# run that scan_out stays 0 outside test mode, and the partition's
# equivalence check, run with scan_en at 0, shows that scan_in is unread.
set_false_path -through [get_pins {u_lane*/scan_in[*] u_lane*/scan_out[*]}]

# resets
#
# Each reset port is asynchronous and enters every domain that it clears
# through a two-stage synchronizer. The input delay of 0 only gives the path
# a clocked start. The maximum delay of one period of the fastest clock that
# the reset clears overrides the cycle that it implies, so that all of its
# synchronizers see a change in the same cycle.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# A hold check has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports core_rst_n]

set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# The ring reset clears only the ring stage, so it is bounded to a ring period.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# A hold check has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports ring_rst_n]

# A lane reset reaches its partition pin through its port buffer and two
# more BUFx2, all in the rows under the partition, which delay it for hold in
# shift. The partition synchronizes it into lane_fclk and core_clk. The bound
# names the partition pin, as its synchronizers are inside the partition.
foreach lane {0 1 2 3} {
  set_input_delay -clock lane${lane}_fclk 0 [get_ports lane${lane}_rst_n]
  # Bound the wire to the partition to one core period.
  set_max_delay $core_period -ignore_clock_latency -to [get_pins u_lane${lane}/lane_rst_n]
  # A hold check has no meaning for an asynchronous input.
  set_false_path -hold -from [get_ports lane${lane}_rst_n]
}
