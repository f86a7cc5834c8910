Interface specification
=======================

Milkwort-FECRX takes the four PAM4 lanes of one 800G port from their DSPs, realigns each lane to RS(544,514) codewords of 10-bit symbols, marks unreliable symbols, and hands each codeword to its decoder with erasure flags and a chase list. It also carries the crossbar's transmit bus from the north edge to the south edge and one stage of the configuration ring from west to east. This page gives everything that you can see at the ports. The block has no software-visible registers, since the ring is carried and not decoded.

All numbers below are normative. Where two events can meet on one resource, the outcome is given here.

Ports of ``fecrx``
------------------

Lane ports exist once per lane, with ``N`` from 0 to 3. Every input is asynchronous to every clock except the one named in the clock column.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``laneN_fclk``
     - in
     - 1
     - (clock)
     - south
     - forwarded clock of lane N, 830.08 MHz +/-100 ppm
   * - ``laneN_rst_n``
     - in
     - 1
     - async
     - south
     - lane N reset, active low
   * - ``laneN_sym``
     - in
     - 256
     - ``laneN_fclk``
     - south
     - 128 Gray-coded PAM4 decisions
   * - ``laneN_flag``
     - in
     - 128
     - ``laneN_fclk``
     - south
     - low-margin flag of each decision
   * - ``laneN_start``
     - in
     - 8
     - ``laneN_fclk``
     - south
     - codeword start, ``{valid, offset[6:0]}``
   * - ``decN_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - a beat is offered
   * - ``decN_first``
     - out
     - 1
     - ``core_clk``
     - north
     - the beat is beat 0 of a codeword
   * - ``decN_data``
     - out
     - 200
     - ``core_clk``
     - north
     - 20 RS symbols
   * - ``decN_erase``
     - out
     - 20
     - ``core_clk``
     - north
     - erasure flag of each RS symbol
   * - ``decN_class``
     - out
     - 40
     - ``core_clk``
     - north
     - 2-bit reliability class of each RS symbol
   * - ``decN_chase``
     - out
     - 40
     - ``core_clk``
     - north
     - four chase-list entries
   * - ``decN_ready``
     - in
     - 1
     - ``core_clk``
     - north
     - the decoder takes the beat
   * - ``decN_drop``
     - out
     - 1
     - ``core_clk``
     - north
     - pulse: a codeword of lane N was dropped
   * - ``decN_realign``
     - out
     - 1
     - ``core_clk``
     - north
     - pulse: lane N relocked on a disagreeing start
   * - ``core_clk``
     - in
     - 1
     - (clock)
     - north
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``txb_in``
     - in
     - 528
     - ``core_clk``
     - north
     - transmit bus from the crossbar
   * - ``txb_out``
     - out
     - 528
     - ``core_clk``
     - south
     - transmit bus to the lanes
   * - ``ring_clk``
     - in
     - 1
     - (clock)
     - west
     - configuration ring clock, 200 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low
   * - ``ring_in``
     - in
     - 36
     - ``ring_clk``
     - west
     - ring from the previous port
   * - ``ring_out``
     - out
     - 36
     - ``ring_clk``
     - east
     - ring to the next port
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 puts every register on ``core_clk`` for scan
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - west
     - scan shift enable
   * - ``scan_in``
     - in
     - 20
     - ``core_clk``
     - west
     - scan chain inputs, ignored unless ``test_mode`` is 1
   * - ``scan_out``
     - out
     - 20
     - ``core_clk``
     - east
     - scan chain outputs, 0 unless ``test_mode`` is 1

In functional operation ``test_mode`` and ``scan_en`` must be 0.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``core_clk``
     - 0.8889 ns (10 ns in scan shift)
     - none
   * - ``lane0_fclk`` to ``lane3_fclk``
     - 1.2045 ns at +100 ppm
     - asynchronous to ``core_clk`` and to each other
   * - ``ring_clk``
     - 5.0 ns
     - asynchronous

Lane input
----------

Every rising edge of ``laneN_fclk`` carries one input word of 128 PAM4 symbols. There is no valid signal. Symbol 0 is the earliest in time. The data pins change between 170 and 430 ps after the rising edge of ``laneN_fclk`` at the pins, and each word is captured on the next rising edge.

Symbol ``n`` of the word occupies ``laneN_sym[2n+1:2n]`` and ``laneN_flag[n]``. The decision is Gray-coded: the bits ``{b1, b0}`` give the received level ``y = {b1, b1 ^ b0}``, so that levels 0, 1, 2 and 3 arrive as 00, 01, 11 and 10. A flag of 1 means that the DSP saw low margin on that decision.

