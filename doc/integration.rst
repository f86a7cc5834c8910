Milkwort-FECRX integration notes
================================

Milkwort-FECRX is one port's receive-side PAM4 FEC front end, and the switch places one ``fecrx`` for each of its 64 ports. Each instance sits between the port's four lane DSPs to the south and its four RS decoders to the north. The crossbar's transmit bus for the port passes through it from north to south, and the configuration ring passes through it from west to east. You place it as a hard macro with its own power mesh on M8 and M9. Its ports and their behaviour are defined in the Interface specification, and this guide covers what you need in order to place, power, clock, reset, test and time it.

Release 1.1 is signed off at both levels (run signoff-8, commit 55789fe), and the figures in this guide are those of release 1.1 unless a table names another run. Release 1.0 (run signoff-5, commit af01db4) is signed off too, but flat timing of its results with the wires joined across the partition pins (run flat-join-1, commit 34c11b1) gives setup -19.6 ps at SS and ``core_clk`` skew of 104.2 ps in ``func`` and 112.4 ps in ``shift``, over the 100 ps limit.

Placement
---------

The die is 464.624 by 166.860 um. It follows from the partition's measured outline and the SRAM slice, as derived in the design specification. Inside ``fecrx`` the lane partition ``fecrx_lane`` (106.056 by 70.740 um) is placed four times in R0 along the south edge, 2.304 um above the die edge, and partition N lies directly under the DSP of lane N.

.. list-table::
   :header-rows: 1

   * - instance
     - carries
     - origin (um)
   * - ``u_lane0``
     - lane 0
     - 8.064, 2.304
   * - ``u_lane1``
     - lane 1
     - 122.208, 2.304
   * - ``u_lane2``
     - lane 2
     - 236.400, 2.304
   * - ``u_lane3``
     - lane 3
     - 350.544, 2.304

The capture window is defined at the block's pins, so the route from each DSP must keep its forwarded clock and data matched up to those pins. Inside each partition, every lane data pin but one has a delay cell of its own, sized so that the pin holds release 1.0's window on both sides at SS and FF; the partition's timing views include them.

Pin plan
--------

.. figure:: fecrx_pins.png

   Signal pins of ``fecrx`` by group, with the number of pins and their layer, drawn from the top's abstract over the placed partitions and SRAMs (``make top-pin-image``).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - neighbour
   * - south
     - M5
     - ``laneN_fclk``, ``laneN_rst_n``, ``laneN_sym``, ``laneN_flag`` and ``laneN_start`` under partition N, 394 a lane
     - lane DSPs
   * - south
     - M7
     - ``txb_out``, 528 pins across the whole width
     - transmit bus towards the lanes
   * - north
     - M5
     - ``decN_*`` over lane N, 305 a lane, and ``core_clk`` and ``core_rst_n`` at the centre
     - decoders, core clock and reset
   * - north
     - M7
     - ``txb_in``, 528 pins across the whole width
     - crossbar
   * - west
     - M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``test_mode``, ``scan_en``, ``scan_in``
     - previous port of the ring, test controller
   * - east
     - M4
     - ``ring_out``, ``scan_out``
     - next port of the ring, test controller

Every signal pin is drawn at its layer's minimum width. Transmit bit k has the same x position at the north and south edges, so the bus continues straight through the block. The supply pins ``VDD`` and ``VSS`` are the M9 straps of the mesh.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

No routing layer is left free over the block. Its signals use M1 to M7, and the power mesh covers M8 and M9 with straps 1.6 um wide, alternating between ``VDD`` and ``VSS`` every 4 um. The abstract blocks every layer that the block occupies, so you route other nets around it.

Power
-----

The block takes its supply at bumps over its own M9 straps. Each rail has a bump every 50 um in both axes, with the first ``VDD`` bump at (25, 25) um and the ``VSS`` bumps offset by half a pitch in both axes, at (50, 50) um and every 50 um from there. That gives 27 bumps a rail. The drop analysis takes each bump as a 16 um pad that feeds the M9 straps under it, so you must place the bumps at those points or feed the M9 straps at least as densely.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - supply structure
   * - ``fecrx``
     - M1, M2
     - standard-cell rails along every row
   * - ``fecrx``
     - M5
     - straps 0.12 um wide on a 5.4 um pitch, and on a 2.7 um pitch over the SRAMs for their M4 supply rails
   * - ``fecrx``
     - M8, M9
     - mesh of 1.6 um straps on an 8 um pitch for each rail, with via stacks down to M5
   * - ``fecrx``
     - M8
     - one pair over the three rows under the partitions (``VSS`` 0.36 um, ``VDD`` 0.2 um wide), fed from every M9 strap, for the lane port buffers there
   * - ``fecrx_lane``
     - M1 to M5
     - own grid, with its supply pins on M5, which the top reaches by via stacks from M8

