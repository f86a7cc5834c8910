Milkwort-FECRX design specification
===================================

Milkwort-FECRX is the receive-side FEC front end of one 800G switch port. It takes the four PAM4 lanes of the port from their DSPs on the south edge, undoes the 1/(1+D) mod 4 precoding, realigns each lane to RS(544,514) codewords of 10-bit symbols and grades each RS symbol. Each codeword then goes to its decoder on the north edge with its erasure flags and chase list. The block also carries the crossbar's 528-bit transmit bus from north to south and one stage of the configuration ring from west to east. It is built in ASAP7 for a 1.125 GHz core clock. Timing closes at SS (0.63 V, 100 C) with 5% OCV, and hold closes at FF as well.

The design has two levels. The lane partition ``fecrx_lane`` (25,748 cells at synthesis, against the customer's estimate of about 24,000) is hardened once and placed four times as ``u_lane0`` to ``u_lane3``. The top ``fecrx`` (25,774 cells at synthesis, counting its eight SRAMs and the four partitions, against the customer's estimate of about 17,000 cells of its own) holds the four partitions, eight SRAMs, the link outputs, the transmit pipe and the ring stage.

You will find all ports, the bit order of the data, and the outcome wherever two events meet on one resource in the Interface specification. That document is normative. This one describes how the design meets it and derives its sizes and margins.

Rates and throughput
--------------------

Every rising edge of ``laneN_fclk`` delivers one lane word of 128 PAM4 symbols. A codeword is 544 RS symbols of 5 PAM4 symbols each, so it spans 2720 PAM4 symbols, which is 21.25 lane words (21.25 x 128 = 2720). On the core side a word holds 20 RS symbols (100 PAM4 symbols), and a codeword takes 28 words. Words 0 to 26 are full and word 27 holds the last 4 RS symbols.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - lane clock at +100 ppm
     - 830.08 MHz x 1.0001
     - 830.16 MHz, period 1.2045 ns (rounded down)
   * - lane bit rate
     - 256 bits x 830.08 MHz
     - 212.5 Gb/s
   * - input symbols per core cycle
     - 128 x 830.16 / 1125
     - 94.45
   * - input codeword rate
     - 830.16 MHz x 128 / 2720
     - 39.07 M/s
   * - core cycles per input codeword
     - 2720 / 94.45
     - 28.80
   * - link capacity
     - 1125 MHz / 28
     - 40.18 M/s
   * - headroom of the link
     - 40.18 / 39.07 - 1
     - 2.8%

A backlogged link is therefore about 97% busy at the fastest input. The workload run measures the mean number of core cycles between codewords on a backlogged link, and the limit is 28.

Inside the partition, words may be followed by empty cycles. A codeword that starts at offset 96 of a lane word brings only 32 symbols in its first lane word, and it could leave its 28 core words back to back only 3.46 core cycles after that word arrived. Sending every codeword without gaps would need about three lane words of extra storage, so the partition does not do it. Each unit in it advances on valid words only, and the slot buffer at the top makes the decoder link gapless.

Lane partition
--------------

Data flows from south to north through the partition.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
     - cells
     - area (um2)
   * - ``lane_capture``
     - ``lane_fclk``
     - 392-bit capture register (256 decision bits, 128 flags, 8 start bits) in a band along the south edge
     - 784
     - 142.9
   * - ``lane_fifo``
     - ``lane_fclk`` to ``core_clk``
     - four entries of 392 bits with Gray-coded pointers, each entry written through a ``clock_gate``
     - 5,488
     - 846.2
   * - ``lane_deprecode``
     - ``core_clk``
     - Gray decode of each decision, ``(y[n] + y[n-1]) mod 4`` with symbol 127 and its flag carried to the next word, Gray demap and suspect marking
     - 1,500
     - 145.7
   * - ``lane_gearbox``
     - ``core_clk``
     - realigns the de-precoded 128-symbol words to 100-symbol words, with each codeword starting a word, and counts 2720 symbols a codeword once locked
     - 12,726
     - 1,593.9
   * - ``lane_classify``
     - ``core_clk``
     - suspect count and class of each RS symbol, the codeword's counts of class 1 or more, 2 or more and 3, and the erasure threshold at its end
     - 1,059
     - 131.6
   * - ``lane_chase``
     - ``core_clk``
     - the K least reliable positions of each word in a pipeline, then a one-cycle merge into the codeword's sorted list
     - 3,947
     - 484.4
   * - output registers
     - ``core_clk``
     - all outputs of the partition, along its north edge, together with the abort and realign logic
     - 1,487
     - 183.8
   * - ``lane_reset``
     - all
     - reset synchronizers and the reset bridge between ``lane_fclk`` and ``core_clk``
     - 25
     - 3.9
   * - ``clock_mux``
     - ``lane_fclk``, ``core_clk``
     - puts the ``lane_fclk`` registers on ``core_clk`` when ``test_mode`` is 1
     - 2
     - 0.2

