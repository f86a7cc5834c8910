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
