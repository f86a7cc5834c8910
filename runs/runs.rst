Runs
====

Each row is one run of the flow that decided something. Timing is setup at SS (0.63 V, 100 C) with 5% derates and the specification's uncertainties, and hold at FF. Placed runs use estimated parasitics and ideal clocks. A dash means that the stage did not reach the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - trial-k3
     - fecrx_lane
     - synthesis, ``CHASE_DEPTH`` 3
     - \-
     - \-
     - \-
     - \-
     - \-
     - 25,748
     - 3,425.6
   * - trial-k4
     - fecrx_lane
     - synthesis, ``CHASE_DEPTH`` 4
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26,088
     - 3,467.5
   * - trial-k5
     - fecrx_lane
     - synthesis, ``CHASE_DEPTH`` 5
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26,587
     - 3,527.7
   * - lane-place-1
     - fecrx_lane
     - detailed placement
     - +118.0 (core_clk), +651.6 (lane_fclk)
     - 0
     - +12.9
     - \-
     - \-
     - 24,844
     - 3,762.3
   * - lane-route-1
     - fecrx_lane
     - routed, GDS, full sign-off
     - +36.5 (SS), +218.9 (FF)
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 28,524
     - 4,184.6
   * - lane-eco-1
     - fecrx_lane
     - ECO on the routed database, sign-off PASS
     - +20.6 (SS), +309.3 (FF)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 28,549
     - 4,186.3
   * - top-route-1
     - fecrx
     - global route; detailed route stopped
     - +4.1 (SS, at global route)
     - 0
     - +4.4 (FF)
     - 0
     - 34,051 after the first pass
     - 36,610
     - \-
   * - lane-eco-4
     - fecrx_lane
     - ECO with capture clock buffers, sign-off FAIL
     - +5.3 (SS)
     - 0
     - -4.2 (FF)
     - 0
     - 0
     - \-
     - 4,190.8
   * - lane-eco-5
     - fecrx_lane
     - ECO with scan-input buffers, sign-off FAIL
     - +5.8 (SS, ECO report)
     - 0
     - -3.2 (FF, shift)
     - 0
     - 0
     - \-
     - \-
   * - lane-eco-6
     - fecrx_lane
     - ECO with lane-input buffers, sign-off PASS
     - +3.2 (SS)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 28,669
     - 4,195.0
   * - top-route-2
     - fecrx
     - detailed route stopped after the third pass
     - -32.8 (SS, at global route)
     - -1,718
     - +3.5 (FF)
     - 0
     - 11,926 after the third pass
     - \-
     - \-
   * - top-route-3
     - fecrx
     - detailed route stopped in the second pass
     - -3.7 (SS, at global route)
     - -10.4
     - +5.0 (FF)
     - 0
     - 26,319 after the first pass
     - 34,575 placed
     - 4,912.9 placed
   * - drt-trial-1
     - fecrx
     - first pass of detailed route on a trial abstract
     - \-
     - \-
     - \-
     - 0
     - 28,108 after the first pass
     - \-
     - \-
   * - top-place-1
     - fecrx
     - detailed placement
     - -3.2 (core_clk), +276.6 (lane clocks)
     - -3.6
     - not run
     - 0 (global route estimate)
     - \-
     - 34,621
     - 4,921
   * - top-route-4
     - fecrx
     - final database and GDS, sign-off
     - -45.0 (sign-off)
     - -1,467
     - -4.1 (sign-off)
     - 0
     - 0 after the 22nd pass, 926 in sign-off's deck
     - 41,527
     - 6,402.3
   * - eco-trial-2
     - fecrx
     - ECO detailed route, stopped in the first pass
     - \-
     - \-
     - \-
     - congested (allowed)
     - 772,352 at 30% of the first pass
     - \-
     - \-
   * - top-grt-5
     - fecrx
     - global route, stopped in repair (RSZ-3006)
     - -43.2 (before repair)
     - -3,453.2
     - +3.8 (before repair)
     - 0
     - \-
     - \-
     - \-
   * - top-grt-6
     - fecrx
     - global route and repair
     - -4.6
     - -29.6
     - +6.7
     - 0
     - \-
     - 45,122 placed
     - \-
   * - signoff-1
     - fecrx
     - ``make signoff`` from a clean checkout, sign-off
     - -25.6 (sign-off)
     - -974.3
     - -1.3 (sign-off; -14.0 in shift)
     - 0
     - 0 after the 31st pass, none in sign-off's deck
     - 45,686
     - 6,769.2
   * - signoff-1
     - fecrx_lane
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +3.2 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 0
     - 0
     - 28,669
     - 4,195.0


Chase depth from trial synthesis
--------------------------------

The partition was synthesized at each allowed chase depth with the same settings (ORFS synthesis at the WC corner, LVT, RVT and SLVT, no adder map, flat). The counts are in the table above. Every depth lands above the plan's 24,000 cells, and depth 3 comes nearest, 7.3% over. Throughput does not depend on the depth, so ``CHASE_DEPTH`` was set to 3 in the RTL package and the function was left as it is. The testbench cases were regenerated at depth 3, and all eleven runs pass.

Lane partition placement
------------------------

Run lane-place-1 took the depth-3 RTL through synthesis, the scan flop swap, the floorplan, global placement, repair and detailed placement with 6 threads in about 8.5 minutes. The floorplan script sized the core from the cell area after the scan swap (3,814.5 um2) as a 3:2 rectangle at 54% utilization.