The FIFO has four entries and needs no full flag, because the core side does not hold back a word. The write side writes while it counts at most four entries used, and it counts an entry free once the read pointer has passed the lane-side synchronizer. A write is therefore refused only while the read side is in reset, in test mode, where both sides run on ``core_clk``, or when the read pointer comes back late. At the fastest input (+100 ppm, 1204.5 ps) the read of word k must reach the lane-side synchronizer's first stage three lane cycles after word k is written, so that word k + 5 finds four entries used. The write pointer waits up to one core cycle for the first synchronizer edge and two more for the second stage and the read, so the two pointer paths, each with its clock-to-output delay and setup, must take less than 3 x (1204.5 - 888.9) = 947 ps together. The constraints bound each pointer path to 400 ps, which leaves 147 ps for clock skew inside each domain, and flat timing reports the round trip of every placement. A refused word is discarded.

De-precoding runs ahead of the gearbox on the continuous lane stream. The symbol before the first symbol of a codeword is therefore always the one received before it, also at lock and relock. Placing it after the gearbox would carry a padding slot of word 27 into the next codeword.

The chase key is the 3-bit suspect count. Because a list entry beats a newer candidate of equal count, the merge compares keys alone and needs no position compare. The merge of each word needs the result for the previous word, so it is fixed at one core cycle. ``CHASE_DEPTH`` (K) was planned at 4 and may be set from 3 to 5 after trial synthesis. It is 3, the depth that synthesized nearest the planned size. It changes the partition's area but not its throughput, and the decoder link carries 40 chase bits at any depth.

The output registers and the abort logic are cleared by ``core_rst`` alone. A lane reset therefore cannot clear the ``abort_all`` pulse that it causes.

The cells and area of each unit come from ``make unit-cost`` at commit 8998920, with ``CHASE_DEPTH`` at 3. The target synthesizes the partition with its flow's settings but keeps every module. The units then add up to 27,018 cells and 3,532.5 um2. The flow's flat synthesis gives 25,748 cells and 3,425.6 um2, 7% above the customer's estimate. The flat netlist has 1,270 fewer cells, nearly all of them inverters (1,400 fewer, against 280 more buffers). The flops that the flow maps to (DFFHQNx1) have only an inverted output, and flat synthesis folds the inverter after a flop into the logic that it drives, which it cannot do across the port of a kept module.

Top level
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - cells
     - area (um2)
   * - ``lane_buffer`` (four)
     - two ``sram_64x256`` wrappers of fakeram7_64x256 on one address, with the write side and the read side
     - 17,169
     - 2,762.1
   * - link output, ``lane_link`` (four)
     - registered ``decN_*`` outputs with a skid register, the erase flags, the chase entries by beat, and the ``decN_drop`` and ``decN_realign`` pulses
     - 6,376
     - 1,031.9
   * - ``tx_pipe``
     - ``txb_in`` to ``txb_out`` through two ``core_clk`` register stages with no reset
     - 2,112
     - 354.1
   * - ``ring_stage``
     - one ``ring_clk`` register stage from ``ring_in`` to ``ring_out``, cleared by ``ring_rst_n``
     - 117
     - 18.4
   * - ``synchronizer``
     - the ``core_rst_n`` synchronizer
     - 4
     - 0.7
   * - glue
     - the five core reset registers (one for each partition and one for the top) with their inverters, and a tie cell with four buffers on ``scan_out[19:16]`` before scan stitching
     - 16
     - 2.2
   * - fakeram7_64x256 (eight)
     - the SRAM macros of the four ``lane_buffer`` instances
     - 8
     - 12,139.3

Row r of a codeword slot holds core word 2r in SRAM A and word 2r+1 in SRAM B, 240 of the 256 bits (200 data and 40 class bits). A codeword uses 14 rows, and four slots of 16 rows fill the 64 rows of the macro.

The write side holds each even word and writes the 480-bit pair with the odd word that follows. A slot is taken at the first word of a codeword. When no slot is free at that point, the whole codeword is dropped. ``abort_current`` frees the slot being written, and ``abort_all`` also frees each slot that waits for metadata.

A slot becomes readable once its last row and its metadata are in. Writes win the SRAM port, and reads take the other cycles into a two-row read queue. Since a row holds two words, writes come at most in alternate cycles, and a backlogged link needs one row in two cycles. At the fastest input the writes take 14 cycles in 28.8 and the reads 14 in 28, so the SRAMs are busy in 98.6% of cycles. The queue covers the cycles in which a write displaces a read.

The link output computes ``decN_erase`` from the class and the stored threshold, and it sends chase entries 4b to 4b+3 on beat b with 1023 where the list has none. At depth 3 the whole list goes out on beat 0, which carries 1023 in entry 3.

Each link clocks its 300-bit output register and its 300-bit skid register through separate ``clock_gate`` instances. The output register loads when a beat waits in the skid register or is taken from the buffer, and the register is free or ``decN_ready`` is 1. The skid register loads when a beat is taken while the output register holds. Because ``decN_ready`` arrives 400 ps into the cycle, it drives these two gate enables, the link's control registers and, through the link's room signal, the buffer's read decision, not the load enables of 600 flops through a buffer tree.

