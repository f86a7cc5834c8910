# Milkwort-FECRX top level: the specification's limits

kind = "block"
kit = "asap7"

# planned size: twice the estimate of 17,000 top-level cells
cells = 34000

# static drop: 2.5% here and 0.5% inside a lane partition, 3% together
[limits]
ir_drop_pct = 2.5

# signals up to M7, the power mesh on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimate
[power]
macro_mw.fakeram7_64x256 = 4.0

# clocks in the functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "lane*_fclk"
modes = ["func"]
period_ns = 1.2045
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

# scan shift runs on the core clock pin alone
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# lane inputs, source-synchronous to their forwarded clock at the pins
[[timing.port]]
name = ["lane*_sym*", "lane*_flag*", "lane*_start*"]
modes = ["func"]
input_ns = [0.170, 0.430]
against = "pin"

# decoder links
[[timing.port]]
name = ["dec*_valid", "dec*_first", "dec*_data*", "dec*_erase*", "dec*_class*", "dec*_chase*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["dec*_ready"]
modes = ["func"]
input_ns = [0.0, 0.400]

# transmit bus
[[timing.port]]
name = ["txb_in*"]
modes = ["func"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = ["txb_out*"]
modes = ["func"]
output_ns = [0.0, 0.355]

# configuration ring
[[timing.port]]
name = ["ring_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]

# every port in scan shift, against the 100 MHz core clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# throughput of a backlogged decoder link, core cycles a codeword
[[goal]]
figure = "bench_codeword_cycles"
max = 28.0

# outline: four partitions at 54% utilization with channels of at most
# 12 um, the SRAM band and the link band, as floorplanned at RTL freeze
# (77,527 um2), with room for the grid and repair changes of closure
[[goal]]
figure = "die_area_um2"
max = 79000.0
