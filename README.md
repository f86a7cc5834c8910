# Milkwort-FECRX

Milkwort-FECRX is the receive-side PAM4 FEC front end of one 800G switch port, in ASAP7 at 1.125 GHz. It captures four 212.5 Gb/s lanes from their DSPs on the south edge, de-precodes and demaps each lane, realigns it to RS(544,514) codewords, marks unreliable symbols with a class, erasure flags and a chase list, buffers each lane in two 64x256 SRAMs and hands each codeword to its decoder on the north edge over a valid/ready link. It also carries the crossbar's 528-bit transmit bus from north to south through two register stages and one stage of the configuration ring from west to east.

The lane partition `fecrx_lane` is hardened once and placed four times under the top `fecrx`.

![routed top level: the top's logic cells in blue, each partition's own cells in green, the SRAMs in brown](runs/fecrx_cells.png)

Release 1.0 is **signed off** at both levels. Run signoff-5 built them with `make signoff SIGNOFF_FLAGS=--record` in a clean clone. It was restarted once, at commit af01db4, from the partition's global route, and paused once so that the partition's views, just built, could be committed (commit 7cce9d3) before its sign-off (see runs/runs.rst, signoff-5). It gives `SIGNOFF PASS fecrx_lane: 27 passed` and `SIGNOFF PASS fecrx: 28 passed`, and the project's own checks pass on the same results, flat timing of both levels included. The release runs in the project give SIGNOFF PASS at both levels, and release 1.0 is now cut from this run. Its notes in doc/release_notes.rst replace those of the first 1.0 cut from run signoff-4 (commit c34a52f), whose top was not signed off.

Flat timing of release 1.0 read the top's extraction without the partition's side of the 2,737 nets that cross a partition pin, since OpenSTA times such a net with its top segment's parasitics alone. Joined across the pins (commit 34c11b1), 1.0's results of signoff-5 give setup -19.6 ps at SS (`dec0_ready` into `u_buffer0.slot_ready[2]`), hold -5.0 ps at FF in shift (`u_link1.out_fields[112]` to `dec1_data[112]`) and `core_clk` skew of 104.2 ps in func and 112.4 ps in shift at SS, over the specification's 100 ps (run flat-join-1). The flat rows of the table below are the figures as released, which this finding replaces. Release 1.0 itself is not changed.

Release 1.1, which redesigns the `core_clk` trees and recovers power at 1.0's targets and margins, is **signed off** at both levels and is the newest release. Run signoff-8 built it from clean clones at the Makefile's threads: the partition at commit 3e459f2, then the top, both sign-offs and the own checks with `make signoff SIGNOFF_FLAGS=--record` after a fast-forward to commit 55789fe, which changed no input of a partition stage (see runs/runs.rst, signoff-8). It gives `SIGNOFF PASS fecrx_lane: 27 passed`, `SIGNOFF PASS fecrx: 28 passed` and `own-checks: PASS`, and `make release` in the project gives `SIGNOFF PASS fecrx_lane: 29 passed` and `SIGNOFF PASS fecrx: 30 passed` on the same results. Release 1.1 is cut from this run, with its notes in doc/release_notes.rst, and is buildable from commit 55789fe. Release 1.0 stays buildable from its commit cc300e4. The table below gives release 1.0's figures, from run signoff-5 at commit af01db4, and the table under Release 1.1 gives those of 1.1.

RTL freeze is declared at commit b2563db: the RTL of both levels is unchanged since then, coverage and mutants pass at both levels, and every later RTL change needs a reason from a report, a review or a failing test, written in its commit. The one change since then puts the decoder link's output and skid registers behind clock gates (commit 233c8ec), for the setup miss from `decN_ready` in sign-off of run signoff-1.

## Targets and results

Each figure names the run in `runs/runs.rst` that made it and the commit that the run was made from. Timing at placement and global route uses estimated parasitics, so it is a trial figure, not a sign-off figure.