The cells and area of the top's units come from the same run of ``make unit-cost`` as those of the partition, and a unit with four instances is given for all four. The units add up to 25,794 standard cells and 4,169.5 um2. The flow's flat synthesis gives 25,774 cells, which are 25,762 standard cells (4,152.7 um2), the eight SRAMs and the four partitions. The two differ by 32 cells. Flat synthesis removes the fourth chase entry, which is always empty at depth 3, from each link's output and skid registers (80 flops), because a kept ``lane_link`` cannot see that those bits are constant. Its other logic comes out 71 cells larger.

The top has about 1.5 times the customer's estimate of 17,000 cells because it consists mostly of registers. Its flat netlist has 9,945 flops and 5,662 inverters, nearly all of them on flop outputs. Each ``lane_buffer`` holds 1,627 flops, mainly the 480-bit staging of an even and an odd word and the 960-bit two-row read queue. Each link holds 584, which are its two 300-bit registers and four control flops less the empty chase entry. The transmit pipe holds the 528-bit bus in two stages, which are 1,056 flops and with their inverters 2,112 cells.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period in ``func``
     - period in ``shift``
     - setup / hold uncertainty
   * - ``core_clk``
     - switch core PLL, north edge at the centre
     - 0.8889 ns
     - 10 ns
     - 25 / 10 ps
   * - ``lane0_fclk`` to ``lane3_fclk``
     - each lane's DSP, south edge under its partition
     - 1.2045 ns
     - not defined
     - 30 / 10 ps
   * - ``ring_clk``
     - configuration ring, west edge
     - 5.0 ns
     - not defined
     - 25 / 10 ps

The lane clocks are asynchronous to ``core_clk``, to ``ring_clk`` and to each other. Their period is taken at +100 ppm.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks in the SDC
   * - ``func``
     - 0 by case analysis
     - 0 by case analysis
     - all six
   * - ``shift``
     - 1 by case analysis
     - timed as a port
     - ``core_clk`` alone

A ``clock_mux`` wrapper in each partition and one at the ring stage put all registers on ``core_clk`` when ``test_mode`` is 1. That is why the shift SDC defines ``core_clk`` alone.

The clock crossings are the lane FIFO pointers and data, the reset synchronizers and the reset bridge. Each is constrained by ``set_max_delay -ignore_clock_latency`` at one core period (0.8889 ns) together with ``set_false_path -hold``. A FIFO entry is read at least two core cycles after it was written, so the bound on its data is loose. The two Gray pointer paths are bounded to 400 ps each instead, so that their round trip stays under the 947 ps derived for the FIFO.

Resets
------

All flops have synchronous resets, because no ASAP7 scan flop has an asynchronous one. Each reset port is asynchronous and enters each domain that it clears through a two-stage synchronizer. The behaviour at the ports is defined in the Interface specification.

.. list-table::
   :header-rows: 1

   * - reset
     - longest chain that it must clear
     - chain length
     - minimum length
   * - ``core_rst_n``
     - core synchronizer (3 core cycles), bridge into ``lane_fclk`` and FIFO write side (4 lane cycles), bridge back, FIFO read side and pipeline (4 core cycles)
     - 11.0 ns
     - 40 ns (32 cycles of ``laneN_fclk``)
   * - ``laneN_rst_n``
     - lane synchronizer and FIFO write side (4 lane cycles), bridge into ``core_clk``, FIFO read side and ``abort_all`` (4 core cycles)
     - 8.4 ns
     - 40 ns (32 cycles of ``laneN_fclk``)
   * - ``ring_rst_n``
     - ring synchronizer and the stage (4 ring cycles)
     - 20 ns
     - 160 ns (32 cycles of ``ring_clk``)

Each chain counts one extra cycle for the asynchronous edge at each synchronizer. The minimum is 32 cycles of the slowest clock that the reset clears, which is more than three times the longest chain. At -100 ppm, 32 lane cycles are 38.6 ns, so 40 ns covers the whole tolerance. Each clock that a reset clears must run while the reset is asserted.

A lane FIFO is held in reset on both sides until both ``laneN_rst_n`` and ``core_rst_n`` are released and synchronized, so its pointers cannot disagree.

Floorplan
---------

The partitions stand in a row along the south edge, lane 0 at the west, each under its DSP, 2.3 um above the die edge and in R0. All four placements are therefore the same layout at the same height, and only the top's wiring to the lane pins differs between lanes.

The sizes follow from the partition's cell area. Its utilization is the cell area of the synthesized, scan-inserted netlist over the core area at the floorplan, before clock trees and repair, as in ORFS's core utilization. The 3,800 um2 below is an estimate made before synthesis, and you should replace it, and the sizes derived from it, by the area measured after the first placement. The die width and height are therefore estimates too.