::

   floorplan: cells 3814.5 um2, core 102.816 x 68.580 um, die 106.056 x 70.740 um, utilization 54.1%
   floorplan: capture band of 11 rows holds 392 flops
   size: 24844 cells, 3762.3 um2, SLVT 8.3%, die 106.056 x 70.740 um, core 102.816 x 68.580 um
   timing: place_detail core_clk setup WNS 118.0 ps, TNS 0.0 ps, 0 failing endpoints
   timing: place_detail hold WNS at the fast corner 12.9 ps

The worst core_clk path runs from ``u_classify.count[36]`` to ``u_chase.rank_q[61]`` through 13 cells (the chase rank compare and count), and the one-cycle chase merge has +184 ps. Three problems were met on the way and fixed in the scripts:

- OpenSTA kept the clock mux's ``core_clk`` arc live under the case analysis of ``test_mode``, so 1,966 registers had two clocks. Both SDCs now disable the unused arc, with the reason above it.
- ``check_setup`` counted the ``lane_rst_n`` synchronizer inputs as unconstrained while only a ``set_max_delay`` bounded them. An input delay of 0 now gives the path a clocked start, and the bound and the hold false path stay.
- Global placement diverged (GPL-0307) with the thin capture band as a fence, and ``-max_phi_coef 1.03`` made it converge.

Not done in this run: M4 straps in the partition's grid (pdngen found no room beside the rail via stacks, PDN-0178), clock trees, scan stitching and routing. The placement-stage IR estimate, with default activity and ideal clocks, averaged about 0.2% with local peaks of 2.1 to 2.2% at the gearbox's clock gates, which drive whole banks before a clock tree exists. It is judged again after the clock tree with the workload's activity.

Top-level placement
-------------------

Run top-place-1 placed the top with the partition's views written from its detailed placement (before its clock tree), with 4 threads in about 6.5 minutes. The outline follows from the partition and the SRAMs:

::

   floorplan: lane 106.056 x 70.740, sram 33.250 x 46.800, pitch 114.156, die 464.624 x 166.860
   pins: 1576 lane pins under their partitions
   pins: 528 transmit bits at a 0.880 um pitch

The channels between partitions are 8.1 um and each staging column is 39.6 um. Synthesis gave 30,056 cells, of which 30,044 are the top's own, about 1.8 times the plan's estimate of 17,000 and inside the 1.5 x 34,000 bound. The four 4:1 beat multiplexers, the output and skid registers and the two 528-bit transmit rows account for most of it. Global routing of the placed top found no overflow (8.5% total usage, M3 at 22%).

The worst core_clk paths start at ``decN_ready`` (400 ps input delay) and end at the link's skid and output registers, whose enable fans out to about 300 flops through a BUFx3 of 147.6 ps. Repair brought them to -3.2 ps. The other interfaces have margin:

.. list-table::
   :header-rows: 1

   * - interface
     - worst setup slack (ps)
   * - partition outputs into the lane buffer
     - +1,408
   * - partition ``core_rst``
     - +264
   * - SRAM reads
     - +580
   * - SRAM writes
     - +600
   * - transmit row to row
     - +518
   * - ``txb_in``
     - +288
   * - ``txb_out``
     - +117
   * - decoder outputs
     - +87

Problems met and fixed in the scripts: Yosys kept the partition's parameters on its black box, which OpenROAD cannot read, so the synthesis hook clears them; Yosys merged the four ``core_rst`` copies into one register (8 ps of slack), so the hook keeps them apart (+264 ps); fences built with ``addInst`` on the region were ignored and exclusive fences pushed port buffers away, so the fences are inclusive groups found from each port's register; the ring stage's clock mux needed the same disabled arc as the partition's; ``scan_en`` and ``test_mode`` were buffered with their case analysis lifted for that step; a single tie cell served the whole die until ``repair_tie_fanout`` gave each load its own; and buffers over the partitions failed legalization (DPL-0036) until they were moved to the halo edge first.

Not done in this run: hold and the fast corner, static IR drop, the partition views after its clock tree (the placed views give ``scan_en`` 6.4 pF a partition, the only 4 slew violations, and no ``scan_out`` arcs), a port buffer on the lane inputs, and routing of the transmit bus held to M7.

Lane partition routing and first sign-off
-----------------------------------------

Run lane-route-1 took the placed partition through scan stitching, both clock trees, repair at both corners, shift-mode hold repair, global and detailed routing, fill, the final database and the GDS, and then through a full ``signoff run`` (verdict FAIL on three items). The figures come from the flow's own reports on the extracted parasitics and from the sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - func setup / hold slack (ps)
     - +36.5 / +29.1
     - +182.0 / +13.6
     - +218.9 / +4.0
   * - shift setup / hold slack (ps)
     - +2878 / +29.3
     - +2912 / +15.1
     - +2931 / +4.1
   * - forwarded-clock insertion / skew at the 392 capture flops (ps)
     - 121.4 / 16.2
     - \-
     - 78.1 / 14.9
   * - core_clk insertion / skew (ps)
     - 243.2 / 32.1
     - \-
     - 141.1 / 20.1

Global routing had no overflow and detailed routing ended with no violations (149,525 um of wire). Sign-off measured 0.29% of static drop against the partition's 0.5% share at 11.16 mW, and passed every check except these:

::

   OPEN  clocks       fail slew/func/TT: 75.375 ps (at most 60), u_reset.u_core_to_lane.stage1$_DFF_P_/CLK; 16 of 5335 pins over
   OPEN  electrical   fail slew/func/FF: 36 pins over; worst _38881_/A1 0.3464 ns (at most 0.32)
   OPEN  record       error run: runs/signoff.csv has no row for fecrx_lane

