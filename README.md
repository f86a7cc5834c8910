# Milkwort-FECRX

Milkwort-FECRX is the receive-side PAM4 FEC front end of one 800G switch port, in ASAP7 at 1.125 GHz. It captures four 212.5 Gb/s lanes from their DSPs on the south edge, de-precodes and demaps each lane, realigns it to RS(544,514) codewords, marks unreliable symbols with a class, erasure flags and a chase list, buffers each lane in two 64x256 SRAMs and hands each codeword to its decoder on the north edge over a valid/ready link. It also carries the crossbar's 528-bit transmit bus from north to south through two register stages and one stage of the configuration ring from west to east.

The lane partition `fecrx_lane` is hardened once and placed four times under the top `fecrx`.

![routed top level: the top's logic cells in blue, each partition's own cells in green, the SRAMs in brown](runs/fecrx_cells.png)

The design is **not signed off** at the top. Run signoff-4 built both levels with the flow of commit 09cb5ea: the partition from a clean clone through `make lane-eco` and `make lane-views`, whose views were then committed, and the top through `make signoff`, whose sign-off steps were then run one by one (see runs/runs.rst, signoff-4). The partition `fecrx_lane` gives SIGNOFF PASS, and SIGNOFF PASS again with `--release` (29 checks passed). The top `fecrx` gives SIGNOFF OPEN with 28 checks passed. Its one open check is electrical: one pin on the `test_mode` net, at the ring stage's clock mux, is at 323.2 ps against the 320 ps slew limit, because its driver stands 230 um away, and the routed-database ECO, which only swaps threshold flavours, cannot shorten the wire. The project's own checks pass except flat timing, which misses hold at FF in scan shift by 6.1 ps from the lane data ports into the partitions' capture registers. Release 1.0 is made from run signoff-4, built with the flow of commit 09cb5ea, with these two items open. Its release runs give `SIGNOFF PASS fecrx_lane: 29 passed` and `SIGNOFF FAIL fecrx (not signed off): 29 passed; failed: electrical`, since the release bars fail any open item, and its views, checksums and open items are listed in doc/release_notes.rst.

RTL freeze is declared at commit b2563db: the RTL of both levels is unchanged since then, coverage and mutants pass at both levels, and every later RTL change needs a reason from a report, a review or a failing test, written in its commit. The one change since then puts the decoder link's output and skid registers behind clock gates (commit 233c8ec), for the setup miss from `decN_ready` in sign-off of run signoff-1.

## Targets and results

Each figure names the run in `runs/runs.rst` that made it and the commit that the run was made from. Timing at placement and global route uses estimated parasitics, so it is a trial figure, not a sign-off figure.

