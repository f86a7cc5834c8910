# Milkwort-FECRX

Milkwort-FECRX is the receive-side PAM4 FEC front end of one 800G switch port, in ASAP7 at 1.125 GHz. It captures four 212.5 Gb/s lanes from their DSPs on the south edge, de-precodes and demaps each lane, realigns it to RS(544,514) codewords, marks unreliable symbols with a class, erasure flags and a chase list, buffers each lane in two 64x256 SRAMs and hands each codeword to its decoder on the north edge over a valid/ready link. It also carries the crossbar's 528-bit transmit bus from north to south through two register stages and one stage of the configuration ring from west to east.

The lane partition `fecrx_lane` is hardened once and placed four times under the top `fecrx`.

![routed top level: the top's logic cells in blue, each partition's own cells in green, the SRAMs in brown](runs/fecrx_cells.png)

The design is **not signed off**. Run signoff-2 rebuilt the top on the partition of run lane-eco-7, with the flow of commit 4c84021, and ran sign-off at both levels and the project's own checks on the results. The partition `fecrx_lane` gives SIGNOFF PASS with 29 checks passed. The top `fecrx` gives SIGNOFF OPEN with 26 checks passed. Its static IR drop now passes (1.50% against 2.5%), and so do lvs, drc, hold in both modes and the lockup latch's clock. Three items remain open, each a few picoseconds over its limit: setup at SS on one endpoint (-6.8 ps), 26 pins at 325 ps against the 320 ps slew limit on one read select, and one clock pin at 66.4 ps against 60 ps at TT. The timing ECO on the routed top now works by threshold swaps, and on the database of signoff-2 (run top-eco-1) it cleared the setup and slew misses with three swaps. The clock pin needs a change to the clock tree stage, and that change and a lane reset delay for flat hold have not yet been through a full top build. The partition was built in a separate working tree before the two levels' scan scripts were merged, and no `make signoff` from a clean checkout has been run on this commit (see runs/runs.rst, signoff-2).

RTL freeze is declared at commit b2563db: the RTL of both levels is unchanged since then, coverage and mutants pass at both levels, and every later RTL change needs a reason from a report, a review or a failing test, written in its commit. The one change since then puts the decoder link's output and skid registers behind clock gates (commit 233c8ec), for the setup miss from `decN_ready` in sign-off of run signoff-1.

## Targets and results

Each figure names the run in `runs/runs.rst` that made it and the commit that the run was made from. Timing at placement and global route uses estimated parasitics, so it is a trial figure, not a sign-off figure.

