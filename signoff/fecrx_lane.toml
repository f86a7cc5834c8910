# Milkwort-FECRX lane partition

include = "signoff/fecrx_lane.limits.toml"
design = "designs/fecrx_lane.json"

# SRAM of the top's lane buffers, which the top-level bench around the partition simulates
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[files]
synth = "build/fecrx_lane/synth.v"
odb = "build/fecrx_lane/eco.odb"
gds = "build/fecrx_lane/eco.gds"

[[mode]]
name = "func"
sdc = ["flow/fecrx_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fecrx_lane/shift.sdc"]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Lane inputs, against lane_fclk at the partition pin
[[timing.port]]
name = ["lane_sym*", "lane_flag*", "lane_start*"]
modes = ["func"]
input_ns = [0.160, 0.440]
against = "pin"

# Core reset and outputs, against the mean core_clk arrival
[[timing.port]]
name = ["core_rst", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["word_*", "meta_*", "abort_*", "realign", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.550]

# Tester ports in scan shift
[[timing.port]]
name = ["lane_sym*", "lane_flag*", "lane_start*", "core_rst", "scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["word_*", "meta_*", "abort_*", "realign", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# Asynchronous inputs and clock crossings
[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
reason = "the lane reset is asynchronous and enters a two-stage synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray*", "u_fifo.read_gray*"]
reason = "Gray-coded FIFO pointers, one bit changes at a time, and each pointer path is bounded to 400 ps so that the round trip stays under the 947 ps that the FIFO allows at +100 ppm"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_side_rst*", "u_reset.u_lane_sync_lane.q*"]
reason = "reset bridge between the lane and core domains, a level held for many cycles"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*"]
reason = "FIFO words, read through a clock gate that the synchronized write pointer enables"

# Scan flops are swapped after synthesis and the chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is inserted in the layout flow, and scan_en is 0 in functional operation"

# Committed abstract and timing models, against those of make lane-views
[[rebuilt]]
committed = "views/fecrx_lane/fecrx_lane.lef"
built = "build/fecrx_lane/model/fecrx_lane.lef"

[[rebuilt]]
committed = "views/fecrx_lane/fecrx_lane_*.lib"
built = "build/fecrx_lane/model/fecrx_lane_*.lib"

[power]
mode = "func"