| target | limit | measured | run, commit |
|---|---|---|---|
| decoder link throughput (`bench_codeword_cycles`) | at most 28 core cycles a codeword | 28 | signoff bench, signoff-4, 09cb5ea |
| testbench | every run passes | every run passes on the RTL and on the gate-level netlists; coverage 100% of lines and branches at both levels | signoff bench, coverage and gatesim, signoff-4, 09cb5ea |
| mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30 and 18 of 20, top 29 of 30 and 20 of 20 | signoff mutants, signoff-4, 09cb5ea |
| lane partition size | about 24,000 cells | 25,748 synthesized, 23,505 logic cells and 28,404 placed cells routed | signoff-4, 09cb5ea |
| partition outline | 3:2 at 54% utilization at the floorplan | die 106.056 x 70.740 um (7,502.4 um2), core 102.816 x 68.580 um, 54.1% at the floorplan, 4,174.6 um2 of cells routed (59.6% of the core) | signoff-4, 09cb5ea |
| setup and hold, partition routed | no negative slack in either mode at SS and FF | setup +35.4 ps at SS, hold +8.6 ps at FF in func and in shift | signoff-4, 09cb5ea |
| forwarded clock in the partition | at most 118 ps from the `lane_fclk` pin and 35 ps of skew at SS | 110.5 ps and 15.3 ps at nominal delay, FIFO entries at 151.3 ps on average | signoff-4, 09cb5ea |
| port skew at the capture flops | within 5% of the period (60.2 ps) of the mean `lane_fclk` arrival | 45.4 ps | signoff-4, 09cb5ea |
| static IR drop, partition | 0.5% | 0.28% at 11.1 mW | signoff-4, 09cb5ea |
| top outline | derived from the partition and SRAMs, at most 79,000 um2 | die 464.624 x 166.860 um (77,527 um2), core 463.536 x 165.780 um (76,845 um2), partitions 2.304 um up with the core's bottom row dropped, channels 8.1 um, staging columns 39.6 um; the floorplan check passes | signoff-4, 09cb5ea |
| top size | at most 1.5 times 34,000 cells | 25,774 synthesized (25,762 standard cells), 40,470 top-level cells and 6,348.6 um2 routed | signoff-4, 09cb5ea |
| top routing | no violations, signals to M7 | 0 violations after 20 passes (51 min, 25.5 GB), 502,069 um; sign-off's routing, drc and lvs checks pass | signoff-4, 09cb5ea |
| core_clk setup, top | no negative slack at SS | +6.3 ps at SS after the ECO's three threshold swaps (-6.0 ps before) | signoff-4, 09cb5ea |
| core_clk hold, top | no negative slack at SS and FF | +38.4 ps at SS, +6.5 ps at FF in func, +4.8 ps at FF in shift | signoff-4, 09cb5ea |
| flat timing across both levels | no negative slack at SS and FF in both modes | setup +6.3 ps at SS; hold +12.0 ps at SS in both modes and +6.5 ps at FF in func; **hold -6.1 ps at FF in shift** (TNS -467.2 ps, lane data ports into the capture registers) | flat timing on signoff-4, 09cb5ea |
| static IR drop, top | 2.5%, and 3% with the partition's own drop | VDD 1.40% and VSS 1.51% at the partition pins, at 125.4 mW; with the partition's 0.28%, 1.79% at most | signoff-4, 09cb5ea |
| slew and clock-pin slew, top | 320 ps, and 60 ps on clock pins at TT | **1 pin over**, 323.2 ps at SS (320.8 at TT, 320.7 at FF) on the `test_mode` net at the ring stage's clock mux; clock pins at most 21.6 ps at TT | signoff-4, 09cb5ea |
| core_clk insertion and skew across the hierarchy | 600 ps and 100 ps, over every register and latch of both levels (the SRAMs, clocked about 60 ps early on purpose, reported apart) | func: 407.3 and 56.6 ps at SS, 255.2 and 56.9 ps at FF; shift: 414.8 and 78.2 ps at SS, 273.5 and 75.1 ps at FF; the SRAMs' latest 332.1 ps at SS | flat timing on signoff-4, 09cb5ea |
| forwarded-clock insertion and skew | 140 ps and 35 ps in every placement, at nominal delay | 123.5 ps and 13.9 ps at SS, 81.3 and 12.5 ps at FF, the same in every lane and placement | flat timing on signoff-4, 09cb5ea |
| capture window per lane and placement | inside 170 to 430 ps at SS and FF | setup +682.5 ps and hold +117.7 ps at SS, +734.2 and +112.5 ps at FF, in every lane and placement | flat timing on signoff-4, 09cb5ea |
| SLVT share | at most 35% of cells | 5.7% of 154,086 cells over both routed levels (8,793 SLVT) | own-slvt on signoff-4, 09cb5ea |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS (27 checks in the clone, 29 with `--release` in the project, lock and record included); top: SIGNOFF OPEN, 28 checks passed, electrical open, and SIGNOFF FAIL on that item with `--release` | signoff-4, 09cb5ea |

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
| `make top-eco` | the timing ECO on the routed top, by threshold swaps that move no cell or wire, and its GDS; part of `make signoff` |
| `make top-views` | the top's abstract, netlist, parasitics and one Liberty view a corner |
| `make top-pin-image` | the picture of the top's pin plan in the integration notes |
| `make top-cells-image` | the picture above: every logic cell of the routed top and of each placed partition, from the merged GDS |
| `make unit-cost` | the cells, flops and area of each unit at both levels, from a hierarchical synthesis, as the specification gives them |
| `make xcheck` | the four-state simulation in which no control output may be unknown after reset |
| `make own-checks` | the project's own checks: the four-state simulation, scan shift through every chain, flat timing with the capture report, the SLVT share, the floorplan check and the well taps of the top's GDS |
| `make signoff` | every level from a clean checkout to GDS, the top's timing ECO, then `signoff run` on `fecrx_lane` (beside the top's build) and `fecrx`, and the own checks; `SIGNOFF_FLAGS=--record` records the figures |
| `make capture-report RUN=NAME` | the capture report of each lane and placement at SS and FF from flat timing, as a document in `doc/` |
| `make handoff RUN=NAME` | every hand-off view of both levels in `build/handoff`, with a manifest of hashes, run and commit |
| `make release` | `signoff run --release` on both levels side by side, on the results of `make signoff` |
| `make release-notes VERSION=V BUILT_AT=COMMIT` | the release notes in `doc/release_notes.rst`, from the hand-off manifest and the two release runs |

Build results go to `build/`, which you can make a link to a cache folder.

## Open items

The open items of both levels stand in `signoff/pending`, each with its figure. They are these:

- One pin over the slew limit at the top, 323.2 ps at SS against 320 ps, on the `test_mode` net at the ring stage's clock mux (signoff-4). Its BUFx16f driver stands in the rows under the partitions and drives 230 um of wire, which sets the slew at every corner. The ECO took the driver to SLVT, which cannot shorten the wire. A repeater or a larger driver needs the net routed again, which the ECO stage does not do, or a new top build with the driver placed at the ring stage.
- Flat hold at FF in scan shift, -6.1 ps from the lane data ports into the partitions' capture registers (signoff-4). In shift those registers take `core_clk` through the lane clock mux about 37 ps after the block's mean arrival, from which the shift constraints count the tester's input delay, and the top's own timing sees the pins only through the partition's view, which passes them. Such paths were already at -1.45 ps in signoff-2. The lane reset ports of the same kind now pass with two delay buffers each.
- The partition's timing view gives each output the clock-to-output of the latest internal clock path, so hold on the partitions' outputs reads up to about 40 ps better with the view than flat. The top's flow repairs those paths with 60 ps of extra hold uncertainty, and flat timing passes them (+12.0 ps at SS).
- The clock tree builder's latency balancing varies with the placement: one top build of this session gave a tree 130 ps later than the others (596.0 ps of insertion at the clock stage). Late clock gates more than 60 um from an earlier tree net are left as built.
- The transmit bus leaves M7 north of the partitions and jogs on M2, M4 and M6 under them. The specification shows from the routed top and its timing that this costs nothing, since the global router can hold only all signal nets or all clock nets to a layer range.

The mutants that survive and the other known limits of the testbench are listed in the specification, under Verification.