The start field ``laneN_start`` is ``{valid, offset[6:0]}``. When ``valid`` is 1, the symbol at ``offset`` is the first PAM4 symbol of a codeword. A codeword is 2720 PAM4 symbols, which is 21.25 input words, so the offsets of successive codewords advance by 32 modulo 128. The DSP may leave ``valid`` at 0 on a word that holds a start; the block then keeps counting.

Symbol processing
-----------------

Each lane processes its continuous stream of received symbols in this order.

1. De-precoding. For each received level ``y[n]``, the precoded value is undone as ``g[n] = (y[n] + y[n-1]) mod 4``. The symbol ``y[n-1]`` of symbol 0 of a word is symbol 127 of the word before. This follows the 1/(1+D) mod 4 precoder of IEEE Std 802.3, clause 120.5.7.2.
2. Demapping. The value ``g`` is Gray-demapped to the bit pair ``{A, B}``, where ``A = g[1]`` and ``B = g[1] ^ g[0]``, so that 0, 1, 2 and 3 give 00, 01, 11 and 10. ``A`` is the first bit of the pair in transmission order, as in IEEE Std 802.3, clause 120.5.7.1.
3. Suspect marking. Symbol ``n`` is suspect when ``flag[n]`` or ``flag[n-1]`` is 1, because a wrong decision on either received symbol corrupts ``g[n]``.

After a lane reset the first symbol that the lane accepts has no predecessor. It is de-precoded with ``y[n-1] = 0`` and is always suspect.

RS symbols
~~~~~~~~~~

RS symbol ``s`` of a codeword (``s`` from 0 to 543, 0 first in time) is made of the five PAM4 symbols ``5s`` to ``5s+4`` of that codeword. The RS symbol's bits are sent LSB first, so PAM4 symbol ``5s+i`` carries bit ``2i`` as ``A`` and bit ``2i+1`` as ``B``. RS symbol 0 is the coefficient of x^543 of the codeword polynomial, over GF(2^10) with the field polynomial x^10 + x^3 + 1 and the generator roots alpha^0 to alpha^29, as in IEEE Std 802.3, clause 91.5.2.7. An error-free codeword therefore has 30 zero syndromes on ``decN_data``.

The suspect count of an RS symbol is the number of suspect PAM4 symbols among its five (0 to 5). Its class is ``min(count, 3)``.

Alignment
~~~~~~~~~

The lane is unlocked after reset. It discards symbols until a word arrives with a valid start, locks there, and from then on counts 2720 symbols a codeword. A locked lane compares every valid start field with its count:

- A start that agrees with the count (the count expects a codeword to begin in that word, at that offset) changes nothing.
- A word with no valid start changes nothing, even where the count expects a codeword to begin.
- A valid start that disagrees is an alignment error. The codeword under construction is abandoned, ``decN_realign`` pulses once, and the lane relocks on the new start. The symbols of the previous codeword that end before the expected boundary are not affected: if that codeword was complete, it leaves normally. A disagreeing start before the expected boundary in the same word abandons the codeword that would end at that boundary.

Erasures
~~~~~~~~

At the end of each codeword the lane counts the RS symbols of class at least 1, at least 2 and exactly 3. The erasure threshold is the lowest class ``c`` of 1, 2 and 3 whose count of class at least ``c`` is at most the cap ``ERASE_CAP`` (16). If even the count of class 3 exceeds the cap, the threshold is 0 and no symbol of that codeword is erased. An RS symbol is erased when the threshold is not 0 and its class is at least the threshold, so a codeword never carries more than 16 erasures.

Chase list
~~~~~~~~~~

The chase list of a codeword holds the positions ``s`` of its ``CHASE_DEPTH`` least reliable RS symbols. ``CHASE_DEPTH`` is 3 in this design, and the requirements allow 3 to 5. The key is the suspect count, higher being less reliable. Symbols with a count of 0 never enter the list. Among equal counts the earlier position comes first. Entry 0 is the least reliable symbol, and the list is sorted by decreasing count and then by increasing position. An entry without a symbol reads 1023.

Decoder link
------------

Each codeword leaves lane N's link as 28 beats. Beat ``b`` carries RS symbols ``20b`` to ``20b+19``. Beats 0 to 26 are full. Beat 27 carries symbols 540 to 543 in slots 0 to 3, and its slots 4 to 19 are empty, with data, class and erase 0.

