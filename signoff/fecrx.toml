# Milkwort-FECRX top level

include = "signoff/fecrx.limits.toml"
design = "designs/fecrx.json"
patience = 3

# where the partition's views are read from
[vars]
lane_views = "build/fecrx_lane"

[files]
synth = "build/fecrx/synth.v"
odb = "build/fecrx/eco.odb"
gds = "build/fecrx/eco.gds"

[[mode]]
name = "func"
sdc = ["flow/fecrx/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fecrx/shift.sdc"]

# SRAM of the lane buffers; the kit ships no model for it
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Lane partition, hardened once and placed four times
[[macro]]
name = "fecrx_lane"
lef = "$lane_views/fecrx_lane.lef"
gds = "$lane_views/eco.gds"
lib = { slow = "$lane_views/fecrx_lane_slow.lib", typical = "$lane_views/fecrx_lane_typ.lib", fast = "$lane_views/fecrx_lane_fast.lib" }

# Event outputs of the decoder links, timed like the link outputs
[[timing.port]]
name = ["dec*_drop", "dec*_realign"]
modes = ["func"]
output_ns = [0.0, 0.400]

# Scan ports of the partitions' chains, which the partitions also time in
# functional mode; their budgets less the top-level wire
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.500]

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port is asynchronous and enters every domain that it clears through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["lane*_rst_n"]
modes = ["func"]
reason = "each lane reset reaches its partition pin through its port buffer and two more BUFx2 that delay it for hold in shift, and its synchronizers inside the partition pass the partition's own crossing check"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held for a whole test and selects the clock at each clock mux"

# In scan shift the tester drives every port against core_clk, resets included
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "lane*_rst_n"]
modes = ["shift"]
reason = "in scan shift the resets are tester inputs timed against core_clk"

# The scan chain changes clock trees once, ahead of the ring stage
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the top's chain passes from the core_clk tree to the ring stage's tree"

# At CHASE_DEPTH 3 the fourth entry of each beat is always empty and reads 1023
[[allow]]
what = "constant_output"
names = ["dec0_chase[30]", "dec0_chase[31]", "dec0_chase[32]", "dec0_chase[33]", "dec0_chase[34]",
         "dec0_chase[35]", "dec0_chase[36]", "dec0_chase[37]", "dec0_chase[38]", "dec0_chase[39]",
         "dec1_chase[30]", "dec1_chase[31]", "dec1_chase[32]", "dec1_chase[33]", "dec1_chase[34]",
         "dec1_chase[35]", "dec1_chase[36]", "dec1_chase[37]", "dec1_chase[38]", "dec1_chase[39]",
         "dec2_chase[30]", "dec2_chase[31]", "dec2_chase[32]", "dec2_chase[33]", "dec2_chase[34]",
         "dec2_chase[35]", "dec2_chase[36]", "dec2_chase[37]", "dec2_chase[38]", "dec2_chase[39]",
         "dec3_chase[30]", "dec3_chase[31]", "dec3_chase[32]", "dec3_chase[33]", "dec3_chase[34]",
         "dec3_chase[35]", "dec3_chase[36]", "dec3_chase[37]", "dec3_chase[38]", "dec3_chase[39]"]
reason = "the link carries four chase entries a beat and the list holds three, so entry 3 of each beat is the empty code 1023"

# Scan flops are swapped and the top's chains stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is inserted in the layout flow, and test_mode and scan_en are 0 in functional operation"