The static drop limit is 3% of the supply on each rail for the whole block. It is split as 0.5% inside a partition and 2.5% at the top, since the partition is fed at its M5 pins, which sit at the top's drop. The power figures count each SRAM at 7.2 mW (57.7 mW for the eight): sign-off adds the requirements' estimate of 4 mW a macro to the 3.21 mW that the SRAM's own Liberty gives at the workload, because the SRAM has no characterised model. The IR drop is therefore figured with more SRAM power than the requirements' 4 mW.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - measured
     - run, commit
   * - ``fecrx_lane``
     - 0.5%
     - 0.29% at 10.4 mW
     - signoff-8, 55789fe
   * - ``fecrx``
     - 2.5%
     - ``VDD`` 1.31%, ``VSS`` 1.41% at the partition pins, at 121.7 mW
     - signoff-8, 55789fe

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source and pin
     - frequency
     - budget inside the block
   * - ``core_clk``
     - switch core PLL, north edge at the centre
     - 1.125 GHz, and up to 100 MHz in scan shift
     - insertion at most 600 ps and skew at most 100 ps across both levels (250 and 40 ps inside a partition, 350 and 60 ps at the top)
   * - ``lane0_fclk`` to ``lane3_fclk``
     - forwarded by each lane's DSP with its data, south edge at the centre of partition N
     - 830.08 MHz +/-100 ppm, timed at a period of 1.2045 ns
     - insertion at most 140 ps to the lane's capture flops, and skew at most 35 ps among them, in every placement
   * - ``ring_clk``
     - configuration ring, west edge
     - 200 MHz
     - no limit of its own

The lane clocks are asynchronous to ``core_clk``, to ``ring_clk`` and to each other. The constraints add 25 ps of setup and 10 ps of hold uncertainty on ``core_clk`` and ``ring_clk``, and 30 and 10 ps on each lane clock. Each forwarded clock must run whenever its lane carries data, and also while any reset that clears its lane is asserted. A stopped lane clock stops its lane alone. When it runs again, the lane carries on with its stream as if it had not stopped.

.. list-table::
   :header-rows: 1

   * - clock figure
     - limit
     - measured, flat timing
     - run, commit
   * - ``core_clk`` insertion and skew across the hierarchy, over every register and latch
     - 600 and 100 ps
     - 382.8 and 64.4 ps in ``func`` and 388.8 and 70.4 ps in ``shift`` at SS, 242.2 and 48.7 ps in ``func`` and 260.6 and 67.1 ps in ``shift`` at FF, with the wires joined across the partition pins
     - signoff-8, 55789fe
   * - forwarded-clock insertion and skew, every lane and placement
     - 140 and 35 ps
     - 123.4 and 13.9 ps at SS, 81.4 and 12.7 ps at FF
     - signoff-8, 55789fe

Resets
------

The three kinds of reset are independent and active low. Each is asynchronous and enters every domain that it clears through a two-stage synchronizer. You may assert any of them at any time, also in mid-traffic, and release them in any order.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length, with these clocks running
   * - ``core_rst_n``
     - the core logic, every lane's core side and every lane FIFO
     - 40 ns, with ``core_clk`` and every ``laneN_fclk``
   * - ``laneN_rst_n``
     - lane N's capture, FIFO and core side
     - 40 ns, with ``laneN_fclk`` and ``core_clk``
   * - ``ring_rst_n``
     - the ring stage
     - 160 ns, with ``ring_clk``

After power-up, assert all resets together with the clocks running and release them once the minimum lengths have passed. A lane accepts input again within 16 ``laneN_fclk`` cycles after the later of its own and the core reset's release, and then locks on the first valid start field. The decoder link accepts ``decN_ready`` from the first cycle after the core reset ends.

Scan
----