The clock-pin slew comes from one write-side leaf buffer that drives 28 scattered sinks, and the signal slew from two repair buffers (88 and 42 loads) that are too weak once the nets are routed. Both are fixed next by an ECO stage on the routed database.

Problems met on the way, and their fixes: the tree builder put three levels under the forwarded-clock mux (185 ps of insertion), so the tree is replaced after the build by a two-level SLVT tree of 2 trunks and 21 leaves; the FIFO entries were clocked 80 ps after the capture flops and failed hold on 1568 endpoints until each entry gate got a hand-built subtree and an ICGx4; chains that wandered across gated branches failed hold on 1459 scan inputs until flops were grouped by clock net before ordering by location; the first routed run failed shift hold by 284 ps because of 11 delay buffers ahead of the mux's core_clk input, which are now removed, with a shift hold-repair stage added; and clock buffers named like their nets left those nets without parasitics, so buffers are now named ``*_buffer``.

The scan-shift simulation (Icarus on the final netlist) passed on all four chains with 0 mismatches, and failed with 533 mismatches on a copy with one scan input tied to 0. Hold at the fast corner is the weak margin: the top loses 4 to 6 ps of hold in flat timing, so the partition's +4.0 ps may read 0 to -2 ps there.

Top-level scan, clock tree and routing trial
--------------------------------------------

