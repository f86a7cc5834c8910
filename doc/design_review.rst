Design review
=============

The plan was checked against the requirements before design work began, by working concrete cases through it and recomputing its budgets. Each row below gives a case that failed, its severity, the fix that the design now carries, and the test or run that shows the fix. Rows R10 to R12 come from a second reading of the plan, and their fixes are in the Interface specification. Row R13 comes from a reading of a later change to the link against its rules. Rows J1 to J12 come from the review of the release 1.1 plan, which redesigns the ``core_clk`` trees, and from a reading of its first clock-tree change against the requirements. Rows J15 to J20 come from a reading of the top's own ``core_clk`` tree (run top-cts-24) against the requirements and the plan.

The test names are runs of the top-level testbench (``+test=NAME``). R6 and R8 are covered by layout runs of both levels instead, the capture report and sign-off's ir check, first signed off in run signoff-5.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - De-precoding after the gearbox carried slot 99 of word 27, a padding slot, into the next codeword. Symbol 0 of that codeword was then wrong whenever y[2719] was not 0, which is three codewords in four, and lost its suspect flag when flag[2719] was set. At lock and relock the symbol before the start had been discarded, so the first symbol had no true predecessor.
     - high
     - De-precoding and suspect marking run ahead of the gearbox on the continuous 128-symbol words, carrying symbol 127. After a lane reset the first symbol is suspect.
     - ``test=boundary``, ``test=relock``
   * - R2
     - The lane bus carries Gray-coded decisions. Levels 1 then 2 arrive as 01 then 11, and adding the bus values gives 0, which demaps to 00. The correct (2 + 1) mod 4 = 3 demaps to 10.
     - high
     - Each decision is Gray-decoded to its level (y = {b1, b1 ^ b0}) before de-precoding, and the result is Gray-demapped.
     - ``test=boundary`` (all 16 level pairs), the model's self-test
   * - R3
     - A lane reset between a codeword's last word and its metadata cleared the metadata in flight. The slot was neither readable nor freed, because the abort covered only the codeword in progress and came from a register that the same lane reset cleared. With in-order reads the link stalled until a core reset, and otherwise a slot leaked at each such reset, so that after four of them the lane dropped every codeword.
     - high
     - When a lane reset reaches the core side, the partition pulses ``abort_all``, and the top frees the slot being written and any slot that waits for metadata. The output registers and the abort logic are cleared by the core reset alone. Codewords whose metadata has arrived still leave.
     - ``test=lane_reset``
   * - R4
     - At a chase depth of 5 the list is 50 bits and cannot pass the 40-bit ``decN_chase``. At a depth of 3 the fourth entry had no defined value.
     - medium
     - The link keeps 40 bits at every depth. Beat b carries entries 4b to 4b+3, and 1023 where the list has no entry.
     - ``test=erasure`` (empty entries), the model at the chosen depth
   * - R5
     - The gearbox receives 94.45 symbols a core cycle and emits 100. A codeword that starts at offset 96 cannot leave word 0 without gaps until 3.46 cycles after its first lane word, which needs about three lane words of storage, or a FIFO entry is overwritten.
     - medium
     - Words inside the partition may have empty cycles, and the de-precode carry, the counters and the chase merge advance on valid words only. Only the decoder link must be gapless, and the slot buffer makes it so.
     - ``test=workload`` (``codeword_cycles`` at most 28), ``test=boundary`` (offsets 0, 32, 64 and 96)
   * - R6
     - A forwarded-clock path of RVT cells at SS, an AO22 clock mux (57 ps), a BUFx24 trunk (55 ps) and BUFx16f leaves (40 ps), gives 152 ps, or about 160 ps with the 5% derate, against the 140 ps limit.
     - medium
     - The path is budgeted as 20 ps for the top wire and port buffer, 35 ps for the mux and 75 ps for a two-level tree, 130 ps in all, built from LVT cells, or SLVT where needed.
     - capture report from flat timing at SS and FF for each lane and placement (not yet run on routed netlists); the routed partition alone gives 121.4 ps of insertion and 16.2 ps of skew at SS from its pin (run lane-route-1)
   * - R7
     - With the SRAM slice as wide as the partition, a partition of 3,600 um2 of cells is 100 um wide and leaves a 33.5 um column. Fixing the slices at 102.5 um instead opens channels wider than 12 um as soon as the partition is narrower than 90.5 um.
     - medium
     - The lane pitch is the larger of the partition width plus a 4 to 12 um channel and the slice of two macros and a column of at least 30 um.
     - floorplan check in CI (channels at most 12 um, column at least 30 um)
   * - R8
     - At an estimated 95 to 115 mW on 0.077 mm2, a top fed at one point per bump on a 50 um pitch drops about 2.4%, over a top share of 2.2%, while a partition drops about 0.2% of its 0.8% share.
     - medium
     - The limit is split as 2.5% at the top and 0.5% inside a partition, and each bump is given as source points over its 16 um pad.
     - ``signoff`` ir check at both levels, with the top's bump sources in its configuration; the partition drops 0.29% against its 0.5% share (run lane-route-1), and the top is not yet run
   * - R9
     - A codeword with 40 symbols of class 3 and a cap of 16 gets no erasure. A two-bit threshold that encodes that case as 0 and is applied as ``class >= threshold`` erases all 544 symbols.
     - medium
     - A threshold of 0 means no erasure, and a symbol is erased only when the threshold is not 0 and its class is at or above it.
     - ``test=erasure`` (the cap and one over it for each class, class 3 included)
   * - R10
     - One abort signal had two meanings. A relock must free only the codeword in progress, and a lane reset must also free the completed codeword that still waits for its metadata. With one signal the top either loses a good codeword or attaches metadata to the wrong codeword.
     - high
     - The partition has ``abort_current`` and ``abort_all``, with the same-cycle rules given in the Interface specification.
     - ``test=relock`` (late start while metadata is pending), ``test=lane_reset``
   * - R11
     - The bit order from the demapped PAM4 symbols to ``decN_data`` was undefined. A natural reading swapped the two bits of every pair with unequal bits, and a model written from the same plan would have agreed with it.
     - high
     - The Interface specification fixes the order. A is the first bit and carries RS bit 2i, B carries bit 2i+1, and each RS symbol is sent LSB first, as in IEEE Std 802.3, clauses 120.5.7 and 91.5.2.7.
     - ``test=boundary`` with RS-encoded codewords whose syndromes the bench computes on ``decN_data``, the model's self-test
   * - R12
     - Dropped codewords and alignment errors were counted where no port could read them.
     - medium
     - Registered per-lane event outputs ``decN_drop`` and ``decN_realign`` at the top, fed by the partition's ``realign`` output. There are no internal counters.
     - ``test=overflow``, ``test=relock``
   * - R13
     - Putting the link's 300-bit output and skid registers behind clock gates (for the ``decN_ready`` setup path) was read against the link rules. No functional fault was found. The specification's description of the change said that ``decN_ready`` drove only the gate enables and the link's control registers, but it also reaches the buffer's read decision through the link's room signal, and its load rule for the output register could be read as loading an empty register with no beat.
     - low
     - The description now names the room signal's path and states the load rule as "a beat waits or is taken, and the register is free or ``decN_ready`` is 1".
     - all testbench runs on the gated RTL, coverage and mutants (29 of 30 and 20 of 20), and a cycle-by-cycle comparison of the old and new link over 200,000 random cycles with resets (no mismatch)
   * - J1
     - Moving the partition's capture flops the full 37 ps earlier at FF, by which they trailed the top's mean in shift in 1.0, moves them about 61 ps at SS and takes the shift skew over 100 ps.
     - high
     - The lane clock mux's feed is chosen by the shift skew at SS (the lane registers are centred on the core registers) and the input budget is derived again from flat timing at FF: with release 1.0's 25 ps the capture paths kept +29.7 ps in ``shift`` at FF on top-dev-2, so the budget was 5 ps, for about 9.7 ps of flat hold. Flat timing with the partition's wires joined (run flat-join-2) gave +1.8 ps with 5 ps on top-dev-4, so the budget is 12 ps.
     - flat timing in ``shift`` at SS and FF on the next full build; the partition's shift repair log (1,321 hold buffers with a 10 ps budget on lane-cts-2, 1,102 with 5 ps on lane-dev-1, against the target of 984, which stays open)
   * - J2
     - The 60 ps hold allowance behind the partitions covers the global route's late clock estimate at the partition pins and the view's single clock-to-output arc. With 40 ps, flat timing failed those paths by 12.6 ps at SS (signoff-3).
     - medium
     - Both parts were measured on top-dev-1 (24.5 and 12.8 ps at FF), and 40 ps failed flat hold at FF by 4.0 ps on top-dev-2, so the gap was taken as about 44 ps and the allowance set to 52 ps. Those flat figures lacked the partition's side of every boundary net. Joined (run flat-join-2), the routed top's view reads these paths within 3.1 ps of flat timing at FF and the global route's estimate up to 18.7 ps better, so the allowance is 20 ps. The top's hold buffers are given by stage and cause.
     - flat hold at SS and FF in both modes
   * - J3
     - Removing the delay buffers alone leaves the clock power at about 17.0 mW, and the savings of the named fixes reach about 3.3 mW of logic power.
     - medium
     - The power targets come from the itemised savings: logic power at most 64.5 mW and clock power at most 17.0 mW, with the split gates' clock pins counted.
     - ``make power-table`` on the sign-off runs of both levels
   * - J4
     - A skew target looser than 1.0's would give back margin.
     - medium
     - Skew stays at or under 73.9 ps in ``func`` and 82.0 ps in ``shift`` at SS.
     - flat timing
   * - J5
     - The partition's clock-stage insertion is a pre-route figure, and 313.8 + 241.8 ps exceeds the flat insertion of 501.4 ps.
     - low
     - The partition's insertion is judged on its routed view and in flat timing.
     - the view's clock tree paths and flat timing
   * - J6
     - Feeding the lane clock mux so that the latest FIFO entry meets the latest core register put the capture flops 54 ps ahead of the earliest core register in ``shift`` (163.6 against 217.9 ps at SS), which would widen the flat shift skew past 82.0 ps.
     - high
     - The mux is fed from the net that centres the lane registers on the core registers (commit c7aeb22).
     - the partition's clock stage (``clknet_1_1__leaf_core_clk``, 96.8 ps, target 105.9 ps) and flat timing in ``shift``
   * - J7
     - Splitting the partition's gates added 154 gates that clock every cycle, and the tree builder still built a subtree below each copy (557 buffers below gates against 417), about 0.3 mW more clock power a partition. The gearbox banks are written one word in four.
     - medium
     - The partition's gates are not split.
     - the partition's clock stage and its power on the next sign-off run
   * - J8
     - The top's scan chains are ordered before the gates are split, so 2,224 of 9,940 scan links pass between copies of one gate that the tree clocks apart, and their scan inputs draw hold buffers.
     - medium
     - Splitting ahead of the chains made the free registers' tree 23 ps later and the skew 79 ps (trial top-cts-17), so the split stays at the clock stage. The cost is listed with the hold buffers.
     - the top's hold buffers by stage on the next full build
   * - J9
     - An SRAM fed from a tree net up to 50 ps ahead of the registers can lead at its pin by only about 38 ps after its buffer and wire, against the 50 ps hold of its inputs.
     - low
     - The SRAMs are fed from a net 60 to 120 ps ahead, and 50 ps only where no net comes that early.
     - the SRAM input hold buffers of the next build
   * - J10
     - The limit of three gates a net counted only the gates that the feed moved. Counting the gates that the builder put there too left 415 of 468 gates unfed (trial top-cts-16).
     - low
     - The limit counts the gates added, since the builder sized each leaf for its own gates.
     - trials top-cts-15 and top-cts-16
   * - J11
     - The leaf balancing divided by the number of buffered leaves of the previous pass, which is 0 when every such leaf shared its driver.
     - low
     - The step is kept when no leaf was measured.
     - the clock stage of every build
   * - J12
     - The specification and integration notes gave the -25 ps budget and 1,839 shift hold buffers after the budget had changed.
     - low
     - Both documents give the current budget, -12 ps since commit 2e6421a.
     - reading of both documents
   * - J13
     - The leaf balancing judges arrivals on an M7 estimate of the clock wires, which on the routed top of top-dev-3 was 10 to 20 ps late in the middle of the die and 8 to 13 ps early at its ends, so the routed tail is about 25 ps later than the balance saw and a clock-stage skew cannot stand for the flat skew.
     - high
     - The top's tree is built by the flow's own script from one tap a lane slice, so no clock net is longer than its cluster's limit, and the flat skew is still judged on routed builds only.
     - flat timing of top-dev-4 (47.8 ps in func and 78.0 ps in shift, 60.6 and 73.1 ps with the partition's wires joined) and of top-dev-5 on lane-dev-3 (54.1 and 63.8 ps joined)
   * - J14
     - The partition's shift hold buffers on the lane data pins also delay the functional capture path, so each one removed narrows the capture window's hold side: 737 fewer took it from +170.2 to +122.5 ps at SS.
     - medium
     - Closed in release 1.1 (run signoff-8), at +613.9 and +170.4 ps at SS and +704.4 and +145.1 ps at FF. The hold side came from 1.0's shift hold buffers on every lane pin, 1,839 with the -25 ps budget. Delay cells on the lane pins to 163 ps of hold by ``repair_timing -hold`` gave 19.5 ps of hold for 41.5 ps of setup at SS and could not hold both sides at both corners (lane-capture-1), since each pin lacked a different amount. The partition's capture stage sizes one cell for each pin from eleven candidates against floors that carry 1.0's flat window into the partition (lane-capture-2, 391 cells). With the shift repair at 398 delay cells, the flat window is +613.9 and +170.4 ps at SS and +704.4 and +145.1 ps at FF, against 1.0's +598.9 and +170.2, +696.6 and +137.8 ps. The hold side at SS has only 0.2 ps over 1.0's (top-capture-1).
     - flat timing and the capture report on top-dev-3 and top-dev-5; flat timing on top-capture-1
   * - J15
     - A lead of the top's registers 10 ps ahead of the partitions' mean, meant to centre them in the partitions' ``shift`` spread, costs the top's port paths about 8.6 ps in flat timing, which takes its port reference from every ``core_clk`` register of both levels (86% in the partitions) while the top's sign-off and repair take it from the top's own. ``dec1_ready`` to ``u_buffer1.sram_addr[5]`` would go from +2.9 to about -16 ps at SS.
     - high
     - The lead is dropped, and the two sides are balanced on their means.
     - flat timing of top-dev-4
   * - J16
     - The root balance moves a side by about 24 ps a BUFx4 and aims at the mean of the SS and FF gaps, so the two sides can end 12 ps apart.
     - medium
     - One BUFx2 at the root of the early side trims the gap, and is kept only if it brings the sides nearer.
     - the clock stage's log of top-dev-4
   * - J17
     - Clusters chosen by count load a branch of eight ICGx8DC copies with 46 fF of clock pins, about 65 ps of slew at SS on its BUFx12 against the 60 ps limit, and 58 ps of delay against 36 ps for a branch of four leaves.
     - medium
     - Leaves, branches and column trunks are limited by their loads' input capacitance (7.5, 24 and 10 fF).
     - sign-off's slew check on top-dev-4
   * - J18
     - The gate feed's limit of three gates more on a net lets a light net take three ICGx8DC (17 fF), which makes its own registers about 21 ps later than the feed aimed for.
     - medium
     - A net takes at most 6 fF of re-fed gates.
     - the clock stage of top-dev-4
   * - J19
     - The own tree saves no clock power: about 163 delay buffers more than the tree builder's tree (0.66 mW at 4.0 uW each) against about 51 tree buffers fewer.
     - medium
     - The leaves are balanced to the top's own mean, not the partitions' later one, which took 248 delay buffers. Clock power is measured on top-dev-4.
     - sign-off's power on top-dev-4
   * - J20
     - The specification said that every gated register is six cells from the root and that no register ends more than 40 um from its leaf, while the gate feed moves gates to other levels and a gate of up to 32 registers is not checked for span.
     - low
     - Both statements are reworded, and the count of far registers is read from the clock stage's log.
     - reading of the specification