| target | limit | measured | run, commit |
|---|---|---|---|
| decoder link throughput (`bench_codeword_cycles`) | at most 28 core cycles a codeword | 28 | signoff bench, signoff-5, af01db4 |
| testbench | every run passes | every run passes on the RTL and on the gate-level netlists; coverage 100% of lines and branches at both levels | signoff bench, coverage and gatesim, signoff-5, af01db4 |
| mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30 and 18 of 20, top 29 of 30 and 20 of 20 | signoff mutants, signoff-5, af01db4 |
| lane partition size | about 24,000 cells | 25,748 synthesized, 23,505 logic cells and 29,268 placed cells routed | signoff-5, af01db4 |
| partition outline | 3:2 at 54% utilization at the floorplan | die 106.056 x 70.740 um (7,502.4 um2), core 102.816 x 68.580 um, 54.1% at the floorplan, 4,239.0 um2 of cells routed (60.5% of the core) | signoff-5, af01db4 |
| setup and hold, partition routed | no negative slack in either mode at SS and FF | setup +49.7 ps at SS, hold +6.0 ps at FF in func and +6.1 ps in shift | signoff-5, af01db4 |
| forwarded clock in the partition | at most 118 ps from the `lane_fclk` pin and 35 ps of skew at SS | 111.6 ps and 16.5 ps at nominal delay, FIFO entries at 152.2 ps on average | signoff-5, af01db4 |
| port skew at the capture flops | within 5% of the period (60.2 ps) of the mean `lane_fclk` arrival | 46.3 ps | signoff-5, af01db4 |
| static IR drop, partition | 0.5% | 0.27% at 11.2 mW | signoff-5, af01db4 |
| top outline | derived from the partition and SRAMs, at most 79,000 um2 | die 464.624 x 166.860 um (77,527 um2), core 463.536 x 165.780 um (76,845 um2), partitions 2.304 um up with the core's bottom row dropped, channels 8.1 um, staging columns 39.6 um; the floorplan check passes | signoff-5, af01db4 |
| top size | at most 1.5 times 34,000 cells | 25,774 synthesized (25,762 standard cells), 41,815 top-level cells and 6,436.9 um2 routed | signoff-5, af01db4 |
| top routing | no violations, signals to M7 | 0 violations after 22 passes (75 min beside other runs, 26.6 GB), 506,615 um; sign-off's routing, drc and lvs checks pass | signoff-5, af01db4 |
| core_clk setup, top | no negative slack at SS | +10.2 ps at SS after the ECO's twelve threshold swaps (-28.0 ps before, in the ECO's own timing) | signoff-5, af01db4 |
| core_clk hold, top | no negative slack at SS and FF | +24.3 ps at SS, +6.1 ps at FF in func, +0.9 ps at FF in shift | signoff-5, af01db4 |
| flat timing across both levels | no negative slack at SS and FF in both modes | setup +1.7 ps at SS; hold +24.3 ps at SS in both modes and +6.1 ps at FF in both modes; joined across the partition pins: setup -19.6 ps, hold +3.4 ps at FF in func and -5.0 ps in shift | flat timing on signoff-5, af01db4; joined: flat-join-1, 34c11b1 |
| static IR drop, top | 2.5%, and 3% with the partition's own drop | VDD 1.41% and VSS 1.52% at the partition pins, at 125.7 mW; with the partition's 0.27%, 1.79% at most | signoff-5, af01db4 |
| slew and clock-pin slew, top | 320 ps, and 60 ps on clock pins at TT | no pin over at any corner; clock pins at most 25.0 ps at TT | signoff-5, af01db4 |
| core_clk insertion and skew across the hierarchy | 600 ps and 100 ps, over every register and latch of both levels (the SRAMs, clocked about 60 ps early on purpose, reported apart) | func: 501.4 and 73.9 ps at SS, 315.6 and 68.3 ps at FF; shift: 509.5 and 82.0 ps at SS, 334.5 and 87.2 ps at FF; the SRAMs' latest 426.3 ps at SS; joined across the partition pins: 531.7 and 104.2 ps in func, 539.9 and 112.4 ps in shift at SS | flat timing on signoff-5, af01db4; joined: flat-join-1, 34c11b1 |
| forwarded-clock insertion and skew | 140 ps and 35 ps in every placement, at nominal delay | 124.7 ps and 15.1 ps at SS, 82.6 and 13.8 ps at FF, the same in every lane and placement | flat timing on signoff-5, af01db4 |
| capture window per lane and placement | inside 170 to 430 ps at SS and FF | setup +598.9 ps and hold +170.2 ps at SS, +696.6 and +137.8 ps at FF, in every lane and placement | flat timing on signoff-5, af01db4 |
| SLVT share | at most 35% of cells | 5.5% of 158,887 cells over both routed levels (8,799 SLVT) | own-slvt on signoff-5, af01db4 |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS (27 checks in the clone, 29 with `--release` in the project, lock and record included); top: SIGNOFF PASS (28 checks in the clone, 30 with `--release` in the project) | signoff-5, af01db4 |

## Release 1.1