.. list-table::
   :header-rows: 1

   * - field
     - bits of slot ``j`` (0 to 19)
     - value
   * - ``decN_data``
     - ``[10j+9:10j]``
     - RS symbol ``20b+j``, bit 0 the first sent
   * - ``decN_class``
     - ``[2j+1:2j]``
     - its class, 0 to 3
   * - ``decN_erase``
     - ``[j]``
     - ``threshold != 0 && class >= threshold``
   * - ``decN_chase``
     - ``[10k+9:10k]`` for ``k`` from 0 to 3
     - chase entry ``4b+k``, or 1023 where the list has no such entry
   * - ``decN_first``
     - 
     - 1 on beat 0 only

Beat 0 carries list entries 0 to 2 and 1023 in entry 3, and every later beat carries 1023 in all four entries.

The link is a valid/ready handshake. A beat is transferred in a cycle in which ``decN_valid`` and ``decN_ready`` are both 1. Once ``decN_valid`` is 1 it stays 1, and all output fields stay unchanged, until the beat is transferred. ``decN_ready`` may change in any cycle and may be 1 while ``decN_valid`` is 0. While ``decN_ready`` stays 1 and the lane has a complete codeword buffered, the 28 beats of a codeword follow each other without a gap, and the next buffered codeword follows its predecessor without a gap, so a backlogged link moves one codeword every 28 cycles.

Codewords leave each lane's link in the order in which they arrived. A codeword leaves only when it is complete and its erasure threshold and chase list are known.

Buffering and drops
~~~~~~~~~~~~~~~~~~~

Each lane buffers up to four codewords in four slots. A codeword takes its slot, or is dropped, within 13 ``core_clk`` cycles after the ``laneN_fclk`` edge that captures its PAM4 symbol 99. A slot is free again from a cycle after the transfer of beat 21 of its codeword, and at the latest in the cycle in which its beat 24 is transferred. The exact cycle within that range is not specified. When no slot is free at that point, the whole codeword is dropped, and ``decN_drop`` pulses once. A slot freed in the same cycle does not count as free for that codeword. The link shows nothing of a dropped codeword.

A codeword abandoned by relock or by a lane reset frees its slot and never leaves.

Event outputs
~~~~~~~~~~~~~

``decN_drop`` and ``decN_realign`` are registered one-cycle pulses, one for each event, and are 0 during a core reset. They are not part of the link handshake, so they do not wait for ``decN_ready``. ``decN_drop`` pulses within 13 ``core_clk`` cycles after the ``laneN_fclk`` edge that captures PAM4 symbol 99 of the dropped codeword. ``decN_realign`` pulses within 11 ``core_clk`` cycles after the ``laneN_fclk`` edge that captures the disagreeing word. A lane reset may swallow the ``decN_realign`` pulse of a disagreeing word captured less than 11 ns before ``laneN_rst_n`` falls.

Transmit bus
------------

``txb_out`` equals ``txb_in`` delayed by exactly two ``core_clk`` cycles. Bit ``k`` of ``txb_out`` is bit ``k`` of ``txb_in``. The pipe has no reset and keeps shifting during every reset.

Configuration ring
------------------

``ring_out`` equals ``ring_in`` delayed by one ``ring_clk`` cycle. The ring reset takes effect at the third rising edge of ``ring_clk`` after ``ring_rst_n`` falls, and from that edge ``ring_out`` is 0. It ends at the third rising edge after ``ring_rst_n`` rises, which loads ``ring_in`` again. The stage is cleared by ``ring_rst_n`` alone.

Resets
------

Each reset port is asynchronous and active low, and enters each domain that it clears through a two-stage synchronizer. A reset must stay low for at least its minimum length, with every clock that it clears running. A reset may be asserted at any time, also in mid-traffic.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
     - what the ports do
   * - ``core_rst_n``
     - all core logic, every lane's core side and, bridged, every lane's FIFO write side
     - 40 ns (32 cycles of ``laneN_fclk``)
     - ``decN_valid``, ``decN_drop`` and ``decN_realign`` are 0, ``decN_ready`` and lane input are ignored, ``txb_out`` keeps shifting
   * - ``laneN_rst_n``
     - lane N's capture, FIFO and core side
     - 40 ns (32 cycles of ``laneN_fclk``)
     - lane input captured from the second rising edge of ``laneN_fclk`` after ``laneN_rst_n`` falls is ignored, and the codewords of lane N that the rule below keeps still leave
   * - ``ring_rst_n``
     - the ring stage
     - 160 ns (32 cycles of ``ring_clk``)
     - ``ring_out`` is 0 from the third rising edge of ``ring_clk`` after ``ring_rst_n`` falls to the third after it rises

The 32-cycle length covers the longest chain that a reset must clear: two synchronizer stages into the lane clock, the FIFO write side, two bridge stages back into ``core_clk``, the FIFO read side and the core pipeline, which is cleared in one cycle by a synchronous reset.

