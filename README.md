# Milkwort-FECRX

Milkwort-FECRX is the receive-side PAM4 FEC front end of one 800G switch port, in ASAP7 at 1.125 GHz. It captures four 212.5 Gb/s lanes from their DSPs on the south edge, de-precodes and demaps each lane, realigns it to RS(544,514) codewords, marks unreliable symbols with a class, erasure flags and a chase list, buffers each lane in two 64x256 SRAMs and hands each codeword to its decoder on the north edge over a valid/ready link. It also carries the crossbar's 528-bit transmit bus from north to south through two register stages and one stage of the configuration ring from west to east.

The lane partition `fecrx_lane` is hardened once and placed four times under the top `fecrx`.

![placed top level](runs/fecrx_place.png)

![routed lane partition](runs/fecrx_lane_route.png)

The design is **not signed off**. The lane partition `fecrx_lane` gives SIGNOFF PASS on its own (commit 4c167b0). The top is placed, scan-stitched and globally routed, but its detailed routing, GDS and sign-off are still open, and so are the flat timing and capture report across both levels (see `signoff/pending`).

## Targets and results

Each figure names the run in `runs/runs.rst` that made it and the commit that the run was made from. Placed timing uses estimated parasitics and ideal clocks, so it is a trial figure, not a sign-off figure.

| target | limit | measured | run, commit |
|---|---|---|---|
| decoder link throughput (`bench_codeword_cycles`) | at most 28 core cycles a codeword | 28.0 | bench `test=workload`, 40e3a8a |
| testbench | every run passes | 12 of 12 runs pass on the RTL | signoff bench, 40e3a8a |
| mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30 and 18 of 20, top 29 of 30 and 20 of 20 | signoff mutants, 40e3a8a |
| lane partition size | about 24,000 cells | 25,748 synthesized, 24,844 placed, with `CHASE_DEPTH` 3 | trial-k3 and lane-place-1, 8bcfd02 |
| partition outline | 3:2 at 54% utilization | 106.056 x 70.740 um die, 54.1% at the floorplan | lane-place-1, 8bcfd02 |
| core_clk setup, partition placed | WNS no worse than about -45 ps at this stage | +118 ps (SS, 5% OCV) | lane-place-1, 8bcfd02 |
| setup and hold, partition routed | no negative slack in either mode at SS and FF | setup +20.6 ps at SS, hold +8.9 ps at FF | lane-eco-1, 4c167b0 |
| core_clk setup, top placed | WNS no worse than about -45 ps at this stage | -3.2 ps (SS, 5% OCV) | top-place-1, a9f4737 |
| channels between partitions | at most 12 um | 8.1 um | top-place-1, a9f4737 |
| top outline | derived from the partition and SRAMs | 464.624 x 166.860 um | top-place-1, a9f4737 |
| SLVT share | at most 35% of cells | 8.3% in the placed partition | lane-place-1, 8bcfd02 |
| forwarded-clock insertion and skew | 140 ps and 35 ps in every placement | 121.6 ps and 16.2 ps at SS from the partition pin, routed partition alone; the top's share not measured yet | lane-eco-1, 4c167b0 |
| core_clk insertion and skew across the hierarchy | 600 ps and 100 ps | not measured on a routed layout | |
| capture window per lane and placement | inside 170 to 430 ps at SS and FF | not measured on a routed layout | |
| static IR drop | 0.5% partition and 2.5% top | 0.29% in the partition at 11.13 mW; top not measured | lane-eco-1, 4c167b0 |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 26 checks passed; top: SIGNOFF OPEN, no routed database yet | lane-eco-1, 4c167b0; top-route-1, 69e304d |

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
| `make lane-place` | the lane partition through detailed placement |
| `make lane-views` | the partition's abstract and one Liberty view a corner, from its newest database |
| `make top-place` | the top through detailed placement (run `make lane-views` first) |
| `make xcheck` | the four-state simulation in which no control output may be unknown after reset |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on `fecrx_lane` and `fecrx` and the own checks |

Build results go to `build/`, which you can make a link to a cache folder.

## Open items

The open items of both levels stand in `signoff/pending`, each with its figure. The main ones are the partition's and the top's clock trees, scan chains and routing, the GDS of both levels, the flat timing and capture report on routed netlists, the static IR drop and the full `signoff run` at both levels. The top's synthesized size is 30,044 cells of its own, about 1.8 times the plan's estimate of 17,000, because of the four 4:1 beat multiplexers, the link's output and skid registers and the two 528-bit transmit rows; it stays inside the bound of 1.5 times the planned 34,000 cells. RTL freeze is not declared yet.

The mutants that survive and the other known limits of the testbench are listed in the specification, under Verification.