.. list-table::
   :header-rows: 1

   * - size
     - derivation
     - value
   * - partition area
     - 3,800 um2 / 0.54
     - 7,037 um2
   * - partition width and height
     - 3:2 rectangle, sqrt(7,037 x 1.5) and width / 1.5
     - 102.7 x 68.5 um
   * - SRAM macro
     - fakeram7_64x256
     - 33.25 x 46.8 um
   * - smallest SRAM slice
     - 2 x 33.25 um + a 30 um column
     - 96.5 um
   * - lane pitch
     - the larger of the partition width plus a 4 to 12 um channel, and the slice
     - 106.7 um with a 4 um channel
   * - staging column
     - pitch - 2 x 33.25 um
     - 40.2 um
   * - die width
     - 4 x pitch
     - 427 um (459 um with 12 um channels)
   * - die height
     - sum of the bands below
     - 165 um

At the estimate the partition sets the pitch, and the slice only takes over if the partition falls below 92.5 um wide. The channel between partitions is at most 12 um wide, and half a channel is left at the west and east ends.

.. list-table::
   :header-rows: 1

   * - band, from the south
     - height
     - contents
   * - edge gap
     - 2.3 um
     - lane pins, and three rows of lane port buffers above a row that is left out
   * - partitions
     - 68.5 um
     - capture band and forwarded-clock tree along the south edge, FIFO above it, core pipeline, output registers along the north edge
   * - transmit row
     - 12 um
     - second ``tx_pipe`` register row
   * - SRAM band
     - 46.8 um
     - SRAM A at the west of each slice, mirrored so that its pins face east, SRAM B at the east in R0 with its pins facing west, and the staging column between them
   * - link band
     - 35 um
     - each lane's link registers over its slice, the ``core_clk`` root and the ring stage at the centre, and the first ``tx_pipe`` row along the north edge

The bands add up to 164.3 um.

The transmit-bus pins are on M7. The other pins are on M5 at the north and south edges and on M4 at the west and east edges.

.. list-table::
   :header-rows: 1

   * - edge
     - top-level ports
     - partition ports
   * - south
     - lane ports of each lane under its partition (394 a lane), ``txb_out``
     - ``lane_fclk``, ``lane_rst_n``, ``lane_sym``, ``lane_flag``, ``lane_start``, with ``lane_fclk`` at the centre
   * - north
     - ``decN_*`` over each lane (305 a lane), ``txb_in``, ``core_clk`` and ``core_rst_n`` at the centre
     - all outputs, ``core_clk`` at the centre, ``core_rst``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``test_mode``, ``scan_en``, ``scan_in``
     -
   * - east
     - ``ring_out``, ``scan_out``
     -

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - supply
   * - ``fecrx_lane``
     - M1 to M5
     - grid up to M5, supply pins on M5
   * - ``fecrx``
     - M1 to M7
     - mesh on M8 and M9, M5 straps over the SRAMs for their M4 supply pins, via stacks down to the partitions' M5 pins
   * - fakeram7_64x256
     - blocks M1 to M4
     - M4 stripes across the macro

Transmit bit k has the same x at both edges, and the 528 bits are spread over the die width on M7, the only vertical routing layer that is free over both the SRAMs and the partitions. At 427 um that is one bit in 0.81 um, or about one M7 track in 12 (0.064 um pitch), so the bus takes under a tenth of M7 and leaves the rest for the via stacks and the lanes' staging. The top cannot place buffers over a partition, so the last stage drives about 75 um of M7 to its south pin unbuffered. With the kit's M7 resistance and capacitance that wire adds about 5 ps.

The router is free to take the bus off M7 where M7 is not needed. Over the partitions it stays on M7, 20.0 mm of its 20.6 mm there. North of the partitions, between the first register row and the second, it takes mostly M3 (18.8 mm) and M5 (9.8 mm) through the channels and staging columns, and only 3.6 mm of M7, and in the three rows under the partitions it jogs 5.3 mm on the horizontal layers M2, M4 and M6 to reach its pins (``scripts/bus_layers.py`` on the routed top of run signoff-1). That costs nothing that the design needs. The top routed with no overflow and no violation, the lane inputs under the partitions run mostly on the vertical layers M5 and M3 (2.3 of their 2.6 mm there) beside the bus's horizontal jogs, and the bus's worst setup slack at SS is 87.2 ps from ``txb_in`` and 121.3 ps between and after its register rows (flat timing of run signoff-1). The global router offers layer ranges for all signal nets and for clock nets only, so holding the bus alone to M6 and M7 would need a rule that the tool does not give.

Clocking plan
-------------

Each lane's capture flops sit in a band along the partition's south edge, next to their pins, and are fed by a short forwarded-clock path. Its budget at SS with the 5% derate is given below. The clock mux and the tree use LVT cells, or SLVT where needed.

.. list-table::
   :header-rows: 1

   * - stage
     - budget
   * - top wire and port buffer
     - 20 ps
   * - ``clock_mux``
     - 35 ps
   * - two-level tree to the capture flops
     - 75 ps
   * - insertion
     - 130 ps, against the 140 ps limit
   * - skew among a lane's capture flops
     - at most 35 ps