The top's tree was balanced by padding in 1.0: the tree builder hung a deep subtree below each of the 40 clock gates, delayed the free registers by 82 delay buffers to meet them, and the leaf balancing then brought every leaf to the 95th percentile with 2,036 more. The flow now splits every wide gate into copies of at most 32 registers next to their registers and builds the top's tree with its own script: a trunk of equal branches to one tap above each partition, and below each tap leaves, branches and column trunks clustered by their loads' input capacitance, with each gate fed from the net that brings its registers to the free registers' mean. It balances the two levels with buffers at the root and a BUFx2 trim, and the leaves to the top's own mean. The tree builder's own tree, which the first 1.1 builds used, clocked the registers at the die's ends about 30 ps late. The partition's lane clock mux is fed from the net that centres the lane registers on the core registers in scan shift, its core tree has no dummy loads, and its lane data budget in shift is 12 ps instead of 25, derived from flat timing at FF. Flat timing joins the partition's wires to the top's across every partition pin. The top repairs hold behind the partitions with a 20 ps allowance at global route, the largest gap between the global route's estimate and joined flat timing on top-dev-4, repairs its scan inputs a second time with 18 ps of margin, and its ECO puts delay buffers on the last hold paths under 8 ps and routes their nets again, in a new session with the nets of any pin that the router finds without an access point, or leaves the database as the swaps left it if that routing does not come out clean. The ECO's last session routes again any net whose V1 cut the router left under 25 nm from a cell's own V1 cut (commit 06f519d), since the kit's tech LEF gives V1 only 18 nm of spacing and the rules want 23 nm at a corner. Since commit c9b743c every hold repair of both levels may use the kit's delay cells HB1xp67 to HB4xp67, which the platform bars from every other repair. Since commit f720323 the partition's capture stage, after its shift repair, sizes one delay cell for each lane data pin so that each pin holds both sides of 1.0's capture window at SS and FF (lane-capture-2: 391 cells). Since commit 3e459f2 each lane FIFO pointer path is bounded to 400 ps in the partition's constraints and in flat timing, which also reports each placement's pointer round trip against the 947 ps that the FIFO allows at +100 ppm. Since commit b3b5162 the floorplan check in CI reads every file of each level's flow folder and of the shared flow folder, the ECO's Python session included, and holds every routing layer setting there to M5 in the partition and M7 at the top.