# Bumps on a 50 um pitch for each rail, VSS offset by half a pitch in both
# axes. Each bump feeds the grid as points on the M9 straps under its 16 um
# pad, one bump a line, as written by flow/fecrx/pdn.tcl for this outline.
[power]
mode = "func"
sources.VDD = [
  ["M9", 22.540, 19.000], ["M9", 22.540, 25.000], ["M9", 22.540, 31.000], ["M9", 30.540, 19.000], ["M9", 30.540, 25.000], ["M9", 30.540, 31.000],
  ["M9", 70.540, 19.000], ["M9", 70.540, 25.000], ["M9", 70.540, 31.000], ["M9", 78.540, 19.000], ["M9", 78.540, 25.000], ["M9", 78.540, 31.000],
  ["M9", 118.540, 19.000], ["M9", 118.540, 25.000], ["M9", 118.540, 31.000], ["M9", 126.540, 19.000], ["M9", 126.540, 25.000], ["M9", 126.540, 31.000],
  ["M9", 174.540, 19.000], ["M9", 174.540, 25.000], ["M9", 174.540, 31.000], ["M9", 182.540, 19.000], ["M9", 182.540, 25.000], ["M9", 182.540, 31.000],
  ["M9", 222.540, 19.000], ["M9", 222.540, 25.000], ["M9", 222.540, 31.000], ["M9", 230.540, 19.000], ["M9", 230.540, 25.000], ["M9", 230.540, 31.000],
  ["M9", 270.540, 19.000], ["M9", 270.540, 25.000], ["M9", 270.540, 31.000], ["M9", 278.540, 19.000], ["M9", 278.540, 25.000], ["M9", 278.540, 31.000],
  ["M9", 318.540, 19.000], ["M9", 318.540, 25.000], ["M9", 318.540, 31.000], ["M9", 326.540, 19.000], ["M9", 326.540, 25.000], ["M9", 326.540, 31.000],
  ["M9", 374.540, 19.000], ["M9", 374.540, 25.000], ["M9", 374.540, 31.000], ["M9", 382.540, 19.000], ["M9", 382.540, 25.000], ["M9", 382.540, 31.000],
  ["M9", 422.540, 19.000], ["M9", 422.540, 25.000], ["M9", 422.540, 31.000], ["M9", 430.540, 19.000], ["M9", 430.540, 25.000], ["M9", 430.540, 31.000],
  ["M9", 22.540, 69.000], ["M9", 22.540, 75.000], ["M9", 22.540, 81.000], ["M9", 30.540, 69.000], ["M9", 30.540, 75.000], ["M9", 30.540, 81.000],
  ["M9", 70.540, 69.000], ["M9", 70.540, 75.000], ["M9", 70.540, 81.000], ["M9", 78.540, 69.000], ["M9", 78.540, 75.000], ["M9", 78.540, 81.000],
  ["M9", 118.540, 69.000], ["M9", 118.540, 75.000], ["M9", 118.540, 81.000], ["M9", 126.540, 69.000], ["M9", 126.540, 75.000], ["M9", 126.540, 81.000],
  ["M9", 174.540, 69.000], ["M9", 174.540, 75.000], ["M9", 174.540, 81.000], ["M9", 182.540, 69.000], ["M9", 182.540, 75.000], ["M9", 182.540, 81.000],
  ["M9", 222.540, 69.000], ["M9", 222.540, 75.000], ["M9", 222.540, 81.000], ["M9", 230.540, 69.000], ["M9", 230.540, 75.000], ["M9", 230.540, 81.000],
  ["M9", 270.540, 69.000], ["M9", 270.540, 75.000], ["M9", 270.540, 81.000], ["M9", 278.540, 69.000], ["M9", 278.540, 75.000], ["M9", 278.540, 81.000],
  ["M9", 318.540, 69.000], ["M9", 318.540, 75.000], ["M9", 318.540, 81.000], ["M9", 326.540, 69.000], ["M9", 326.540, 75.000], ["M9", 326.540, 81.000],
  ["M9", 374.540, 69.000], ["M9", 374.540, 75.000], ["M9", 374.540, 81.000], ["M9", 382.540, 69.000], ["M9", 382.540, 75.000], ["M9", 382.540, 81.000],
  ["M9", 422.540, 69.000], ["M9", 422.540, 75.000], ["M9", 422.540, 81.000], ["M9", 430.540, 69.000], ["M9", 430.540, 75.000], ["M9", 430.540, 81.000],
  ["M9", 22.540, 119.000], ["M9", 22.540, 125.000], ["M9", 22.540, 131.000], ["M9", 30.540, 119.000], ["M9", 30.540, 125.000], ["M9", 30.540, 131.000],
  ["M9", 70.540, 119.000], ["M9", 70.540, 125.000], ["M9", 70.540, 131.000], ["M9", 78.540, 119.000], ["M9", 78.540, 125.000], ["M9", 78.540, 131.000],
  ["M9", 118.540, 119.000], ["M9", 118.540, 125.000], ["M9", 118.540, 131.000], ["M9", 126.540, 119.000], ["M9", 126.540, 125.000], ["M9", 126.540, 131.000],
  ["M9", 174.540, 119.000], ["M9", 174.540, 125.000], ["M9", 174.540, 131.000], ["M9", 182.540, 119.000], ["M9", 182.540, 125.000], ["M9", 182.540, 131.000],
  ["M9", 222.540, 119.000], ["M9", 222.540, 125.000], ["M9", 222.540, 131.000], ["M9", 230.540, 119.000], ["M9", 230.540, 125.000], ["M9", 230.540, 131.000],
  ["M9", 270.540, 119.000], ["M9", 270.540, 125.000], ["M9", 270.540, 131.000], ["M9", 278.540, 119.000], ["M9", 278.540, 125.000], ["M9", 278.540, 131.000],
  ["M9", 318.540, 119.000], ["M9", 318.540, 125.000], ["M9", 318.540, 131.000], ["M9", 326.540, 119.000], ["M9", 326.540, 125.000], ["M9", 326.540, 131.000],
  ["M9", 374.540, 119.000], ["M9", 374.540, 125.000], ["M9", 374.540, 131.000], ["M9", 382.540, 119.000], ["M9", 382.540, 125.000], ["M9", 382.540, 131.000],
  ["M9", 422.540, 119.000], ["M9", 422.540, 125.000], ["M9", 422.540, 131.000], ["M9", 430.540, 119.000], ["M9", 430.540, 125.000], ["M9", 430.540, 131.000]
]
sources.VSS = [
  ["M9", 42.540, 44.000], ["M9", 42.540, 50.000], ["M9", 42.540, 56.000], ["M9", 50.540, 44.000], ["M9", 50.540, 50.000], ["M9", 50.540, 56.000],
  ["M9", 98.540, 44.000], ["M9", 98.540, 50.000], ["M9", 98.540, 56.000], ["M9", 106.540, 44.000], ["M9", 106.540, 50.000], ["M9", 106.540, 56.000],
  ["M9", 146.540, 44.000], ["M9", 146.540, 50.000], ["M9", 146.540, 56.000], ["M9", 154.540, 44.000], ["M9", 154.540, 50.000], ["M9", 154.540, 56.000],
  ["M9", 194.540, 44.000], ["M9", 194.540, 50.000], ["M9", 194.540, 56.000], ["M9", 202.540, 44.000], ["M9", 202.540, 50.000], ["M9", 202.540, 56.000],
  ["M9", 242.540, 44.000], ["M9", 242.540, 50.000], ["M9", 242.540, 56.000], ["M9", 250.540, 44.000], ["M9", 250.540, 50.000], ["M9", 250.540, 56.000],
  ["M9", 298.540, 44.000], ["M9", 298.540, 50.000], ["M9", 298.540, 56.000], ["M9", 306.540, 44.000], ["M9", 306.540, 50.000], ["M9", 306.540, 56.000],
  ["M9", 346.540, 44.000], ["M9", 346.540, 50.000], ["M9", 346.540, 56.000], ["M9", 354.540, 44.000], ["M9", 354.540, 50.000], ["M9", 354.540, 56.000],
  ["M9", 394.540, 44.000], ["M9", 394.540, 50.000], ["M9", 394.540, 56.000], ["M9", 402.540, 44.000], ["M9", 402.540, 50.000], ["M9", 402.540, 56.000],
  ["M9", 442.540, 44.000], ["M9", 442.540, 50.000], ["M9", 442.540, 56.000], ["M9", 450.540, 44.000], ["M9", 450.540, 50.000], ["M9", 450.540, 56.000],
  ["M9", 42.540, 94.000], ["M9", 42.540, 100.000], ["M9", 42.540, 106.000], ["M9", 50.540, 94.000], ["M9", 50.540, 100.000], ["M9", 50.540, 106.000],
  ["M9", 98.540, 94.000], ["M9", 98.540, 100.000], ["M9", 98.540, 106.000], ["M9", 106.540, 94.000], ["M9", 106.540, 100.000], ["M9", 106.540, 106.000],
  ["M9", 146.540, 94.000], ["M9", 146.540, 100.000], ["M9", 146.540, 106.000], ["M9", 154.540, 94.000], ["M9", 154.540, 100.000], ["M9", 154.540, 106.000],
  ["M9", 194.540, 94.000], ["M9", 194.540, 100.000], ["M9", 194.540, 106.000], ["M9", 202.540, 94.000], ["M9", 202.540, 100.000], ["M9", 202.540, 106.000],
  ["M9", 242.540, 94.000], ["M9", 242.540, 100.000], ["M9", 242.540, 106.000], ["M9", 250.540, 94.000], ["M9", 250.540, 100.000], ["M9", 250.540, 106.000],
  ["M9", 298.540, 94.000], ["M9", 298.540, 100.000], ["M9", 298.540, 106.000], ["M9", 306.540, 94.000], ["M9", 306.540, 100.000], ["M9", 306.540, 106.000],
  ["M9", 346.540, 94.000], ["M9", 346.540, 100.000], ["M9", 346.540, 106.000], ["M9", 354.540, 94.000], ["M9", 354.540, 100.000], ["M9", 354.540, 106.000],
  ["M9", 394.540, 94.000], ["M9", 394.540, 100.000], ["M9", 394.540, 106.000], ["M9", 402.540, 94.000], ["M9", 402.540, 100.000], ["M9", 402.540, 106.000],
  ["M9", 442.540, 94.000], ["M9", 442.540, 100.000], ["M9", 442.540, 106.000], ["M9", 450.540, 94.000], ["M9", 450.540, 100.000], ["M9", 450.540, 106.000],
  ["M9", 42.540, 144.000], ["M9", 42.540, 150.000], ["M9", 42.540, 156.000], ["M9", 50.540, 144.000], ["M9", 50.540, 150.000], ["M9", 50.540, 156.000],
  ["M9", 98.540, 144.000], ["M9", 98.540, 150.000], ["M9", 98.540, 156.000], ["M9", 106.540, 144.000], ["M9", 106.540, 150.000], ["M9", 106.540, 156.000],
  ["M9", 146.540, 144.000], ["M9", 146.540, 150.000], ["M9", 146.540, 156.000], ["M9", 154.540, 144.000], ["M9", 154.540, 150.000], ["M9", 154.540, 156.000],
  ["M9", 194.540, 144.000], ["M9", 194.540, 150.000], ["M9", 194.540, 156.000], ["M9", 202.540, 144.000], ["M9", 202.540, 150.000], ["M9", 202.540, 156.000],
  ["M9", 242.540, 144.000], ["M9", 242.540, 150.000], ["M9", 242.540, 156.000], ["M9", 250.540, 144.000], ["M9", 250.540, 150.000], ["M9", 250.540, 156.000],
  ["M9", 298.540, 144.000], ["M9", 298.540, 150.000], ["M9", 298.540, 156.000], ["M9", 306.540, 144.000], ["M9", 306.540, 150.000], ["M9", 306.540, 156.000],
  ["M9", 346.540, 144.000], ["M9", 346.540, 150.000], ["M9", 346.540, 156.000], ["M9", 354.540, 144.000], ["M9", 354.540, 150.000], ["M9", 354.540, 156.000],
  ["M9", 394.540, 144.000], ["M9", 394.540, 150.000], ["M9", 394.540, 156.000], ["M9", 402.540, 144.000], ["M9", 402.540, 150.000], ["M9", 402.540, 156.000],
  ["M9", 442.540, 144.000], ["M9", 442.540, 150.000], ["M9", 442.540, 156.000], ["M9", 450.540, 144.000], ["M9", 450.540, 150.000], ["M9", 450.540, 156.000]
]