| target | limit | measured | run, commit |
|---|---|---|---|
| decoder link throughput (`bench_codeword_cycles`) | at most 28 core cycles a codeword | 28 | signoff bench on the gated links, signoff-2, 4c84021 |
| testbench | every run passes | 12 of 12 runs pass on the RTL, and the gate-level runs pass from four start states; coverage 517 of 517 lines and 168 of 168 branches | signoff bench and gatesim, signoff-2, 4c84021 |
| mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30 and 18 of 20 (40e3a8a), top 29 of 30 and 20 of 20 on the gated links | signoff mutants, signoff-2, 4c84021 |
| lane partition size | about 24,000 cells | 25,748 synthesized, 23,505 logic cells and 28,391 placed cells routed | lane-eco-7, 78454d7 |
| partition outline | 3:2 at 54% utilization at the floorplan | die 106.056 x 70.740 um (7,502.4 um2), core 102.816 x 68.580 um, 54.1% at the floorplan, 4,173.7 um2 of cells routed (59.6% of the core) | lane-eco-7, 78454d7 |
| setup and hold, partition routed | no negative slack in either mode at SS and FF | setup +35.9 ps at SS, hold +8.2 ps at FF in func and in shift | lane-eco-7, 78454d7 |
| forwarded clock in the partition | at most 118 ps from the `lane_fclk` pin and 35 ps of skew at SS | 111.9 ps and 16.9 ps at nominal delay, FIFO entries at 151.0 ps on average | lane-eco-7, cc6069f |
| port skew at the capture flops | within 5% of the period (60.2 ps) of the mean `lane_fclk` arrival | 45.4 ps | lane-eco-7, 78454d7 |
| static IR drop, partition | 0.5% | 0.28% at 11.1 mW | lane-eco-7, 78454d7 |
| top outline | derived from the partition and SRAMs, at most 79,000 um2 | die 464.624 x 166.860 um (77,527 um2), core 463.536 x 165.780 um (76,845 um2), partitions 2.304 um up with the core's bottom row dropped, channels 8.1 um, staging columns 39.6 um; the floorplan check passes (20 checks) | signoff-2, 4c84021 |
| top size | at most 1.5 times 34,000 cells | 25,774 synthesized (25,762 standard cells) with the links' clock gates, 38,816 top-level cells and 6,192.9 um2 routed | signoff-2, 4c84021 |
| top routing | no violations, signals to M7 | 0 violations after 20 passes (52 min, 25.0 GB), 494,898 um; sign-off's deck finds no violation beyond the stock classes (160 of 799 windows) | signoff-2, 4c84021 |
| core_clk setup, top | no negative slack at SS | -6.8 ps on 1 endpoint of 23,487 (`u_buffer3.head_half` to the link's output register) | signoff-2, 4c84021 |
| core_clk hold, top | no negative slack at SS and FF | +15.0 ps at SS, +6.4 ps at FF in func and in shift | signoff-2, 4c84021 |
| flat timing across both levels | no negative slack at SS and FF in both modes | setup -6.8 ps at SS in func (the same endpoint); hold +11.0 ps at SS, +6.4 ps at FF in func and -4.6 ps at FF in shift (TNS -18.7 ps, from the lane reset ports to the partitions' reset synchronizers) | flat timing on signoff-2, 4c84021 |
| static IR drop, top | 2.5%, and 3% with the partition's own drop | VDD 1.40% and VSS 1.50% at the partition pins, VSS 1.16% at the worst lane port buffer, at 124.3 mW; with the partition's 0.28%, 1.78% at most | signoff-2, 4c84021; lane-eco-7 |
| slew and clock-pin slew, top | 320 ps, and 60 ps on clock pins at TT | 26 pins over at SS, worst 325.4 ps, on one buffered read select of a lane buffer; one clock pin at 66.4 ps at TT (`u_buffer2.head_half`); every port has a buffer | signoff-2, 4c84021 |
| core_clk insertion and skew across the hierarchy | 600 ps and 100 ps, over every register and latch of both levels (the SRAMs, clocked about 60 ps early on purpose, reported apart) | func: 403.8 and 49.4 ps at SS, 253.8 and 49.5 ps at FF; shift: 411.3 and 66.3 ps at SS, 271.8 and 67.5 ps at FF; the SRAMs' latest 331.2 ps at SS | flat timing on signoff-2, 4c84021 |
| forwarded-clock insertion and skew | 140 ps and 35 ps in every placement, at nominal delay | 124.7 ps and 15.3 ps at SS, 82.7 and 14.0 ps at FF, the same in every lane and placement | flat timing on signoff-2, 4c84021 |
| capture window per lane and placement | inside 170 to 430 ps at SS and FF | setup +682.3 ps and hold +111.6 ps at SS, +735.0 and +113.1 ps at FF, in every lane and placement | flat timing on signoff-2, 4c84021 |
| SLVT share | at most 35% of cells | 5.8% of 152,380 cells over both routed levels (8,792 SLVT) | own-slvt on signoff-2, 4c84021 |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 29 checks passed; top: SIGNOFF OPEN, 26 checks passed, with slack, clocks and electrical open (the first run failed ir and record on rows that the change had made stale; the rerun with `--record` followed their update) | lane-eco-7, 78454d7; signoff-2, 4c84021 |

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
| `make release-notes VERSION=V` | the release notes in `doc/release_notes.rst`, from the hand-off manifest and the two release runs |

Build results go to `build/`, which you can make a link to a cache folder.

## Open items

The open items of both levels stand in `signoff/pending`, each with its figure. The main ones are these:

- The top's last violations of signoff-2: setup -6.8 ps at SS on one endpoint behind a lane buffer's read select, 26 pins at up to 325.4 ps against the 320 ps slew limit on that select's two buffered nets, one clock pin at 66.4 ps at TT against 60 ps, and, in flat timing only, hold -4.6 ps at FF in shift from the lane reset ports. The ECO of run top-eco-1 clears the first two on that database; the other two are addressed in the clock tree stage and the port buffers, which have not been through a full top build yet.
- No `make signoff` from a clean checkout has been run since the partition, the scan scripts and the top's flow changed. The partition of run lane-eco-7 was built in a separate working tree before the merge of the scan scripts. Main's scan stitching gives an identical DEF on its placement, but main's stage stamps differ, so a clean run rebuilds it.
- The top's synthesized size is 25,774 cells against the plan's first estimate of 17,000, because of the lane buffers' staging and read queue and the two 528-bit transmit rows. The specification gives each unit's measured size (`make unit-cost`).
- The transmit bus leaves M7 north of the partitions and jogs on M2, M4 and M6 under them. The specification shows from the routed top and its timing that this costs nothing, since the global router can hold only all signal nets or all clock nets to a layer range.
- Release 1.0 is not made, since the top is not signed off.

The mutants that survive and the other known limits of the testbench are listed in the specification, under Verification.
