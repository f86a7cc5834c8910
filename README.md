# Milkwort-FECRX

Milkwort-FECRX is the receive-side PAM4 FEC front end of one 800G switch port, in ASAP7 at 1.125 GHz. It captures four 212.5 Gb/s lanes from their DSPs on the south edge, de-precodes and demaps each lane, realigns it to RS(544,514) codewords, marks unreliable symbols with a class, erasure flags and a chase list, buffers each lane in two 64x256 SRAMs and hands each codeword to its decoder on the north edge over a valid/ready link. It also carries the crossbar's 528-bit transmit bus from north to south through two register stages and one stage of the configuration ring from west to east.

The lane partition `fecrx_lane` is hardened once and placed four times under the top `fecrx`.

![placed top level](runs/fecrx_place.png)

![routed lane partition](runs/fecrx_lane_route.png)

The design is **not signed off**. The lane partition `fecrx_lane` gives SIGNOFF PASS on its own, rebuilt from a clean checkout with the scripts of commit 66c7291 (run lane-eco-6). The top `fecrx` is placed, scan-stitched, clock-tree built and globally routed with no overflow, but its detailed routing did not converge in the time of run top-route-3, so it has no GDS and no sign-off verdict, and the flat timing and capture report across both levels have not been run. Every miss stands in `signoff/pending` with its figure.

RTL freeze is declared at commit b2563db: the RTL of both levels is unchanged since then, coverage and mutants pass at both levels, and every later RTL change needs a reason from a report, a review or a failing test, written in its commit.

## Targets and results

Each figure names the run in `runs/runs.rst` that made it and the commit that the run was made from. Timing at placement and global route uses estimated parasitics, so it is a trial figure, not a sign-off figure.

