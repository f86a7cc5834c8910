# Milkwort-FECRX

Milkwort-FECRX is the receive-side PAM4 FEC front end of one 800G switch port, in ASAP7 at 1.125 GHz. It captures four 212.5 Gb/s lanes from their DSPs on the south edge, de-precodes and demaps each lane, realigns it to RS(544,514) codewords, marks unreliable symbols with a class, erasure flags and a chase list, buffers each lane in two 64x256 SRAMs and hands each codeword to its decoder on the north edge over a valid/ready link. It also carries the crossbar's 528-bit transmit bus from north to south through two register stages and one stage of the configuration ring from west to east.

The lane partition `fecrx_lane` is hardened once and placed four times under the top `fecrx`.

![routed top level with its four partitions](runs/fecrx_route.png)

The design is **not signed off**. One `make signoff` from a clean checkout of commit a37b892 (run signoff-1, with the own checks run after it at commit 47edc5a, whose change only lets them follow a failing verdict) rebuilt both levels to GDS and reached a verdict at each. The lane partition `fecrx_lane` gives SIGNOFF PASS with 26 checks passed, the same figures as run lane-eco-6. The top `fecrx` gives SIGNOFF FAIL with 22 checks passed. It fails on static IR drop (VSS 4.28% at the new lane port buffers under the partitions), on setup and hold, slew, one clock-pin slew and the well-tap item, on the record, which had no row for the top, and on a DRC row in `signoff/pending` that is now clean and is removed. A second run on the same results with `--record` wrote the top's row in `runs/signoff.csv` and gave 23 passed, with ir, lvs, slack, clocks and electrical open. The well-tap item is a fault of the command, and `make own-wells` stands in for it. Every miss stands in `signoff/pending` with its figure.

The partition was then rebuilt as run lane-eco-7 (commit 78454d7), with its FIFO entries clocked earlier, no capture flop delayed by the ECO and `TAPCELL_ASAP7_75t_R` taps. It gives SIGNOFF PASS with 27 checks passed. The top has not yet been rebuilt on its views.

RTL freeze is declared at commit b2563db: the RTL of both levels is unchanged since then, coverage and mutants pass at both levels, and every later RTL change needs a reason from a report, a review or a failing test, written in its commit.

## Targets and results

Each figure names the run in `runs/runs.rst` that made it and the commit that the run was made from. Timing at placement and global route uses estimated parasitics, so it is a trial figure, not a sign-off figure.

