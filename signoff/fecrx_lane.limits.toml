# Milkwort-FECRX lane partition: the specification's limits

kind = "block"
kit = "asap7"

# planned size: twice the estimate of 24,000 cells
cells = 48000

# static drop: 0.5% here and 2.5% at the top, 3% together
[limits]
ir_drop_pct = 0.5

# the partition routes and carries its supplies on M1 to M5
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# clocks in the functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "lane_fclk"
modes = ["func"]
period_ns = 1.2045
uncertainty_ns = [0.010, 0.030]

# scan shift runs on the core clock pin alone
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# outline: a 3:2 core at 54% utilization of the scan-inserted netlist at
# the floorplan, with its margins (7,502 um2 at RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 7600.0