Power of release 1.0 (run signoff-5, commit af01db4), of runs top-dev-3 (commit eb1cddd) and top-dev-4 (commit 7ce2478), both on lane-dev-1's partition of commit 9746786, of run top-dev-5 (commit 04efac8) on lane-dev-3's partition (commit eccc398), of run signoff-6 (commit 06f519d), of trial lane-hb-1 (the partition of commit c9b743c) of run top-capture-1 (commit df02c55, on lane-capture-2's partition of commit f720323) and of release 1.1 (run signoff-8, commit 55789fe), at TT on the locked workload bench, by sign-off's groups (`make power-table`):

| | clock | sequential | combinational | total |
|---|---|---|---|---|
| partition (`fecrx_lane`, each of four), 1.0 | 3.14 | 4.44 | 3.62 | 11.21 mW |
| partition, lane-dev-1 | 2.59 | 4.44 | 3.51 | 10.54 mW |
| partition, lane-dev-3 | 2.59 | 4.44 | 3.55 | 10.57 mW |
| top's own cells (`fecrx`, `power_mw` less `macro_power_mw`), 1.0 | 6.19 | 7.43 | 9.58 | 23.20 mW |
| top's own cells, top-dev-3 | 5.96 | 7.39 | 10.88 | 24.23 mW |
| top's own cells, top-dev-4 | 6.50 | 7.41 | 10.36 | 24.26 mW |
| top's own cells, top-dev-5 | 6.48 | 7.40 | 9.50 | 23.38 mW |
| logic of the block (top's own cells and four partitions), 1.0 | 18.75 | 25.19 | 24.07 | 68.02 mW |
| logic of the block, top-dev-3 | 16.32 | 25.14 | 24.92 | 66.38 mW |
| logic of the block, top-dev-4 | 16.86 | 25.16 | 24.40 | 66.42 mW |
| logic of the block, top-dev-5 on lane-dev-3 | 16.83 | 25.15 | 23.70 | 65.68 mW |
| partition, signoff-6 (lane-dev-3 built again) | 2.59 | 4.44 | 3.55 | 10.57 mW |
| top's own cells, signoff-6 | 6.47 | 7.39 | 9.25 | 23.11 mW |
| logic of the block, signoff-6 | 16.82 | 25.14 | 23.45 | 65.40 mW |
| partition, trial lane-hb-1 (delay cells in its hold repair) | 2.59 | 4.44 | 3.32 | 10.35 mW |
| partition, lane-capture-2 (top-capture-1) | 2.59 | 4.44 | 3.35 | 10.38 mW |
| top's own cells, top-capture-1 | 6.54 | 7.41 | 8.49 | 22.44 mW |
| logic of the block, top-capture-1 | 16.89 | 25.18 | 21.91 | 63.97 mW |
| partition, release 1.1 (signoff-8) | 2.59 | 4.44 | 3.35 | 10.38 mW |
| top's own cells, release 1.1 (signoff-8) | 6.54 | 7.41 | 8.49 | 22.44 mW |
| logic of the block, release 1.1 (signoff-8) | 16.89 | 25.18 | 21.91 | 63.97 mW |

Each target of release 1.1 with its figure, from run signoff-8 at commit 55789fe. Every figure equals that of run top-capture-1 (commit df02c55), whose partition stages were copied and not built from a clean clone:

| target of 1.1 | limit | figure | run, commit |
|---|---|---|---|
| flat `core_clk` insertion at SS | at most 420 ps in both modes | 382.8 ps in func and 388.8 ps in shift (1.0: 501.4 and 509.5 ps as released, 531.7 and 539.9 ps joined); **met** | signoff-8, 55789fe |
| flat `core_clk` skew at SS | at most 73.9 ps in func and 82.0 ps in shift | 64.4 and 70.4 ps; **met** (1.0 joined: 104.2 and 112.4 ps) | signoff-8, 55789fe |
| delay buffers in the top's tree | at most 300 | 136 (129 leaf, 4 late leaf and 3 hierarchy delay buffers; 1.0: 2,081); **met** | signoff-8, 55789fe |
| flat setup at SS, hold at FF | at least +1.7 and +6.1 ps | setup +11.1 ps, hold +6.8 ps in func and +6.9 ps in shift; **met** (1.0 joined: -19.6, +3.4 and -5.0 ps) | signoff-8, 55789fe |
| top's sign-off hold at FF in shift | at least +0.9 ps | +10.4 ps; **met** | signoff-8, 55789fe |
| both levels' sign-off | SIGNOFF PASS and own checks PASS, from one build of a clean clone | `SIGNOFF PASS fecrx_lane: 27 passed`, `SIGNOFF PASS fecrx: 28 passed`, `own-checks: PASS`; with `--release`, 29 and 30 passed; **met** | signoff-8, 55789fe |
| block clock power | at most 17.0 mW | 16.89 mW (1.0: 18.75 mW); **met** | signoff-8, 55789fe |
| block logic power | at most 64.5 mW | 63.97 mW (1.0: 68.02 mW; signoff-6: 65.40 mW); **met** | signoff-8, 55789fe |
| top's hold buffers | no numeric target | 2,768 delay cells and buffers (clock stage 1,429, shift 146, global route 1,192, ECO 1; signoff-6: 4,765; 1.0: 5,429), 0.31 mW | signoff-8, 55789fe |
| partition's shift hold repair | at most 984 hold buffers | 398 HB4xp67 (1.0: 1,839 BUFx2); **met** | signoff-8, 55789fe |
| partition's hold buffers and power | no target of its own | 1,077 hold cells, 0.08 mW, and 10.38 mW a partition (1.0: 3,227 and 11.21 mW) | signoff-8, 55789fe |
| forwarded clock at SS | no worse than 1.0 (124.7 and 15.1 ps) | 123.4 and 13.9 ps; **met** | signoff-8, 55789fe |
| capture window at SS and FF | no worse than 1.0 (+598.9 and +170.2 ps at SS, +696.6 and +137.8 ps at FF) | +613.9 and +170.4 ps at SS, +704.4 and +145.1 ps at FF; **met**, on the hold side at SS by 0.2 ps | signoff-8, 55789fe |
| scan shift of all 20 chains from the block's ports | every chain shifts, a chain broken at the top fails | passes, and the broken copy fails on chain 0 | own checks of signoff-8, 55789fe |
| FIFO pointer round trip in every placement | under 947 ps, each pointer path bounded to 400 ps | 381.8 ps at SS (250.2 and 131.6 ps) and 187.5 ps at FF; **met** | signoff-8, 55789fe |

The partition's views in `views/fecrx_lane` are those of release 1.1. They were written by run lane-capture-2 (commit 5a28a45) from its ECO database, and run signoff-8 built them again byte for byte from clean clones of commits 1c60ebe and 3e459f2. Release 1.0's views are in its commit.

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
| `doc/` | specification, interface specification, design review, integration notes, capture report and release notes |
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
| `make top-eco` | the timing ECO on the routed top: threshold swaps that move no cell or wire, then delay buffers on hold paths under 8 ps at FF that no swap mends, with their nets routed again, and its GDS; part of `make signoff` |
| `make top-views` | the top's abstract, netlist, parasitics and one Liberty view a corner |
| `make top-pin-image` | the picture of the top's pin plan in the integration notes |
| `make top-cells-image` | the picture above: every logic cell of the routed top and of each placed partition, from the merged GDS |
| `make unit-cost` | the cells, flops and area of each unit at both levels, from a hierarchical synthesis, as the specification gives them |
| `make xcheck` | the four-state simulation in which no control output may be unknown after reset |
| `make own-checks` | the project's own checks: the four-state simulation, scan shift of each level's chains and of all 20 chains from the block's ports, flat timing with the capture report and the FIFO pointer round trip, the SLVT share, the floorplan check and the well taps of the top's GDS |
| `make signoff` | every level from a clean checkout to GDS, the top's timing ECO, then `signoff run` on `fecrx_lane` (beside the top's build) and `fecrx`, and the own checks; `SIGNOFF_FLAGS=--record` records the figures |
| `make power-table` | sign-off's power at TT by group and by kind of cell (hold, delay and clock buffers, flops, SRAMs) at both levels, checked against each `report.json`; `POWER_TABLE_FLAGS=--markdown` or `--rst` prints it for a document |
| `make capture-report RUN=NAME` | the capture report of each lane and placement at SS and FF from flat timing, as a document in `doc/` |
| `make handoff RUN=NAME` | every hand-off view of both levels in `build/handoff`, with a manifest of hashes, run and commit |
| `make release` | `signoff run --release` on both levels side by side, on the results of `make signoff` |
| `make release-notes VERSION=V BUILT_AT=COMMIT` | the release notes in `doc/release_notes.rst`, from the hand-off manifest and the two release runs |

Build results go to `build/`, which you can make a link to a cache folder.

## Open items

Releases 1.0 and 1.1 are signed off, and `signoff/pending` is empty. Joined flat timing of 1.0's results (run flat-join-1) misses setup, skew and shift hold as given above; 1.1 meets them. These limits remain:

- The capture window's hold side at SS is +170.4 ps in release 1.1, 0.2 ps over 1.0's +170.2 ps, in lane 3. The capture stage keeps each pin 4.0 ps or more above its floor in the partition's own timing, and flat timing reads the least hold side 5.0 ps above the partition's own least (+165.4 ps), where the stage's floors assumed the 8.8 ps measured on top-dev-5. A new layout of the partition may land under 1.0's figure unless the stage's SS hold floor is raised by the difference.
- Flat hold at FF has 0.7 and 0.8 ps over 1.0's +6.1 ps in release 1.1 (+6.8 ps in func, +6.9 ps in shift): in func on a forwarded-clock path inside `u_lane3`, in shift on the lane data pins of `u_lane0`. The top's `core_clk` reaches the two western partitions about 10 ps later at FF, since the split buffer's western M4 wire carries 8.45 fF of coupling against 2.39 fF on the eastern one (top-dev-5). The partition's 12 ps shift budget covers that lateness.
- The V1 repair of the top's ECO bounds router cuts to 25 nm from a cell's own cut, on the kit's 23 nm rule; it found one pair on top-dev-5 and none on signoff-6 or signoff-8. The partition has no such stage: lane-dev-3's GDS had no pair under 25 nm in a KLayout search of router cuts against the cells' own cuts (run eco-cut-1), and its sign-off's drc passes. On lane-capture-2's `eco.odb`, which signoff-8 built again, `flow/fecrx/eco_cut.py --find` found none of 80,608 own cuts with a router cut under 25 nm; that mode exits non-zero through OpenROAD's Python even with no pair, so its printed count is what was read.
- Hold at FF in scan shift had 0.9 ps in hand at 1.0's top sign-off, on the path from `scan_in[8]` into a partition's scan input, which the top reads through the partition's view.
- Sign-off's drc runs the deck on 160 of the top's 799 windows and 36 of the partition's 88 (its default draw); other windows are not judged.
- The transmit bus leaves M7 north of the partitions and jogs on M2, M4 and M6 under them. The specification shows from the routed top and its timing that this costs nothing, since the global router can hold only all signal nets or all clock nets to a layer range.

The mutants that survive and the other known limits of the testbench are listed in the specification, under Verification.