| target | limit | measured | run, commit |
|---|---|---|---|
| decoder link throughput (`bench_codeword_cycles`) | at most 28 core cycles a codeword | 28.0 | bench `test=workload`, 40e3a8a |
| testbench | every run passes | 12 of 12 runs pass on the RTL | signoff bench, 40e3a8a |
| mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30 and 18 of 20, top 29 of 30 and 20 of 20 | signoff mutants, 40e3a8a |
| lane partition size | about 24,000 cells | 25,748 synthesized, 23,505 logic cells and 28,391 placed cells routed | lane-eco-7, 78454d7 |
| partition outline | 3:2 at 54% utilization at the floorplan | die 106.056 x 70.740 um (7,502.4 um2), core 102.816 x 68.580 um, 54.1% at the floorplan, 4,173.7 um2 of cells routed (59.6% of the core) | lane-eco-7, 78454d7 |
| setup and hold, partition routed | no negative slack in either mode at SS and FF | setup +35.9 ps at SS, hold +8.2 ps at FF in func and in shift | lane-eco-7, 78454d7 |
| forwarded clock in the partition | at most 118 ps from the `lane_fclk` pin and 35 ps of skew at SS | 111.9 ps and 16.9 ps at nominal delay, FIFO entries at 151.0 ps on average | lane-eco-7, cc6069f |
| port skew at the capture flops | within 5% of the period (60.2 ps) of the mean `lane_fclk` arrival | 45.4 ps | lane-eco-7, 78454d7 |
| static IR drop, partition | 0.5% | 0.28% at 11.1 mW | lane-eco-7, 78454d7 |
| top outline | derived from the partition and SRAMs | die 464.624 x 166.860 um (77,527 um2), core 463.536 x 165.780 um (76,845 um2), channels 8.1 um, staging columns 39.6 um; the floorplan check passes (20 checks) | signoff-1, a37b892 |
| top size | at most 1.5 times 34,000 cells | 30,044 synthesized, 45,686 top-level cells and 6,769.2 um2 routed, 122,400 logic cells over both levels | signoff-1, a37b892 |
| top routing | no violations, signals to M7 | 0 violations after 31 passes, 518,629 um; sign-off's deck finds no violation beyond the stock classes (160 of 799 windows) | signoff-1, a37b892 |
| core_clk setup, top | no negative slack at SS | -25.6 ps on 87 endpoints (`dec3_ready` to the link's output registers) | signoff-1, a37b892 |
| core_clk hold, top | no negative slack at SS and FF | +18.3 ps at SS; -1.3 ps at FF on 1 endpoint in func, -14.0 ps at FF on 5 in shift (`scan_in[5]` to a partition scan input) | signoff-1, a37b892 |
| static IR drop, top | 2.5% | VDD 1.14%, VSS 4.28% at the lane port buffers, at 129.8 mW | signoff-1, a37b892 |
| slew, top | 320 ps | 90 pins over at SS, worst 348 ps on the scan_en tree; every port has a buffer | signoff-1, a37b892 |
| core_clk insertion and skew across the hierarchy | 600 ps and 100 ps | insertion 386.5 ps and skew 124.9 ps at SS, 247.4 and 93.0 ps at FF in func; in shift 612.4 and 350.9 ps at SS | flat timing on signoff-1, a37b892 |
| forwarded-clock insertion and skew | 140 ps and 35 ps in every placement | 150.0 ps and 32.4 ps at SS, 91.1 and 19.9 ps at FF, the same in every lane and placement | flat timing on signoff-1, a37b892 |
| capture window per lane and placement | inside 170 to 430 ps at SS and FF | setup +694.3 ps and hold +94.9 ps at SS, +740.1 and +105.8 ps at FF, in every lane and placement | flat timing on signoff-1, a37b892 |
| SLVT share | at most 35% of cells | 5.6% of 160,362 cells over both routed levels (9,016 SLVT) | own-slvt on signoff-1, a37b892 |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 27 checks passed on lane-eco-7 (commit 78454d7), 26 on signoff-1; top: SIGNOFF FAIL, 22 checks passed, failing ir, drc (a stale pending row), lvs (a fault of the command), slack, clocks, electrical and record; 23 passed on the rerun with `--record` (commit 44bdc1a), with ir, lvs, slack, clocks and electrical open | signoff-1, a37b892; lane-eco-7, 78454d7 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and the SRAM's simulation model |
| `model/` | Python reference model and its self-test |
| `tests/` | case generator (`tests/gen_cases.py`), the cases it writes (`tests/cases/`) and the scan-shift testbench of both levels |
| `flow/` | synthesis settings, SDCs by mode, the Tcl stages of both levels and the scan procedures that they share |
| `designs/` | design descriptions for the sign-off command |
| `signoff/` | sign-off configuration of each level, the locked limits and the open items (`signoff/pending`) |
| `views/` | the partition's committed abstract and timing models |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface specification, design review, integration notes and capture report |
| `runs/` | run table, run records and layout pictures |

## Building

You need the installed tools: OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, KLayout and the sign-off command `signoff`. Only `signoff run` decides sign-off, and the project contains no copy, wrapper or test of its checks.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: model self-test, testbench, coverage and mutants at both levels, the partition through global placement, signoff's early checks and the floorplan check |
| `make lane-eco` | the lane partition through routing, its final database and its scripted ECO |
| `make lane-views` | the partition's abstract and one Liberty view a corner, each corner in a session of its own, from its newest database |
| `make lane-model` | copies the partition's abstract and Liberty views from the build to `views/fecrx_lane`, which signoff compares with the build |
| `make top-final` | the top from synthesis through routing, its final database and its GDS (run `make lane-views` first) |
| `make top-eco` | the scripted timing ECO on the routed top, which does not complete yet and is not part of `make signoff` |
| `make top-views` | the top's abstract, netlist, parasitics and one Liberty view a corner |
| `make top-pin-image` | the picture of the top's pin plan in the integration notes |
| `make xcheck` | the four-state simulation in which no control output may be unknown after reset |
| `make own-checks` | the project's own checks: the four-state simulation, scan shift through every chain, flat timing with the capture report, the SLVT share, the floorplan check and the well taps of the top's GDS |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on `fecrx_lane` and `fecrx` and the own checks |
| `make capture-report RUN=NAME` | the capture report of each lane and placement at SS and FF from flat timing, as a document in `doc/` |
| `make handoff RUN=NAME` | every hand-off view of both levels in `build/handoff`, with a manifest of hashes, run and commit |

Build results go to `build/`, which you can make a link to a cache folder.

## Open items

The open items of both levels stand in `signoff/pending`, each with its figure. The main ones are these:

- Static IR drop of the top: VSS drops 4.28% at the 1,572 lane port buffers in the three rows under the partitions, against the top's 2.5% share. Those rows get their supply only along their M1 and M2 rails from the channels, since the M5 straps stop at the partitions' halo and no M8 strap lies over them. The grid needs straps that reach these rows.
- The top's timing: setup -25.6 ps at SS on the decoder ready paths, hold -1.3 ps at FF in func and -14.0 ps in shift at the partitions' scan inputs, 90 pins over the slew limit on the scan_en tree, and 82.5 ps of clock-pin slew at TT on the scan lockup latch. The timing ECO stage on the routed top does not complete. After incremental global routing its router judges the wires of every net against fresh guides (772,352 violations at 30% of its first pass), so it is not part of `make signoff` (run eco-trial-2).
- The well-tap item of the top's lvs check counts the n-wells inside the partitions but not their taps. This is a fault of the command, and `make own-wells` stands in for it, with a tap in each of the top GDS's 2,059 n-wells.
- Flat timing across both levels (make own-timing): core_clk setup -33.8 ps at SS, hold -1.3 ps at FF in func and -15.5 ps in shift, core_clk skew 124.9 ps across the hierarchy at SS, and a forwarded-clock insertion of 150.0 ps in every lane and placement.
- The top has not been rebuilt on the views of lane-eco-7. Flat timing, the capture report and the top's well-tap item on the partition's new `TAPCELL_ASAP7_75t_R` taps wait for that run. The partition's own capture insertion is 111.9 ps at SS, so the flat figure should come to about 125 ps.
- The transmit-bus nets are not held to M7. At global route of run top-route-4 they ran 21.6 mm on M7, 9.6 mm on M5, 11.5 mm on M3 and 5.0 mm on M2, among other layers.
- The top's synthesized size is 30,044 cells, about 1.8 times the plan's estimate of 17,000, because of the four 4:1 beat multiplexers, the link's output and skid registers and the two 528-bit transmit rows. It stays inside the bound of 1.5 times the planned 34,000 cells.
- `flow/fecrx/scan.tcl` and `flow/fecrx_lane/scan_stitch.tcl` share code that is not yet merged.

The mutants that survive and the other known limits of the testbench are listed in the specification, under Verification.