Run top-route-1 took the placed top through its own four scan chains (2,476, 2,515, 2,477 and 2,477 flops, with one DLLx1 lockup latch ahead of the ring stage's 38 flops), the clock trees, repair at both corners and global routing, still on the partition's views from its detailed placement. Global routing had no overflow (M3 at 23%, 600,089 um of wire), and core_clk setup slack was +4.1 ps at SS and hold slack +4.4 ps at FF on the top's own paths. The first detailed-routing pass left 34,051 violations at 21 GB of memory, and the run was stopped, because it could not converge in the time left and its clock tree rested on outdated partition views.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at SS (ps)
     - skew at SS (ps)
     - insertion at FF (ps)
     - skew at FF (ps)
   * - core_clk, top registers
     - 390.6 to 503.3
     - 112.7
     - 236.1 to 305.7
     - 69.6
   * - ring_clk
     - 243.1 to 251.1
     - 8.0
     - 142.1 to 147.4
     - 5.4

The partition's placed views carry its unbuffered core_clk net (1,168 ps), so the top's tree could not be balanced against them and the stage left partition paths out of repair. A trial on the routed partition's views matched the mean arrivals at SS without delay buffers (top registers 448.4 ps, partition registers 449.3 ps) with 503 ps of worst insertion, but its skew across the hierarchy was about 113 ps, over the 100 ps limit, because of the top's own tree. Each SRAM got its own LVT clock buffer about 60 ps ahead of the registers, which halved the hold-failing endpoints (2,654 to 1,278), and 2,811 hold buffers fixed the rest.

Open after this run: the detailed route, the final database and GDS; the path from the scan lockup latch to ``ring_out[0]``'s scan input, which the functional constraints still time (-186 ps at SS) and which needs a written exception; the transmit-bus nets, which ran 13.1 mm on M7 but 18.6 mm on M3 and 10.4 mm on M2 at global route, so they are not yet held to M7; the forwarded-clock port buffers, which were legalized about 55 um away in the channels because the partition halo has no rows; and shift-mode hold at the top. A full ``signoff run`` of the top on this state gave SIGNOFF OPEN, with lock, size, design, coverage, bench, mutants and goals passing and every layout check open for lack of a final database.

Lane partition ECO and sign-off
-------------------------------

Run lane-eco-1 is a scripted ECO stage (``make lane-eco``) on the routed partition of run lane-route-1, which cleared the three items that sign-off had left open. The write-side leaf ``lane_clk_leaf_20`` also drove eleven dummy load inverters left from the first clock tree, nine of them spread up to 85 um across the die. Those nine were removed and the two beside the flops kept. Net ``net584`` (88 loads) was split by position into three runs, each with a BUFx10, and net ``net786`` (42 loads) got its buffer upsized to BUFx8 and a second BUFx8. Thirty-one hold buffers went ahead of every pin under 9 ps of hold in either mode. New and moved cells were legalized with every other cell locked, 70 nets were rerouted, and detailed routing ended with no violations after four iterations.

.. list-table::
   :header-rows: 1

   * - item
     - lane-route-1
     - lane-eco-1
   * - clock-pin slew at TT
     - 75.4 ps, 16 pins over 60 ps
     - 46.3 ps, none over
   * - signal slew, pins over 320 ps at SS / TT / FF
     - 10 / 17 / 36
     - 0 / 0 / 0
   * - func setup at SS / TT / FF (ps)
     - +36.5 / +263.8 / +309.5
     - +20.6 / +243.0 / +309.3
   * - func hold at SS / TT / FF (ps)
     - +29.1 / +13.6 / +4.0
     - +30.7 / +16.1 / +8.9
   * - capture insertion / skew at SS (ps)
     - 121.4 / 16.2
     - 121.6 / 16.2
   * - core_clk insertion / skew at SS (ps)
     - 243.2 / 32.1
     - 244.7 / 33.4

::

   SIGNOFF PASS fecrx_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The run was made with ``--record``, which wrote ``runs/signoff.csv``. The ECO cost 16 ps of setup at SS, because the second buffer on ``net786`` loads ``u_gearbox.coarse_offset[4]`` and slowed its path to ``out_suspect[35]`` by 51 ps. Buffering the far loads below the first buffer would avoid it. Hold at FF is +8.9 ps, which leaves the partition about 3 to 5 ps of the 4 to 6 ps that flat timing at the top is expected to take, so 84 endpoints between 9 and 10 ps are the next to watch. The cause of the stray inverters is the clock tree script, which leaves the tree builder's dummy loads attached when it strips the builder's buffers, and it is not fixed there yet. The ECO's commands were run in one session equal to the stage scripts, and ``make lane-eco`` has not yet been run end to end from a clean checkout. The DRC deck ran on 36 of the die's 88 windows, as the sign-off command draws them.

Lane partition rebuilt from a clean checkout
--------------------------------------------

Run lane-rebuild-1 ran ``make lane-eco lane-views`` on a clean clone of commit 282f198 with 6 threads, to show that the committed scripts rebuild the signed-off partition. Synthesis, placement and scan stitching gave the same databases as before, and the clock tree stage printed the same figures (capture insertion 120.5 ps, core_clk 257.9 ps at SS). From detailed routing on, the databases differ: the ECO's hold scan found 49 and 62 pins under 9 ps in the two modes where lane-eco-1 had found 29 and 29. So the lane-eco-1 database cannot be made again from the repository, and later runs use the rebuilt one.

The rebuilt ECO then stopped in detailed routing:

::

   [ERROR DRT-1231] Pin u_gearbox.out_suspect\[59\]$_SDFF_PP0_/SI does not have access point
   Error: eco.tcl, 229 DRT-1231

A new hold buffer had taken the access point of a neighbouring pin whose wire the ECO kept. The ECO now also reroutes the signal nets of every cell within 1 um of a new or moved cell (2,666 more nets), and the rebuilt ECO (lane-eco-2) routed with no violations.

``signoff run`` on lane-eco-2 passed 26 checks and failed one:

::

   FAIL  clocks  fail port_skew/func/SS/lane_fclk: 0.060694 ns (at most 0.060225),
         u_capture.capture_word[127]$_DFF_P_/CLK at 0.09496, mean 0.1557; 2 of 392 port registers

The limit compares each capture flop with the mean arrival of all 1,976 ``lane_fclk`` registers, which the FIFO entries (about 165 ps) dominate, while the capture flops are clocked early on purpose (95 to 113 ps). Two capture flops lay 0.5 ps beyond 5% of the period.

Capture flops clocked later
---------------------------

Runs lane-eco-3 to lane-eco-6 each added one step to the partition ECO to clear that port skew, on the rebuilt routed partition.

.. list-table::
   :header-rows: 1

   * - run, commit
     - ECO step added
     - result
   * - lane-eco-3, not committed
     - an LVT clock buffer on each capture flop more than 57 ps before the mean, read with the 5% derates
     - 108 flops moved, capture insertion 144.0 ps at SS with derates; stopped, since the derated arrivals overstated the gap
   * - lane-eco-4, 80dece1
     - the same, read at nominal delay, more than 59 ps before the mean
     - 29 flops; port skew passes, sign-off FAIL on hold/func/FF -4.2 ps and hold/shift/FF, ``capture_word[384]/QN`` to ``capture_word[125]/SI``
   * - lane-eco-5, 054fd18
     - a BUFx2 on the scan input of each such flop
     - sign-off FAIL on hold/shift/FF -3.2 ps, ``lane_sym[126]`` to ``capture_word[126]/D``, because the tester drives the lane inputs against core_clk in shift
   * - lane-eco-6, 66c7291
     - a BUFx2 on the lane input of each such flop too
     - SIGNOFF PASS, 25 checks passed; setup +3.2 ps at SS, hold +9.0 ps (func) and +8.5 ps (shift) at FF, port skew 58.1 ps against 60.2 ps, IR drop 0.30%

The clock buffer adds about 25 ps, so the moved flops become the latest capture flops. The ECO report of lane-eco-6 gives a capture insertion of 144.3 ps and a skew of 35.8 ps at SS with the 5% derates, which leaves no room for the top's port buffer inside the 140 ps limit. Pulling the FIFO entries earlier, so that the mean moves towards the capture flops, would meet the port-skew limit without delaying any capture flop, and is the fix to try next.

Top level with balanced clock leaves
------------------------------------

Run top-route-2 took the top from synthesis to detailed routing on the views of lane-eco-1, with four changes from top-route-1. The tree builder treats clock gates as sinks, so registers behind a gate arrived as late as the subtree below it was deep (112.7 ps of skew among the top's own registers). The clock tree stage now puts LVT delay buffers ahead of each leaf driver until every leaf reaches the 95th percentile of the leaf arrivals. The functional SDC bounds the lockup latch's path into the ring stage as a crossing. Rows now reach the strip under each partition, where the forwarded-clock port buffer sits at its pin. A shift-mode hold repair stage was added.

.. list-table::
   :header-rows: 1

   * - item
     - top-route-1
     - top-route-2
   * - top core_clk insertion / skew at SS, after the tree (ps)
     - 503.3 / 112.7
     - 484.5 / 30.7
   * - the same at FF (ps)
     - 305.7 / 69.6
     - 300.7 / 42.9
   * - leaf delay buffers
     - 0
     - 1,631
   * - forwarded-clock port buffer to partition pin
     - about 55 um
     - 1.5 um
   * - shift hold at FF before / after repair (ps)
     - not run
     - -328.5 / +10.0
   * - core_clk setup at SS after global-route repair (ps)
     - +4.1 (stale partition views)
     - -32.8 (154 endpoints)

The remaining setup misses start at ``dec3_ready`` and end at the skid registers, whose enable fans out through a BUFx16f of 120 ps. Detailed routing then stalled:

::

   iteration 0  30,554 violations   (18.6 min, 8 threads, 23 GB)
   iteration 1  13,337
   iteration 2  11,926   of which M5: 3,106 spacing, 2,204 end-of-line keep-out, 1,458 rect-only

The M5 violations did not fall between iterations. The partition abstract blocked M1 to M5 over the whole partition, pins included, so each of the 2,800 edge pins on M5 sat inside a wide shape, and every wire into a pin broke the wide-metal spacing of 72 nm. The run was stopped. The abstract now blocks each routing layer only inside a 1 um band along the edges and carries the partition's drawn shapes, widened by one spacing, in the band (``flow/fecrx_lane/abstract_band.py``).

The functional timing model of the partition had no arcs on its scan pins, because test_mode holds them off by case analysis, so the top's scan ports would have had no driver in shift mode. The views now take the scan pins' arcs from a shift-mode model of the same corner (``flow/fecrx_lane/merge_views.py``), and the top's functional SDC declares the paths through those pins false, with the testbench check and the equivalence proof that support it.

Not done in this run: the detailed route, the final database, the GDS and sign-off.

Top level on the opened abstract
--------------------------------

Run top-route-3 took the top from the floorplan to detailed routing on the views of lane-eco-4, with the abstract's edge band, the scan arcs from the shift model, 8 threads a stage and 12 for detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - detailed placement
     - 34,575 top-level cells, 4,912.9 um2, core_clk setup -2.6 ps at SS
   * - scan
     - chains of 2,514, 2,477, 2,477 and 2,477 flops, one lockup latch
   * - clock tree
     - 1,132 leaves balanced to 446.4 ps with 855 delay buffers; the top's own skew 59.4 ps at SS and 49.2 ps at FF; the partition registers' mean 5.1 ps after the top's at SS and 36.1 ps at FF; setup +2.3 ps at SS, hold +9.5 ps at FF
   * - shift hold repair
     - hold -479.3 ps at SS and -294.7 ps at FF before, +23.9 and +9.6 ps after
   * - global route
     - no overflow, 579,057 um; setup -71.4 ps before repair and -3.7 ps (5 endpoints) after; hold +5.0 ps at FF
   * - transmit nets at global route
     - 21.9 mm on M7, 10.1 mm on M5, 10.3 mm on M3, 5.3 mm on M2 and 6.2 mm on M1, M4 and M6
   * - detailed route, first pass
     - 26,319 violations, of which M5 metal spacing 2,677, rect-only 303, end-of-line keep-out 107

The opened band removed most of the M5 rect-only and end-of-line violations that had stalled top-route-2 (1,458 and 2,204 after its third pass), but the M5 spacing violations stayed at the level of earlier runs. The second pass was stopped at 60% with 16,692 violations, since it could not converge in the time left.

A trial (drt-trial-1) then routed the same global route with an abstract whose band held the exact drawn shapes, and whose shapes that join a pin on its layer were added to that pin. It gave 28,108 violations after the first pass, with M5 spacing unchanged (2,712) and M5 rect-only up to 2,031, because each pin became two overlapping rectangles. That change was not kept. Its second pass ended with 9,887 violations and wrote the router's report, which places them:

.. list-table::
   :header-rows: 1

   * - layer and rule
     - where
     - count
   * - M5 metal spacing, end-of-line keep-out, rect-only, end-of-line spacing
     - the lane input pins on the south edge, below y = 0.6 um
     - 4,030
   * - M5 metal spacing
     - the decoder output pins on the north edge
     - 883
   * - M4 end-of-line keep-out and metal spacing
     - the ring and scan pins on the west and east edges
     - about 700
   * - M2 to M4 end-of-line, spacing and shorts
     - the staging columns between the SRAMs, often against the supply via stacks
     - about 3,900

::

   violation type: Metal Spacing
           srcs: net:lane0_sym[0]
           bbox = (9.7200, 0.3730) - (9.7880, 0.5000) on Layer M5

Each of these names one net only: the router's wire against the die pin of the same net. The pin script drew every pin 32 nm wide, the M7 minimum, also on M4 and M5, whose minimum is 24 nm. A 32 nm shape on M4 or M5 is wide metal under the technology's spacing table (72 nm to its neighbours), and 32 nm is not in those layers' width table, so each wire into such a pin broke the rules. The pin script now draws each pin at its layer's minimum width, and run top-route-4 starts from the pins on the partition views of lane-eco-6.

Not done in this run: the rest of detailed routing, the final database, the GDS, the ECO and sign-off.

Partition sign-off from a clean checkout
----------------------------------------

Run lane-eco-6 is the partition rebuilt in a clean clone, through ``make lane-eco``, with the scripts of commit 66c7291, and signed off there with ``--record``, which wrote ``runs/signoff.csv``. The clone has no copy of the locked limits beside it, so the lock check was not applicable there. It passes in CI.

::

   SIGNOFF PASS fecrx_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.003175 hold_slack_ns=0.00848 port_skew_ns=0.05812 clock_skew_ns=0.07824
            ir_drop_pct=0.299 power_mw=11.20 cell_area_um2=4195.0 placed_cells=28669 drc_violations=0

.. list-table::
   :header-rows: 1

   * - item
     - lane-eco-1
     - lane-eco-6
   * - setup at SS (ps)
     - +20.6
     - +3.2
   * - hold at FF, func / shift (ps)
     - +8.9 / not recorded
     - +9.0 / +8.5
   * - capture insertion / skew at SS with derates (ps)
     - 121.6 / 16.2
     - 144.3 / 35.8
   * - cells placed, cell area (um2)
     - 28,549, 4,186.3
     - 28,669, 4,195.0

The top of run top-route-3 was built on the views of lane-eco-4, not of lane-eco-6, so the next top run starts from the floorplan on the new views. The capture insertion of lane-eco-6 leaves the forwarded-clock budget of 140 ps without room for the top's port buffer, as noted above.

Top level with pins at minimum width
------------------------------------

Run top-route-4 took the top from the floorplan on the views of lane-eco-6, with the pins drawn at their layer's minimum width (commit 1906246).

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - detailed placement
     - 34,529 top-level cells, 4,905.5 um2, core_clk setup +4.0 ps at SS
   * - scan
     - chains of 2,476, 2,515, 2,477 and 2,477 flops, one lockup latch
   * - clock tree
     - 1,132 leaves balanced to 478.5 ps; the top's own skew 67.2 ps at SS and 40.2 ps at FF, insertion at most 525.0 ps at SS; the partition registers' mean 0.2 ps before the top's at SS and 31.7 ps after it at FF; setup +6.5 ps at SS, hold +9.7 ps at FF
   * - shift hold repair
     - hold -444.0 ps at SS and -296.7 ps at FF before, +26.3 and +10.0 ps after
   * - global route
     - no overflow, 580,386 um; setup -125.5 ps before repair and -25.8 ps (41 endpoints) after; hold +4.9 ps at FF

.. list-table::
   :header-rows: 1

   * - detailed route, violations
     - top-route-3
     - top-route-4
   * - after the first pass
     - 26,319
     - 24,778
   * - of which M5 metal spacing
     - 2,677
     - 131
   * - of which M5 rect-only
     - 303
     - 0
   * - after the second pass
     - stopped at 60% with 16,692
     - 5,616

Detailed routing of top-route-4 then converged: 446 violations after the fourth pass, about 180 from the sixth to the twenty-first, all at the south edge between lane and transmit wires and the supply via stacks that pdngen leaves on thin M8 straps along the core's lower edge, and none after the twenty-second pass (50 min on 12 threads, 26 GB, 511,274 um of wire). The final stage first stopped on ``[ERROR DPL-0050] No fillers found for LVTN`` and now places LVT and RVT fillers (41,527 top-level cells and 831,500 fillers). The timing ECO stage stopped twice, first on ``RSZ-0074`` while rebuffering along the saved global route, then, with sizing only (36 cells resized, 1,273 nets opened), on ``GRT-0116`` in incremental global routing. The sign-off configuration therefore reads the final database before the ECO.

Sign-off of the routed top
--------------------------

``signoff run`` on the final database of top-route-4 passed lock, size, design, coverage, bench, placement, equiv, grid, gatesim, rtl, parasitics, corners, power, macros, ir, routing and exceptions, and failed these:

::

   FAIL  structure    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
                      fail constant_output: 40 constant outputs not listed ... dec0_chase[30] ... and 35 more
   FAIL  crossings    fail reset/core_rst_n: lane0_rst_n reaches u_lane0.lane_rst_n, which is no flip-flop ...
   FAIL  electrical   fail slew/func/SS: 1237 pins over; worst wire9243/A 0.4149 ns (at most 0.32)
                      fail port_buffers: 1572 ports meet logic with no buffer or pad between: lane0_flag[0] ...
   FAIL  slack        fail setup/func/SS: -0.045041 ns, dec3_ready to u_link3.out_fields[178]$_DFFE_PP_/D; 78 of 23479 endpoints miss
                      fail hold/func/SS: -0.010868 ns, u_lane2/meta_chase[1] to u_buffer2.g_slot[0].chase[1]$_DFF_P_/D; 47 of 23472 endpoints miss
                      fail hold/func/FF: -0.004147 ns, u_buffer3.return_slot[0]$_DFF_P_/QN to u_buffer3.g_row[1].slot[0]$_DFF_P_/D; 4 of 23472 endpoints miss
   FAIL  lvs          fail wells: 492 n-wells reach no tap (fill every row): 403.572,37.386 um ...
   FAIL  clocks       fail slew/func/TT: 181.91 ps (at most 60), u_ring_stage.u_reset_sync.stage1$_DFF_P_/CLK; 3 of 9946 pins over

The structure and crossings items were configuration gaps: the lockup latch and the chase bits that are constant at depth 3 are now listed under ``[[allow]]`` with their reasons, and the lane resets, which go straight to the partition pins, have a crossing entry of their own. A rerun of those two checks passed. The other items stand in ``signoff/pending``. The run was started from a working copy of the configuration that read the final database, since the ECO had written none, and the committed configuration now reads the same files.

Flat timing of both levels
--------------------------

``make own-timing`` read the routed netlists of lane-eco-6 and top-route-4 with the sign-off run's parasitics, one session a mode and corner. Two faults of the script were found on its first run and fixed: it looked for the parasitics under the corner names (``slow.spef``) where sign-off writes ``SS.spef``, and it read the SDC without ``clock_tree_built``, so the port budgets counted from time zero and gave hold -339.8 ps on every input. The summary (``build/own/capture_report.txt``):

::

   mode   corner clock        setup WNS    setup TNS   hold WNS     hold TNS
   func   slow   core_clk         -25.9       -577.0      -65.8     -36535.1
   func   fast   core_clk         129.5          0.0      -31.9     -12600.5
   lane  placement  corner  flops    setup     hold  insertion   skew
   0     u_lane0    slow      392    722.4     70.3      150.0   32.4
   0     u_lane0    fast      392    752.3     94.6       91.1   19.9

Every lane and placement gives the same capture figures. core_clk has 456.0 ps of insertion and 127.9 ps of skew across the hierarchy at SS (77.4 ps at FF), over the 100 ps limit, which also accounts for the flat hold misses that neither level shows alone. The forwarded clock has 150.0 ps of insertion at SS, over the 140 ps limit, of which the partition's ECO accounts for about 25 ps (see above). ``make own-slvt`` on the same netlists counted 9,016 SLVT cells of 156,203 (5.8%, against 35%).

The final stage of this run ran with the fillers of commit 8d0b32a. The sign-off run then finished with ``SIGNOFF FAIL fecrx_final (not signed off): 22 passed; failed: structure, crossings, drc, lvs, slack, clocks, electrical, record``. DRC found 773 markers of M6.W.2 (M6 wider than 640 nm across its direction) and 153 of V7.M7.EN.1 at the supply via stacks from M5 to M8, whose M6 and M7 pads run 1.5 um under each M8 strap; the deck ran on 160 of the die's 799 windows. The record check had no row for the working copy's name. Levels, goals, mutants, constrained and sdc passed, and static IR drop was 1.31% at 127.9 mW against the top's 2.5% share.

The scan-shift simulation of the top's chains 16 to 19 on the final netlist (``scripts/scan_shift_top.sh``) passed, with 294 bits compared on each chain and no mismatch.

Timing ECO on the routed top (eco-trial-2)
------------------------------------------

The ECO stage stopped on GRT-0116 in top-route-4. The second trial let the incremental global route finish with congestion (``-allow_congestion``), on the same final database. Repair resized 34 cells and added 2 hold buffers, and hold at SS went from -10.9 to +5.1 ps in the ECO's own timing. The detailed router then read 386,864 guides, one set for every net, not only for the 1,273 rerouted ones, and judged the existing wires against them:

::

   [WARNING GRT-0115] Global routing finished with congestion.
   [INFO DRT-0157] Number of guides:     386864
       Completing 20% with 0 violations.
       Completing 30% with 772352 violations.
       elapsed time = 00:05:34, memory = 26885.36 (MB).

The first pass of the original route had 6,059 violations at the same point. The run was stopped at 27 GB, since it was rerouting the whole top. The ECO stage stays out of ``make signoff``, and the change was not kept. Setup and hold are instead repaired with margins before detailed routing (next record).

Clock feed of the partitions and the top's repair margins (top-grt-6)
--------------------------------------------------------------------

Sign-off of top-route-4 put the partitions' ``core_clk`` pins 96 ps earlier than the clock tree stage had (197 against 293 ps at SS on ``u_lane2``), so the hierarchy was balanced to a partition that was late only in the estimate. The long nets that feed the four pins from the trunk and branch buffers route on M6 and M7, while the stage estimated clock wires as M5. The final database of top-route-4 was read with each clock wire layer and then with the sign-off parasitics (SS, mean arrival):

::

   clock wires   partition pins   top registers
   M4                306.6 ps         487.3 ps
   M5                286.2 ps         473.3 ps
   M6                252.3 ps         464.6 ps
   M7                236.7 ps         446.7 ps
   extracted         225.5 ps         441.5 ps

The clock tree stage now balances and repairs with M7 clock wires. The global route's own estimate still gives the partition pins about 40 ps late, so hold from the partitions' outputs reads better than it is there. The 664 registers with less than 100 ps of hold slack behind the partitions get 40 ps more hold uncertainty for the hold repair at global route. The same stage repairs slew with a 20% margin, with ``scan_en`` freed from case analysis, since its tree had kept the wires that routing lengthened (415 ps at the ``txb_out`` scan enables), and setup with a 20 ps margin. A first trial (top-grt-5) stopped in repair, since freeing ``test_mode`` as well asked for a buffer ahead of the ring stage's clock mux, which repair must not change (RSZ-3006). ``test_mode`` keeps its case analysis.

The same trial also carried the three layout fixes of this round. Each of the 1,572 lane data and reset inputs gets a BUFx2 in the three rows between the die edge and its partition pin, the M5 to M8 supply stacks take at most six rows of cuts and an M7 pad 11 nm past the end cuts, and the ring stage's reset synchronizer joins the ring stage's fence.

.. list-table::
   :header-rows: 1

   * - figure at global route, after repair
     - top-route-4
     - top-grt-6
   * - setup WNS at SS
     - -25.8 ps
     - -4.6 ps
   * - hold WNS at SS
     - +15.5 ps
     - +30.0 ps
   * - hold WNS at FF
     - +4.9 ps
     - +6.7 ps
   * - top registers and partition registers at SS, clock tree stage
     - 474.5 and 474.3 ps (M5 wires)
     - 394.5 and 398.3 ps (M7 wires)
   * - overflow
     - 0
     - 0

Well taps at the top
--------------------

The lvs check's wells item of the top reported 492 n-wells without a tap, all inside the partitions (for example 403.572, 37.386 um in ``u_lane3``). The partition passes the same item on its own. The project's check ``make own-wells`` (``scripts/well_taps.py``) merges the n-wells of the whole GDS hierarchy and looks for a tap cell in each. On the final GDS of top-route-4 it found 2,059 n-wells and 12,230 taps, every well with a tap. The partitions place ``TAPCELL_ASAP7_75t_L`` and the top ``TAPCELL_ASAP7_75t_R``. On a copy of that GDS with every tap cell deleted it failed, with 2,141 of 2,141 n-wells untapped. The command's item counts the n-wells inside a hardened partition but not the taps placed there, while its own note says that the partition is not checked inside, so the item stays open as a fault of the command and ``make own-wells`` stands in for it.

Full sign-off from a clean checkout (signoff-1)
-----------------------------------------------

``make signoff`` ran on a clean clone of commit a37b892, with 6 threads for the partition, 8 for the top and 12 for the top's detailed routing. Its first attempt wrote the partition's views from the placed database. make chose the newest partition stage when it started, before any stage existed, and ``make lane-eco lane-views`` ran as one make. The abstract then held 0 drawn shapes in its edge band, against 1,951 from the routed database. Each step of ``make signoff`` now runs as a make of its own, and the views were written again from the ECO database before the top started.

The partition rebuilt to the same figures as lane-eco-6 (150,580 um of wire, setup +3.2 ps, hold +8.5 ps) and gave ``SIGNOFF PASS fecrx_lane: 26 passed``, with lock not applicable in the clone. The top's global route matched the trial top-grt-6 to the tenth of a picosecond, and its detailed route ended with 0 violations after 31 passes (53 min, 26 GB, 518,629 um of wire). Its sign-off run ended with:

::

   FAIL  ir           fail drop/VSS: 4.2831 % (at most 2.5), 30 mV at lane2_sym_123_buffer (286.281, 0.54)
   FAIL  drc          pending/* nothing fails under the pending row fecrx:drc: remove the row
                      fail setup/func/SS: -0.025614 ns, dec3_ready to u_link3.out_fields[111]$_DFFE_PP_/D; 87 of 23479 endpoints miss
                      fail hold/func/FF: -0.001256 ns, u_link2.skid_fields[192]$_DFFE_PP_/QN to u_link2.out_fields[173]$_DFFE_PP_/SI
                      fail hold/shift/FF: -0.013954 ns, scan_in[5] to u_lane1/scan_in[1]; 5 of 31908 endpoints miss
                      fail slew/func/SS: 90 pins over; worst u_link2.out_fields[6]$_DFFE_PP_/SE 0.3483 ns (at most 0.32)
                      fail slew/func/TT: 82.528 ps (at most 60), scan_lockup_0/CLK; 1 of 9946 pins over
                      fail wells: 492 n-wells reach no tap (fill every row): 403.572,37.386 um ...
   SIGNOFF FAIL fecrx (not signed off): 22 passed; failed: ir, drc; open: lvs, slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - sign-off figure of the top
     - top-route-4
     - signoff-1
   * - setup WNS at SS
     - -45.0 ps, 78 endpoints
     - -25.6 ps, 87 endpoints
   * - hold WNS at SS and FF (func)
     - -10.9 and -4.1 ps
     - +18.3 and -1.3 ps
   * - pins over the slew limit at SS
     - 1,237
     - 90
   * - ports without a buffer
     - 1,572
     - 0
   * - clock-pin slew at TT
     - 181.9 ps (ring reset synchronizer)
     - 82.5 ps (scan lockup latch)
   * - DRC markers beyond the stock classes
     - 926
     - 0
   * - static IR drop, VDD and VSS
     - 1.31% (worst rail)
     - 1.14% and 4.28%
   * - core_clk skew across the hierarchy at SS (flat)
     - 127.9 ps
     - 124.9 ps
   * - flat core_clk hold at SS and FF
     - -65.8 and -31.9 ps
     - +15.5 and -1.3 ps

The new VSS drop sits in the three rows under the partitions, where the 1,572 lane port buffers switch with the lane data. Those rows get their supply only along their M1 and M2 rails from the channels 114 um apart, since the top's M5 straps stop at the partitions' halo and no M8 strap lies over the rows. VDD has its bumps nearer the south edge and stays at 1.14%. The DRC row is clean on the 160 windows that the deck drew, and the pending row is removed.

``make signoff`` then stopped after the top's verdict, because the recipe's shell ended on the failing command, so the own checks did not run. With that fixed (commit 47edc5a), ``make own-checks`` ran in the same clone on the same results. The four-state simulation, the scan shift of every chain of both levels, the SLVT share (5.6% of 160,362 cells) and ``make own-wells`` (2,059 n-wells, each with a tap) passed. Flat timing and the capture report failed on the figures in ``signoff/pending``. The floorplan check failed on the partition's 59.5% utilization and then skipped the top, since its two steps ran as separate recipe lines. That target now runs both and fails at the end, and the top's check, run by hand on the same database, passed its 20 checks.

A second ``signoff run`` of the top on the same results, with ``--record`` and the configuration and pending list of commit 44bdc1a, wrote the top's row in ``runs/signoff.csv`` and ended with ``SIGNOFF FAIL fecrx (not signed off): 23 passed; failed: record; open: ir, lvs, slack, clocks, electrical``. Its record item failed only on the pending row for the missing record, which is now removed.