The block has 20 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. To enter test mode, you hold ``test_mode`` at 1 for the whole test, which puts every register on ``core_clk`` through the clock muxes. The lane and ring clock pins then carry no clock. ``scan_en`` at 1 shifts each chain by one bit a cycle at up to 100 MHz, and ``scan_en`` at 0 gives a capture cycle. Outside test mode ``scan_out`` is 0 and ``scan_in`` is ignored. Each chain inverts along its length, because the kit's scan flop has only an inverted output.

.. list-table::
   :header-rows: 1

   * - chains
     - registers
     - length
     - run
   * - 4N
     - lane N's ``laneN_fclk`` registers
     - 1,976
     - signoff-8
   * - 4N+1 to 4N+3
     - lane N's core registers
     - 1,119, 1,120 and 1,120
     - signoff-8
   * - 16 to 19
     - the top's registers
     - 2,514, 2,477, 2,477 and 2,477, with one lockup latch in chain 16 ahead of the ring stage
     - signoff-8

Timing constraints
------------------

Each level has one SDC per mode, and both are part of the hand-off.

.. list-table::
   :header-rows: 1

   * - mode
     - pin settings
     - clocks
     - use it for
   * - ``func``
     - ``test_mode`` and ``scan_en`` at 0 by case analysis
     - ``core_clk``, the four lane clocks, ``ring_clk``
     - every functional timing run, and the capture report
   * - ``shift``
     - ``test_mode`` at 1 by case analysis, ``scan_en`` timed as a port
     - ``core_clk`` at 10 ns
     - scan shift and capture at up to 100 MHz

The constraints take every input as driven by a BUFx4_ASAP7_75t_R and every output as loaded with 5 fF. If your drivers or loads differ, you should time the block again with your own. Each timing exception carries its reason in the SDC.

The SDCs source the sign-off environment's SDC procedures (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``. That procedure names the register whose clock arrival is nearest the mean as the ``-reference_pin`` of each core and ring budget, so the budgets below count from the mean clock arrival inside the block. Outside that environment you must supply an equivalent procedure.

Port budgets of ``fecrx``
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - budget outside the block in ``func``
   * - ``laneN_sym``, ``laneN_flag``, ``laneN_start``
     - ``laneN_fclk`` at its pin
     - data changes 170 to 430 ps after the rising edge and is captured on the next rising edge
   * - ``decN_*`` outputs
     - mean ``core_clk`` arrival
     - output delay 400 ps, minimum 0
   * - ``decN_ready``
     - mean ``core_clk`` arrival
     - input delay 400 ps, minimum 0
   * - ``txb_in``
     - mean ``core_clk`` arrival
     - input delay 490 ps, minimum 0
   * - ``txb_out``
     - mean ``core_clk`` arrival
     - output delay 355 ps, minimum 0
   * - ``ring_in``, ``ring_out``
     - mean ``ring_clk`` arrival
     - 2.0 ns each way, minimum 0
   * - ``scan_in``, ``scan_out``
     - mean ``core_clk`` arrival
     - input delay 250 ps and output delay 500 ps, minimum 0
   * - ``core_rst_n``, ``ring_rst_n``
     - asynchronous
     - wire bounded to one period of the fastest clock that the reset clears (888.9 ps and 5.0 ns), no hold check
   * - ``laneN_rst_n``
     - asynchronous
     - wire to the partition pin bounded to 888.9 ps, no hold check

In ``shift`` every port except the clock pins has 3.0 ns each way against the mean ``core_clk`` arrival, with a minimum of 0. Neither mode relies on the neighbour for hold, since every minimum delay is 0.

Budgets at the partition's pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition is timed alone against these budgets, and the top is built to meet them.

.. list-table::
   :header-rows: 1

   * - pins of ``fecrx_lane``
     - reference
     - budget outside the partition in ``func``
   * - ``lane_sym``, ``lane_flag``, ``lane_start``
     - ``lane_fclk`` at its pin
     - data changes 160 to 440 ps after the edge, the block's window widened by 10 ps on each side for the mismatch of the top's clock and data paths
   * - ``core_rst``, ``scan_in``
     - mean ``core_clk`` arrival
     - input delay 300 ps, minimum 0
   * - ``word_*``, ``meta_*``, ``abort_*``, ``realign``, ``scan_out``
     - mean ``core_clk`` arrival
     - output delay 550 ps, minimum 0
   * - ``lane_rst_n``
     - asynchronous
     - wire to the synchronizers bounded to 888.9 ps, no hold check