The data pins change between 170 and 430 ps after the launching edge at the pins and are captured on the next edge. With insertion L, data path delay D, and the 30 ps setup and 10 ps hold uncertainty, the capture flop must meet D_max + t_setup <= 744.5 ps + L and D_min >= L + t_hold - 160 ps. Setup has more than 600 ps to spare, so each data input is delayed by about the tree's insertion. The hold margin then stays near 160 ps less the hold time at both corners, whatever the insertion.

The FIFO entries are clocked through their clock gates, so each has a gate and one more buffer between the trunk and its clock pin than a capture flop has. They are 1,568 of the 1,976 ``lane_fclk`` registers and set the mean arrival to which sign-off holds every capture flop, within 5% of the period (60.2 ps). Their trees are kept short for that reason, and no capture flop is delayed to meet the limit.

At the top, every lane input passes one port buffer in the three rows between the die edge and its partition, right under its pin. The core's bottom row, whose rail lies on the core's edge, is removed, because the M5 straps end at the core and cannot drop a via onto that rail. The forwarded clock's buffer is an LVT BUFx4 and the data and reset buffers are BUFx2, so data and clock gain about the same delay before the partition pins.

The ``core_clk`` pin is at the centre of the north edge, and its root is in the link band. The top's tree drives the four partitions' ``core_clk`` pins at the centres of their north edges and the top's registers. The partition pins are fed by a BUFx24 trunk at the port, a BUFx24 split above the middle of the partition row and one BUFx16f branch above each pair of partitions.

Most of the top's registers sit behind clock gates: the lane buffers' staging, metadata and read-queue registers and the links' output and skid registers, 8,632 of 9,907. Before the tree is built, every gate of more than 32 registers is split into copies of at most 32 registers within 20 um, each placed at its cluster and sharing the gate's clock, enable and scan enable, and gates of more than 20 registers are ICGx8DC cells. The scan chains are ordered before the split, so a chain can pass between copies of one gate.

The top's ``core_clk`` tree is built by the flow's own script, not by the tree builder. Each lane slice's registers lie between its two SRAMs above its partition, so the tree has one column for each slice, with its tap above the middle of the partition. The four taps hang on a trunk of equal branches: a BUFx24 spine between the middle slices and a BUFx24 between each pair of slices, 114 um and 57 um from their loads. Below its tap a column has three levels of clusters, each buffer at the centre of its loads. The clusters are limited by the input capacitance of their loads, because a clock gate's clock pin takes 2.1 fF (ICGx4) or 5.7 fF (ICGx8DC) against 0.5 to 0.8 fF for a register or a leaf buffer.

.. list-table::
   :header-rows: 1

   * - level
     - loads
     - cell
   * - leaf
     - registers, at most 7.5 fF within 24 um (width and height added)
     - BUFx4 up to 4 fF, BUFx8 above
   * - branch
     - leaves and clock gates, at most 12 fF within 40 um
     - BUFx12
   * - column trunk
     - branches, at most 5 fF within 100 um
     - BUFx16f

A free register is therefore six cells from the root, and a gated register has its gate in place of a leaf. A gate's delay to its registers differs from a leaf's with its number of registers, so each gate is then fed from the tree net that brings its registers to the free registers' mean, and a net takes at most 6 fF of such gates. The tree builder's own tree, used up to release 1.0 and in the first builds of release 1.1, reached the slices at the die's ends over nets of about 80 um from branch points near the middle slices, and clocked their registers about 30 ps after the rest.

The top's side and the partitions' side are balanced by LVT BUFx4 buffers at the root of the early side, on the mean of the gaps at SS and FF, and trimmed by one BUFx2 where that brings the two sides nearer. Every leaf more than 10 ps ahead of the top's own mean register arrival, taken once the root is in line, is then delayed to it by LVT BUFx4 delay buffers, and a leaf later than that is left as it is. The balance and the trim then run once more.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` segment
     - insertion
     - skew
   * - inside a partition, pin to registers
     - 250 ps
     - 40 ps
   * - top, pin to partition pins and to the top's registers
     - 350 ps
     - 60 ps against the partitions' mean arrival
   * - across the hierarchy
     - 600 ps
     - 100 ps

The skew across the hierarchy is read over every register and latch that ``core_clk`` clocks in both levels, in each mode, at SS. The eight SRAMs are not counted, because the top clocks them about 60 ps ahead of the registers on purpose, for the 50 ps hold time of their inputs, and their lead is reported beside the figure. In ``shift`` the ring stage's registers take ``core_clk`` through their clock mux, after the mux and the ring tree, so the mux's ``core_clk`` input is fed from the tree net that brings them in line with the other registers.

Clock insertion and skew, of ``core_clk`` and of the forwarded clocks, are clock-tree figures read without the 5% OCV derate, which applies to the setup and hold checks, including the capture window's.

At the top, a register more than 40 um from the cell that drives its clock, a leaf buffer or a clock gate, gets a clock buffer of its own beside it, fed from the nearest tree net that arrives between 50 ps before the leaf target and 5 ps after it, and the leaves are balanced again afterwards. The clock stage's log gives their number. Each scan lockup latch is clocked the same way.

The port budgets leave this much of the cycle inside the block.

