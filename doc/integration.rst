Milkwort-FECRX integration notes
================================

Milkwort-FECRX is one port's receive-side PAM4 FEC front end, and the switch places one ``fecrx`` for each of its 64 ports. Each instance sits between the port's four lane DSPs to the south and its four RS decoders to the north. The crossbar's transmit bus for the port passes through it from north to south, and the configuration ring passes through it from west to east. You connect it as a hard macro with its own power mesh on M8 and M9. Its ports and their behaviour are defined in the Interface specification, and this page covers what you need in order to place, clock, reset and time it.

Placement
---------

Inside ``fecrx`` the lane partition ``fecrx_lane`` is placed four times, as ``u_lane0`` to ``u_lane3`` from west to east. All four stand in R0 along the south edge, 2 um above the die edge, and partition N lies directly under the DSP of lane N. The capture window is defined at the block's pins, so the route from each DSP must keep its forwarded clock and data matched up to those pins.

The die is 464.624 by 166.860 um. It follows from the partition's measured outline of 106.056 by 70.740 um and the SRAM slice, as derived in the design specification.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - neighbour
   * - south
     - ``laneN_fclk``, ``laneN_rst_n``, ``laneN_sym``, ``laneN_flag``, ``laneN_start`` under partition N, and ``txb_out``
     - lane DSPs, and the transmit bus towards the lanes
   * - north
     - ``decN_*`` over lane N, ``txb_in``, and ``core_clk`` and ``core_rst_n`` at the centre
     - decoders, crossbar, core clock and reset
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``test_mode``, ``scan_en``, ``scan_in``
     - previous port of the ring, test controller
   * - east
     - ``ring_out``, ``scan_out``
     - next port of the ring, test controller

Transmit bit k has the same x position at the north and south edges, so the bus continues straight through the block. Its pins are on M7. The other pins are on M5 at the north and south edges and on M4 at the west and east edges.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - relation
   * - ``core_clk``
     - switch core PLL
     - 1.125 GHz, and up to 100 MHz in scan shift
     - the reference for the decoder links, the transmit bus and scan
   * - ``lane0_fclk`` to ``lane3_fclk``
     - forwarded by each lane's DSP with its data
     - 830.08 MHz +/-100 ppm
     - asynchronous to ``core_clk`` and to each other
   * - ``ring_clk``
     - configuration ring
     - 200 MHz
     - asynchronous

Each forwarded clock must run whenever its lane carries data, and also while any reset that clears its lane is asserted. A stopped lane clock stops its lane alone. The core clock insertion inside the block is at most 600 ps, and the skew across its registers at most 100 ps.

Resets
------

The three kinds of reset are independent and active low. You may assert any of them at any time, also in mid-traffic, and release them in any order. Each must stay low for its minimum length from the Interface specification, with each clock that it clears running. The core reset and the lane resets both clear the lane FIFOs, so ``laneN_fclk`` must run during a core reset as well as during a lane reset.

After power-up, assert all resets together with the clocks running and release them once the minimum lengths have passed. A lane accepts input again within 16 ``laneN_fclk`` cycles after the later of its own and the core reset's release, and then locks on the first valid start field. The decoder link accepts ``decN_ready`` from the first cycle after the core reset ends.

Modes and constraints
---------------------

.. list-table::
   :header-rows: 1

   * - mode
     - pin settings
     - clocks
     - port budgets
   * - ``func``
     - ``test_mode`` and ``scan_en`` at 0
     - ``core_clk``, the four lane clocks, ``ring_clk``
     - as listed under Neighbours
   * - ``shift``
     - ``test_mode`` at 1
     - ``core_clk`` at 10 ns
     - 3.0 ns on all ports

Each level has one SDC per mode, and both are part of the hand-off. Each timing exception in them carries its reason. All inputs are taken as driven by a BUFx4_ASAP7_75t_R, and all outputs as loaded with 5 fF. If your drivers or loads differ, time the block again with your own.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - neighbour
     - what the block expects
   * - lane DSP N
     - A lane word on every rising edge of ``laneN_fclk``, with data that changes between 170 and 430 ps after that edge at the block's pins and is held until the next edge. The forwarded clock runs without a gap and within 100 ppm of 830.08 MHz. Start fields follow the Interface specification.
   * - decoder N
     - A valid/ready link on ``core_clk``. The decoder's input path may take 400 ps of the cycle after the block's outputs, and ``decN_ready`` must arrive within 400 ps of the clock edge. To avoid dropped codewords the decoder must take one codeword every 28.8 cycles on average, which is about 97% of cycles. The four slots of each lane absorb a stall of a few codewords. ``decN_drop`` and ``decN_realign`` pulse once an event whatever ``decN_ready`` does, and the block counts neither.
   * - crossbar
     - ``txb_in`` arriving at most 490 ps after the ``core_clk`` edge. ``txb_out`` is the same bus two cycles later, leaves 355 ps for the next stage, and is not reset.
   * - ring
     - ``ring_in`` from the previous port's ``ring_out``, with 2.0 ns on each side of the block. ``ring_out`` follows ``ring_in`` one ``ring_clk`` cycle later and is 0 during the ring reset. The block does not decode the ring.
   * - test controller
     - ``test_mode`` held static, 1 for scan and 0 otherwise, and 20 chains shifted at up to 100 MHz on ``core_clk``. The build's scan report gives the chain lengths.

Hand-off views
--------------

The Makefile builds these views from a clean checkout, with ``make lane-views`` for the partition and ``make top-views`` for the top.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - corners or modes
   * - GDS
     - ``fecrx``, with the four partitions
     - 
   * - LEF abstract
     - ``fecrx_lane`` and ``fecrx``
     - 
   * - Liberty timing model
     - ``fecrx_lane`` and ``fecrx``
     - SS, TT and FF
   * - final netlist
     - ``fecrx_lane`` and ``fecrx``
     - 
   * - SPEF
     - ``fecrx_lane`` and ``fecrx``
     - one extraction, since the kit has one set of RC rules
   * - SDC
     - ``fecrx_lane`` and ``fecrx``
     - ``func`` and ``shift``
   * - capture report
     - each lane and placement, from flat timing
     - SS and FF

The partition's timing model for each corner joins two extractions. Its scan pins carry the arcs of the shift mode and every other pin those of the functional mode, because the functional mode holds the scan pins off by case analysis. The top's functional SDC therefore declares the paths through the partitions' scan pins false. The partition's abstract blocks M1 to M5 except for a 1 um band along its edges, where it carries the drawn shapes widened by one spacing, so that you can reach its M5 edge pins without breaking the wide-metal spacing.

The SRAM has only a typical timing view. Its arcs are therefore derated by 10% at all corners, and figures on SRAM paths are estimates until a characterised model is available.

Open items
----------

The open items, each with its figure, stand in ``signoff/pending`` and in the README. Figures on SRAM paths rest on the SRAM's typical-only view and are estimates.