In ``shift`` the partition's ports have 3.0 ns each way, with a minimum of 0, except the lane data pins (``lane_sym``, ``lane_flag``, ``lane_start``), whose minimum is -12 ps. The partition's timing model has no ``shift`` arc for those pins, so that budget, met inside the partition, stands in for the hold check that the top cannot make. The FIFO words and reset bridge cross between ``lane_fclk`` and ``core_clk`` with one core period (888.9 ps) of data path in each direction and no hold check. Each FIFO Gray pointer path is bounded to 400 ps, because the FIFO refuses a word at +100 ppm if the two pointers' round trip reaches 947 ps. If you time the block again, keep both bounds.

Hand-off views
--------------

``make handoff RUN=NAME`` writes every view into ``build/handoff``, a folder for each level, from the final databases and from the sign-off runs of the same build. It fails when a view is missing, and when any file that the sign-off runs read has changed since. Its ``MANIFEST`` gives the run name, the commit and whether the tree was clean, the sign-off verdict of each level, and the sha256 and origin of every file.

.. list-table::
   :header-rows: 1

   * - view
     - ``fecrx_lane``
     - ``fecrx``
     - how it is made
   * - GDS
     - ``fecrx_lane.gds``
     - ``fecrx.gds``, with the four partitions merged
     - ``make lane-eco`` and ``make top-eco``, the top's timing ECO on its routed database
   * - LEF abstract
     - ``fecrx_lane.lef``, the one that the top was built with
     - ``fecrx.lef``
     - ``make lane-views`` and ``make top-views``
   * - Liberty timing model
     - ``fecrx_lane_slow.lib``, ``_typ.lib``, ``_fast.lib`` for SS, TT and FF
     - ``fecrx_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``make lane-views`` and ``make top-views``, one corner a session
   * - netlist
     - ``fecrx_lane.v``
     - ``fecrx.v``, which instantiates ``fecrx_lane``
     - the sign-off run, from the final database without physical-only cells
   * - SPEF
     - ``fecrx_lane_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - ``fecrx_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the sign-off run's extraction. The kit has one set of extraction rules, so the three files of a level are the same extraction under three names, with one checksum in the release notes
   * - SDC
     - ``fecrx_lane_func.sdc``, ``fecrx_lane_shift.sdc``
     - ``fecrx_func.sdc``, ``fecrx_shift.sdc``
     - committed with the design

Each timing model is written in a session with one corner loaded, from a copy of the functional SDC without ``set_driving_cell``, so that no arc carries the driving cell's delay. The partition's model joins two extractions for each corner. Its scan pins carry the arcs of the shift mode and every other pin those of the functional mode, because the functional mode holds the scan pins off by case analysis. The top's functional SDC therefore declares the paths through the partitions' scan pins false. The top's model is functional alone, so its scan pins have no arcs. The partition's abstract blocks M1 to M5 except for a 1 um band along its edges, where it carries the drawn shapes widened by one spacing, so that the top can reach its M5 edge pins without breaking the wide-metal spacing.

The partition's abstract and timing models are also committed under ``views/fecrx_lane``, and the sign-off run of the partition fails if they differ from those just built. ``make lane-model`` refreshes them from the build.

The capture report gives the setup and hold slack against the lane window, and the forwarded clock's insertion and skew, for every lane, placement and corner. ``make capture-report RUN=NAME`` writes it from flat timing of both levels' final netlists with their sign-off parasitics at SS and FF.

Known limits
------------

- The partition's timing model gives each output the clock-to-output of the latest internal clock path (206.2 ps of the 167.5 to 206.2 ps at SS in release 1.0). On the routed top of run top-dev-4 the top's own timing with the model read the hold of the 2,660 endpoints behind the partitions within 3.1 ps of flat timing at FF, while the global route's estimate read them up to 18.7 ps better. The top's flow therefore repairs those paths with 20 ps of extra hold uncertainty at global route. Release 1.0 used 52 ps, set from flat timing that lacked the partition's side of the boundary nets.
- The partition's timing model has no ``shift`` arc for the lane data pins, so the top's own timing leaves them untimed in ``shift``. The partition meets their hold against a -12 ps budget, and flat timing of both levels times them.
- The transmit bus leaves M7 north of the partitions and jogs on M2, M4 and M6 under them, which the design specification shows to cost nothing.
- The SRAM has only a typical timing view. Its arcs are derated by 10% at all corners, and slack on SRAM paths and the SRAMs' 7.2 mW each are estimates until a characterised model is available.
