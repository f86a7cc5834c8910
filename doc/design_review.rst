Design review
=============

The plan was checked against the requirements before design work began, by working concrete cases through it and recomputing its budgets. Each row below gives a case that failed, its severity, the fix that the design now carries, and the test or run that shows the fix. Rows R10 to R12 come from a second reading of the plan, and their fixes are in the Interface specification. Row R13 comes from a reading of a later change to the link against its rules.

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