| target | limit | measured | run, commit |
|---|---|---|---|
| decoder link throughput (`bench_codeword_cycles`) | at most 28 core cycles a codeword | 28.0 | bench `test=workload`, 40e3a8a |
| testbench | every run passes | 12 of 12 runs pass on the RTL | signoff bench, 40e3a8a |
| mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30 and 18 of 20, top 29 of 30 and 20 of 20 | signoff mutants, 40e3a8a |
| lane partition size | about 24,000 cells | 25,748 synthesized, 23,505 logic cells and 28,669 placed cells routed | lane-eco-6, 66c7291 |
| partition outline | 3:2 at 54% utilization | die 106.056 x 70.740 um (7,502.4 um2), core 102.816 x 68.580 um, 54.1% at the floorplan, 4,195.0 um2 of cells routed (59.9% of the core) | lane-eco-6, 66c7291 |
| setup and hold, partition routed | no negative slack in either mode at SS and FF | setup +3.2 ps at SS, hold +9.0 ps at FF in func and +8.5 ps in shift | lane-eco-6, 66c7291 |
| port skew at the capture flops | within 5% of the period (60.2 ps) of the mean `lane_fclk` arrival | 58.1 ps | lane-eco-6, 66c7291 |
| static IR drop, partition | 0.5% | 0.30% at 11.2 mW | lane-eco-6, 66c7291 |
| top outline | derived from the partition and SRAMs | die 464.624 x 166.860 um (77,527 um2), core inset by 0.54 um, channels 8.1 um, staging columns 39.6 um | top-route-3, 80dece1 |
| top size | at most 1.5 times 34,000 cells | 30,056 synthesized | top-route-3, 80dece1 |
| core_clk setup, top | no negative slack at SS | -3.7 ps (5 endpoints) after repair at global route | top-route-3, 80dece1 |
| core_clk hold, top | no negative slack at FF | +5.0 ps after repair at global route | top-route-3, 80dece1 |
| top's own core_clk skew | part of 100 ps across the hierarchy | 59.4 ps at SS, 49.2 ps at FF after the tree, partition registers' mean 5.1 ps from the top's at SS | top-route-3, 80dece1 |
| core_clk insertion and skew across the hierarchy | 600 ps and 100 ps | not measured on a routed layout (top's own registers at most 489.0 ps after the tree) | top-route-3, 80dece1 |
| forwarded-clock insertion and skew | 140 ps and 35 ps in every placement | 144.3 ps and 35.8 ps at SS with the 5% derates, from the partition pin, partition alone; flat timing from the top's port was not run, and the top adds its port buffer 1.5 um from the pin | lane-eco-6, 66c7291 |
| capture window per lane and placement | inside 170 to 430 ps at SS and FF | not measured on a routed layout | |
| SLVT share | at most 35% of cells | 8.3% in the placed partition; not measured on the routed levels | lane-place-1, 8bcfd02 |
| static IR drop, top | 2.5% | not measured | |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 25 checks passed on the clean rebuild (lock passes in CI); top: no routed database, not run | lane-eco-6, 66c7291; top-route-3, 80dece1 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and the SRAM's simulation model |
| `model/` | Python reference model and its self-test |
| `tests/` | case generator (`tests/gen_cases.py`) and the cases it writes (`tests/cases/`) |
| `flow/` | synthesis settings, SDCs by mode and the Tcl stages of both levels |
| `designs/` | design descriptions for the sign-off command |
| `signoff/` | sign-off configuration of each level, the locked limits and the open items (`signoff/pending`) |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface specification, design review and integration notes |
| `runs/` | run table, run records and layout pictures |

## Building

You need the installed tools: OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, KLayout and the sign-off command `signoff`. Only `signoff run` decides sign-off, and the project contains no copy, wrapper or test of its checks.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: model self-test, testbench, coverage and mutants at both levels, the partition through global placement, signoff's early checks and the floorplan check |
| `make lane-eco` | the lane partition through routing, its final database and its scripted ECO |
| `make lane-views` | the partition's abstract and one Liberty view a corner, each corner in a session of its own, from its newest database |
| `make top-eco` | the top from synthesis through routing, its GDS and its scripted timing ECO (run `make lane-views` first) |
| `make top-views` | the top's abstract, netlist, parasitics and one Liberty view a corner |
| `make xcheck` | the four-state simulation in which no control output may be unknown after reset |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on `fecrx_lane` and `fecrx` and the own checks |

Build results go to `build/`, which you can make a link to a cache folder.

## Open items

The open items of both levels stand in `signoff/pending`, each with its figure. The main ones are these:

- The top's detailed routing did not converge in run top-route-3. After the partition abstract was opened along its edges, most of the M5 end-of-line and rect-only violations were gone, but about 2,700 M5 spacing violations remained after the first pass, and their cause has not been found yet.
- The top's GDS, its `signoff run`, the flat timing across both levels, the capture report per lane and placement, the core_clk skew across the hierarchy, the SLVT share and the scan-shift simulation of the top's chains have therefore not been run on a routed layout.
- The partition's detailed routing does not repeat exactly from one run to the next at the same thread count, so `make lane-eco` gives a partition that differs in detail from an earlier build of the same commit.
- The transmit-bus nets are not held to M7. At global route they ran 21.9 mm on M7, 10.1 mm on M5, 10.3 mm on M3 and 5.3 mm on M2, among other layers.
- The top's synthesized size is 30,056 cells, about 1.8 times the plan's estimate of 17,000, because of the four 4:1 beat multiplexers, the link's output and skid registers and the two 528-bit transmit rows. It stays inside the bound of 1.5 times the planned 34,000 cells.
- The partition's ECO meets the port-skew limit by clocking 29 capture flops about 25 ps later, which puts the partition's capture insertion at 144.3 ps with the 5% derates, over the 140 ps budget. Pulling the FIFO entries' clocks earlier would meet both.
- The partition's clock tree script leaves the tree builder's dummy loads on one write-side leaf. The ECO removes the nine stray ones, but the script itself is not fixed.
- `flow/fecrx/scan.tcl` and `flow/fecrx_lane/scan_stitch.tcl` share code that is not yet merged.

The mutants that survive and the other known limits of the testbench are listed in the specification, under Verification.