A lane's FIFO is held in reset on both sides until both ``laneN_rst_n`` and ``core_rst_n`` have been released and synchronized, so its pointers never disagree. Lane input is accepted again within 16 cycles of ``laneN_fclk`` after the later of the two releases. The lane is then unlocked, and the first symbol accepted has no predecessor (see Symbol processing).

A lane reset abandons the codeword in progress on lane N. A codeword whose PAM4 symbol 2719 is captured at least 11 ns before ``laneN_rst_n`` falls still leaves the link normally, also during the lane reset. One captured later may be abandoned.

A core reset empties every slot. It takes effect at the fourth rising edge of ``core_clk`` after ``core_rst_n`` falls (two synchronizer stages, one distribution register and the synchronous clear), and from that edge on ``decN_valid``, ``decN_drop`` and ``decN_realign`` are 0. It ends at the fourth rising edge after ``core_rst_n`` rises. The link accepts ``decN_ready`` again, and offers nothing, from the first cycle after the reset ends.

Scan
----

With ``test_mode`` at 1 every register of the block runs on ``core_clk``, at up to 100 MHz. The 20 chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 15 lie in the lane partitions, four a lane: chain ``4N`` holds lane N's ``laneN_fclk`` registers and chains ``4N+1`` to ``4N+3`` its core registers. Chains 16 to 19 hold the top's registers. While ``scan_en`` is 1, each chain shifts one bit a cycle. ``scan_out`` is 0 while ``test_mode`` is 0. Chain lengths are given by the scan report of the build.

Lane partition ``fecrx_lane``
-----------------------------

The lane partition is hardened once and placed four times. Its ports are the lane ports without the number, plus the ports below, which the top connects. Every output comes from a register along the north edge of the partition.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst``
     - in
     - 1
     - core reset, active high, synchronous to ``core_clk``
   * - ``lane_fclk``, ``lane_rst_n``, ``lane_sym``, ``lane_flag``, ``lane_start``
     - in
     - 1, 1, 256, 128, 8
     - as the lane ports of ``fecrx``
   * - ``word_valid``
     - out
     - 1
     - a core word is offered
   * - ``word_first``
     - out
     - 1
     - the word is word 0 of a codeword
   * - ``word_last``
     - out
     - 1
     - the word is word 27 of a codeword
   * - ``word_data``
     - out
     - 200
     - 20 RS symbols, packed as ``decN_data``, and slots 4 to 19 of word 27 are 0
   * - ``word_class``
     - out
     - 40
     - their classes, packed as ``decN_class``, and slots 4 to 19 of word 27 are 0
   * - ``meta_valid``
     - out
     - 1
     - the metadata of the last completed codeword is offered
   * - ``meta_threshold``
     - out
     - 2
     - its erasure threshold
   * - ``meta_chase``
     - out
     - ``10 * CHASE_DEPTH``
     - its chase list, entry ``k`` in ``[10k+9:10k]``
   * - ``abort_current``
     - out
     - 1
     - pulse: the codeword in progress is abandoned
   * - ``abort_all``
     - out
     - 1
     - pulse: every codeword without metadata is abandoned
   * - ``realign``
     - out
     - 1
     - pulse: an alignment error
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - chains 0 (``lane_fclk``) and 1 to 3 (``core_clk``)

There is no ready signal: the partition's output words are always taken. Words are offered one a cycle at most and may have empty cycles between them, so the partition only needs the top to take every word it offers. The words of a codeword come in order, with ``word_first`` on word 0 and ``word_last`` on word 27.

``meta_valid`` is offered once for each codeword whose last word has left, between 1 and 12 cycles after its last word and before the last word of the next codeword. A relock or lane reset can abandon a codeword before its metadata, and then no metadata comes for it.

``abort_current`` pulses when a relock abandons a codeword whose first word has left and whose last word has not. ``word_valid`` is 0 in that cycle. ``meta_valid`` can be 1 in the same cycle, and then belongs to the earlier, complete codeword.

``abort_all`` pulses once when a lane reset brings the core side of the lane into reset while ``core_rst`` is 0. The pulse abandons the codeword in progress and a completed codeword whose metadata has not left. ``word_valid``, ``meta_valid`` and ``abort_current`` are 0 in that cycle and stay 0 until the core side leaves reset. A lane reset that already holds the core side when ``core_rst`` falls gives no pulse. The output registers and the abort logic are cleared by ``core_rst`` alone, so that a lane reset cannot swallow its own ``abort_all``.

``realign`` pulses once for each alignment error. A lane reset may swallow it for a word captured less than 11 ns before ``lane_rst_n`` falls. An abandoned codeword whose first word has not yet left causes no ``abort_current``.