.. list-table::
   :header-rows: 1

   * - ports
     - outside
     - left inside for setup
   * - ``decN_*`` out, ``decN_ready`` in
     - 400 ps
     - 464 ps
   * - ``txb_in``
     - 490 ps
     - 374 ps
   * - ``txb_out``
     - 355 ps
     - 509 ps
   * - ``ring_in``, ``ring_out``
     - 2.0 ns
     - 2.975 ns
   * - all ports in ``shift``
     - 3.0 ns
     - 6.975 ns

In ``shift`` the reset ports are tester inputs like the others, timed against ``core_clk``, while each partition's own constraints treat ``lane_rst_n`` as asynchronous and give its view no hold arc. The top's flow therefore cannot see the hold of a lane reset at the partition's synchronizer, which flat timing found 4.6 ps short at FF (run signoff-2). Each ``laneN_rst_n`` port buffer is therefore followed by two more BUFx2 cells in the rows under the partition, which add about 20 ps at FF.

The partition's own ``shift`` constraints give its lane data pins (``lane_sym``, ``lane_flag`` and ``lane_start``) a minimum input delay of -12 ps against its mean ``core_clk`` arrival. In ``shift`` those pins reach only the capture flops, which take ``core_clk`` through the lane clock mux, and the partition's view carries no ``shift`` arc for them, so the top's flow cannot see their hold either. In flat timing the tester reference is the register at the mean arrival of both levels, and the budget is derived from flat timing in ``shift`` at FF. With a 5 ps budget the capture paths of ``u_lane0`` kept +1.8 ps at the worst on the top of run top-dev-4 and those of the eastern partitions about 12.5 ps, since the top's clock reaches the western partitions about 10 ps later at FF, so 12 ps leaves about 8.8 ps. The lane clock mux's ``core_clk`` input is fed from the partition's tree net that centres the lane registers, from the earliest capture flop to the latest FIFO entry, on the core registers at SS.

The SRAM has a single typical timing view, so its arcs are derated by 10% at all corners in place of the 5% of the characterised cells. Slack on SRAM paths is an estimate until a characterised model is available.

Power grid and IR drop
----------------------

The static drop limit is 3% per rail for the whole block. The partition is fed at its M5 supply pins, which sit at the top's drop, so the two drops add. The limit is therefore split as 0.5% inside a partition and 2.5% at the top.

The top is fed from bumps on a 50 um pitch for each rail. Each bump is given to the drop analysis as source points over its 16 um pad on the M9 straps. A single point per bump concentrates the current in a few vias and, at the estimated power, gives about 2.4% at the top, nearly the whole share.

The lane port buffers in the three rows under each partition switch with the lane data, 393 of them a lane. The top grid's M5 straps reach these rows only as stubs between the core's edge and the partitions' halo, so one M8 pair runs across the die over them, VSS 0.36 um and VDD 0.2 um wide, fed from every M9 strap it crosses and dropping a via stack onto each stub. The mesh's own M8 straps start 0.8 um higher to leave room for the pair.

Each SRAM is taken at 7.2 mW, 57.7 mW for the eight, which is the 3.21 mW that its Liberty gives at the workload plus the requirements' estimate of 4 mW that sign-off adds to each macro. It is an estimate until a characterised SRAM model is available, and the IR drop is figured with more SRAM power than the requirements' 4 mW. The whole block is estimated at 95 to 115 mW on about 0.07 mm2 (427 x 165 um), or 1.35 to 1.65 W/mm2. Both figures are estimates to be replaced by the power from the workload run on the final netlist.

Scan
----

All flops are scan flops. ASAP7's scan flop has only an inverted output, so each chain inverts along its length.

.. list-table::
   :header-rows: 1

   * - chains
     - registers
     - clock tree in ``shift``
   * - 4N
     - lane N's ``lane_fclk`` registers
     - the lane clock tree through its ``clock_mux``
   * - 4N+1 to 4N+3
     - lane N's core registers
     - ``core_clk``
   * - 16 to 19
     - the top's registers
     - ``core_clk``, and the ring stage's tree through its ``clock_mux``

A chain stays on one clock tree and has a lockup latch wherever it must change trees. No chain ends on the first stage of a synchronizer. Chain 4N is the longest of a lane, since the FIFO entries and the capture register alone hold 1,960 bits, and the three core chains are balanced. ``scan_in`` is gated by ``test_mode``, and ``scan_out`` is held at 0 in ``func``. Clock gates are ICGx1 cells behind the ``clock_gate`` wrapper, with SE on ``scan_en``, so gated registers shift too. At the top the layout splits and resizes them as described under Clocking plan.

At the top, ``scan_en`` is a tree of its own, built once the scan flops exist. The enable pins are split into clusters of at most 24 pins within 30 um, each driven by a BUFx4 at its centre, and those buffers are grouped the same way by BUFx8, BUFx12 and BUFx16f cells up to the port buffer. Each lockup latch gets a clock buffer beside it, fed from the nearest tree net that arrives with its launching flop's clock.

Verification
------------

The specification and the reference model come before the RTL. The model is written in Python and turns lane symbol streams into decoder-link beats. Its self-test fixes the bit order with RS-encoded codewords, whose 30 syndromes must be zero on the model's ``decN_data``.

The self-checking top-level testbench is written from the Interface specification by an engineer other than the RTL's author. It compares each decoder beat, drop and realign pulse with what it predicts, and each run checks ``txb_out`` against ``txb_in`` two cycles earlier.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives and checks
   * - ``test=workload``
     - all four lanes at +100 ppm, each decoder stalled long enough to fill two slots and then drained. It prints ``FIGURE codeword_cycles``, the mean core cycles between ``decN_first`` beats while the link is backlogged (limit 28), and gives the activity for power.
   * - ``test=boundary``
     - y[2719] not 0 and flag[2719] set at every codeword boundary, all 16 level pairs, start offsets 0, 32, 64 and 96, and RS-encoded codewords whose syndromes the bench computes on ``decN_data``
   * - ``test=relock``
     - a disagreeing start at a nonzero offset, and a late start while the previous codeword's metadata is pending
   * - ``test=erasure``
     - exactly the cap and one over it for each class, chase ties and empty entries
   * - ``test=overflow``
     - a decoder held off until codewords are dropped, with a slot freed in the cycle of a first word
   * - ``test=lane_reset``
     - a lane reset in each cycle from a codeword's last word to its metadata, then four full codewords buffered again
   * - ``test=core_reset``
     - a core reset in mid-traffic and a transfer in the first cycle after it ends
   * - ``test=ring``
     - the ring delay, and a ring reset alone in mid-traffic
   * - ``test=fifo_reset``
     - each reset at its minimum length in each cycle of a FIFO transfer between clocks
   * - ``test=all_resets``
     - all resets together and alone at its minimum length, from a random start state
   * - ``test=test_mode``
     - ``test_mode`` at 1 with lane input driven from ``core_clk``, so every register runs on ``core_clk``; the lanes must lock and relock, and the ring is checked on ``core_clk``

Each run must also pass on the synthesized and on the final netlists. Mutants are run from the first landing whose testbench passes, and coverage from RTL freeze. A mutant that survives is answered with a better test.

The last timing and slew misses of the routed top are fixed by a scripted ECO on its database (``make top-eco``, part of ``make signoff``). It extracts the routed wires with the kit's rules, as sign-off does, in a session of its own that writes no database, because extraction encodes the wires again as joined paths that sign-off's routing check then rejects. It changes only threshold flavours. In ASAP7 a cell's RVT, LVT and SLVT layouts differ only in their threshold implant, so a swap moves no cell and no wire, and only the GDS changes. In ``func`` the ECO moves the driver of each net with a pin over the slew limit at SS one flavour faster, at most twice, and then repairs setup at SS path by path, trying each cell of the worst path and keeping the swap that gains most, until 5 ps are in hand. A swap that takes hold at FF through the cell below 3 ps, or below what it was, is taken back. Hold at FF is then repaired the same way with swaps to slower flavours, in ``func`` and again in ``shift``. Each swap is listed in ``build/fecrx/eco/swaps_MODE.txt``. Most misses that need a new cell, such as a hold buffer, are repaired before routing instead, and the global route stage repairs the top's scan inputs with 18 ps of hold margin, since scan links lose more hold on the way to the routed top than data paths do. A hold path that still has under 8 ps at FF after the swaps, such as a scan link with no cell to swap, gets RVT BUFx2 delay buffers ahead of its endpoint, one for every 8 ps short of 8 ps, where its functional setup at SS has 60 ps to spare (``flow/fecrx/eco_hold.tcl``). The new cells are legalised with every other cell locked, and only the nets whose pins changed are routed again. A routing ECO of that kind once left 12 to 38 violations after each 40 to 60 minute round, and a trial of this one on run top-dev-2 stopped on a pin without an access point (DRT-1231). On such a stop every signal net is routed again, and if the routing still stops or leaves a violation, the stage writes nothing and lists every pin that keeps its hold, so that the database stays that of the swaps. The stage's last session routes again every net whose V1 cut the router left under 25 nm, corner to corner, from a standard cell's own V1 cut (``flow/fecrx/eco_cut.py``). The kit's technology LEF gives V1 an 18 nm spacing only, while the design rules want 23 nm between two end-capped cuts at a corner (V1.S.2); cuts on the grid stand 25.5 nm apart diagonally. The session blocks V1 5 nm around each such own cut for the reroute, and fails if a pair or a routing violation is left.

The hold repairs of both levels, at the clock stage, in the shift repair and at the top's global route, may use the kit's delay cells HB1xp67 to HB4xp67 (RVT), which the platform keeps out of every other repair. The repair takes HB4xp67, which gives the delay of two or three BUFx2 and takes less power than one at the lane rate (trials lane-hb-1 and top-hb-1). The ECOs' delay buffers stay BUFx2.

The partition's capture stage (``flow/fecrx_lane/capture_repair.tcl``), between the shift repair and the global route, sizes the delay of each lane data pin for its own capture paths. Each pin has a hold and a setup side at SS and at FF, and the stage holds all four above floors that carry release 1.0's flat capture window into the partition's own timing: hold +161.4 and setup +599.2 ps at SS, +131.3 and +688.2 ps at FF (1.0's +170.2, +598.9, +137.8 and +696.6 ps, less what flat timing reads above the partition's own). A pin that clears every floor by 7 ps, the largest change from placement estimate to extraction on lane-hb-2, keeps no cell. Every other pin gets one cell between the pin and its loads, chosen among BUFx2, HB1xp67 and HB2xp67 in SLVT, LVT and RVT and HB3xp67 and HB4xp67 in RVT as the one whose least margin over the four floors is largest, tried again after legalisation if still under 10 ps. The stage fails if a pin is under a floor. On lane-capture-2 it put 391 cells on the 392 pins. A repair by ``repair_timing -hold`` to one margin at one corner cannot hold both sides at both corners, since it puts the same cell on pins that lack very different amounts (lane-capture-1).

Both levels repair slew once more at global route with a fifth of the limit in hand, because the extracted wires run up to a fifth slower than the global route's estimate. At the top the case analysis on ``scan_en`` and ``test_mode`` is lifted for that repair, since repair skips a net under case analysis. The partition's own ECO, on its routed database, splits any buffered net that still ends over the limit into runs of about 30 loads, each driven by a BUFx10, puts a BUFx2 ahead of each pin with less than 9 ps of hold, and routes the partition again.

Sign-off is the installed ``signoff`` command, run on ``fecrx_lane`` and then on ``fecrx``, each with a configuration that includes its locked limits. The project's scripts cover what the command does not measure: a scan-shift simulation of every chain from the block's ports, a four-state simulation in which no control output is unknown after reset, and flat timing of the final netlists across the hierarchy. Flat timing reads each partition's extraction under its instance and the top's extraction with every net that crosses a partition pin joined to the partition's segment of it (``scripts/stitch_spef.py``), since OpenSTA times such a net with the parasitics of its highest segment alone, and it fails when a driver with loads has no parasitics. That flat timing gives the capture report per lane and per placement at SS and FF, the forwarded-clock insertion and skew, the ``core_clk`` insertion and skew across the hierarchy, and the SLVT share (at most 35% of cells). A floorplan check in CI holds the placed design and the flow's settings to the utilization, channel widths, staging column, pin sides, macro orientation, scan chains and routing layers given here.

The scan-shift simulation (``make own-scan``) runs on the sign-off netlists in three ways. The partition's four chains are shifted on its own netlist, and the top's chains 16 to 19 on the top netlist with empty partitions. All 20 chains are then shifted from ``scan_in`` to ``scan_out`` on the top netlist with the partition netlist in each of the four partitions, so that the top's wiring of chains 0 to 15 is covered too. Every chain is first traced back through the netlists. Chain 4N+k must pass through chain k of ``u_laneN``, and its flop and lockup latch counts must equal those of the partition's scan report, or of the top's report for chains 16 to 19. The traced length and inversion parity of each chain are passed to the testbench. It drives four chains a run, so the full block takes five simulations, and you should allow about 25 minutes with two at a time. A copy with one partition's scan input wired to its neighbour's net at the top must fail with mismatches on that chain.

Known limits of the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check of the sign-off command caught 27 of 30 mutants over all modules and 18 of 20 in control logic in the partition, and 29 of 30 and 20 of 20 at the top. Five mutants that survived an earlier draw change nothing that this specification defines at the ports of ``fecrx``, and no test was added for them:

- ``lane_reset`` with the lane reset reaching the FIFO write side only through the bridge, and the lane reset synchronizer's first stage, or the bridge's second stage, stuck at "run". Each moves the release of the write side by a few cycles, but the read side is held until the write side is clean, and input is still accepted within the 16 ``laneN_fclk`` cycles that the Interface specification allows.
- ``lane_classify`` with the class tally saturating at 21 rather than 17. Both are above the cap of 16, so the threshold is the same.
- ``lane_fifo`` with the write pointer advancing on a refused write. A write is refused only while the read side is in reset or in test mode, since the pointer bounds keep the round trip short, and those words are discarded.
- ``fecrx_lane`` with ``abort_all`` held as a level for two cycles rather than a one-cycle pulse. The top frees the same slots in both cases, so only the partition's own port shows the difference, and the bench reaches the partition only through the top.

Other limits of the bench:

- Verilator simulates two states, so the check that no output is unknown after reset is made by the separate four-state simulation.
- Codewords that end within a reset's loss window (about 100 ns before a core reset, or before the metadata of a lane reset) may or may not leave, and the bench accepts either outcome.
- The cycle in which a slot is freed and the drop latency are not checked directly, only their effect on which codewords leave.
- The test-mode run checks that lanes lock and relock within the span of their start words and that no codeword leaves. The specification gives no throughput in test mode, so no codeword content is compared there.
- Lane data is driven 300 ps after the forwarded edge only. The capture window is covered by flat timing, not by simulation.

