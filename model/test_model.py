"""Lane reference model self-test"""

import os
import random
import sys
import traceback
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fecrx_model as model

ALL_EMPTY_CHASE = (1 << 40) - 1

# Bus code of each received level, as the DSP drives it
BUS_CODE = {0: 0b00, 1: 0b01, 2: 0b11, 3: 0b10}

# Level pairs: previous level, level, g, A, B
LEVEL_PAIRS = [
    (0, 0, 0, 0, 0),
    (0, 1, 1, 0, 1),
    (0, 2, 2, 1, 1),
    (0, 3, 3, 1, 0),
    (1, 0, 1, 0, 1),
    (1, 1, 2, 1, 1),
    (1, 2, 3, 1, 0),
    (1, 3, 0, 0, 0),
    (2, 0, 2, 1, 1),
    (2, 1, 3, 1, 0),
    (2, 2, 0, 0, 0),
    (2, 3, 1, 0, 1),
    (3, 0, 3, 1, 0),
    (3, 1, 0, 0, 0),
    (3, 2, 1, 0, 1),
    (3, 3, 2, 1, 1),
]


def expect(actual, expected, what):
    if actual != expected:
        raise AssertionError(f"{what}: got {actual!r}, expected {expected!r}")


def expect_codewords(lane, expected, what):
    received = [beat_symbols(codeword) for codeword in lane.codewords]
    expect(len(received), len(expected), f"{what}, number of codewords")
    for index, (got, wanted) in enumerate(zip(received, expected)):
        if got != wanted:
            raise AssertionError(f"{what}: codeword {index} differs")


def random_codeword(rng):
    return model.rs_encode([rng.randrange(1024) for _ in range(model.RS_MESSAGE_SYMBOLS)])


def transmit(codewords, rng, preamble=32, tail=160):
    """Levels of a random preamble, the codewords back to back, and a tail."""
    levels = [rng.randrange(4) for _ in range(preamble)]
    starts = []
    for codeword in codewords:
        starts.append(len(levels))
        previous = levels[-1] if levels else 0
        levels += model.codeword_to_levels(codeword, previous)
    levels += [rng.randrange(4) for _ in range(tail)]
    return levels, starts


def run_lane(words, lane=None, **parameters):
    if lane is None:
        lane = model.LaneModel(**parameters)
    for word in words:
        lane.push_word(*word)
    return lane


def beat_symbols(codeword):
    symbols = []
    for beat in codeword.beats:
        for slot in range(model.BEAT_SYMBOLS):
            symbols.append((beat.data >> (10 * slot)) & 0x3FF)
    return symbols[:model.CODEWORD_SYMBOLS]


def beat_classes(codeword):
    classes = []
    for beat in codeword.beats:
        for slot in range(model.BEAT_SYMBOLS):
            classes.append((beat.cls >> (2 * slot)) & 3)
    return classes[:model.CODEWORD_SYMBOLS]


def erased_positions(codeword):
    positions = []
    for index, beat in enumerate(codeword.beats):
        for slot in range(model.BEAT_SYMBOLS):
            if (beat.erase >> slot) & 1:
                positions.append(model.BEAT_SYMBOLS * index + slot)
    return positions


def pack_chase(entries):
    value = 0
    for index, entry in enumerate(entries):
        value |= entry << (10 * index)
    return value


def counts_codeword(count_map, **parameters):
    counts = [0] * model.CODEWORD_SYMBOLS
    for position, count in count_map.items():
        counts[position] = count
    return model.Codeword([0] * model.CODEWORD_SYMBOLS, counts, **parameters)


def bitwise_crc32(data, crc=0xFFFFFFFF):
    for byte in data:
        for bit in range(8):
            feedback = (crc ^ (byte >> bit)) & 1
            crc >>= 1
            if feedback:
                crc ^= 0xEDB88320
    return crc


# Tests

def test_field():
    expect(model.GF_EXP[10], 0x009, "alpha^10")
    expect(model.GF_EXP[1023], 1, "alpha^1023")
    expect(len(set(model.GF_EXP[:1023])), 1023, "distinct powers of alpha")
    expect(len(model.RS_GENERATOR), 31, "generator length")


def test_rs_code():
    rng = random.Random(1)
    message = [rng.randrange(1024) for _ in range(model.RS_MESSAGE_SYMBOLS)]
    codeword = model.rs_encode(message)
    expect(len(codeword), 544, "codeword length")
    expect(codeword[:514], message, "systematic part")
    expect(model.syndromes(codeword), [0] * 30, "syndromes of the encoder output")

    # Check that one symbol error shows in every syndrome
    damaged = list(codeword)
    damaged[100] ^= 0x155
    expect(all(model.syndromes(damaged)), True, "syndromes of a damaged codeword nonzero")


def test_codeword_through_lane():
    rng = random.Random(2)
    codeword = random_codeword(rng)
    levels, starts = transmit([codeword], rng, preamble=45)
    lane = run_lane(model.pack_stream(levels, starts=starts))

    expect(len(lane.codewords), 1, "codewords out")
    received = lane.codewords[0]
    expect(beat_symbols(received), codeword, "symbols on the beats")
    expect(model.syndromes(beat_symbols(received)), [0] * 30, "syndromes on the beats")
    expect(len(received.beats), 28, "beats")
    expect([beat.first for beat in received.beats], [True] + [False] * 27, "first flags")

    last = received.beats[27]
    expect(last.data >> 40, 0, "empty data slots of beat 27")
    expect(last.cls >> 8, 0, "empty class slots of beat 27")
    expect(last.erase >> 4, 0, "empty erase slots of beat 27")
    expect(received.threshold, 1, "threshold of a clean codeword")
    expect(received.chase_list, [1023] * 4, "chase list of a clean codeword")
    expect(lane.realigns, 0, "realigns")


def test_level_pairs():
    # Check the transmit functions against the typed table
    for level, code in BUS_CODE.items():
        expect(model.gray_encode_level(level), code, f"bus code of level {level}")
    for previous, level, g, a, b in LEVEL_PAIRS:
        expect(model.precode([g], previous), [level], f"precode g={g} after {previous}")
        expect(model.gray_map_bits(a, b), g, f"map of A={a} B={b}")

    # Send each pair as codeword symbols 2k and 2k+1
    levels = [0] * model.CODEWORD_PAM4
    for index, (previous, level, _, _, _) in enumerate(LEVEL_PAIRS):
        levels[2 * index] = previous
        levels[2 * index + 1] = level
    levels += [0] * (-len(levels) % 128)

    # Drive the bus from the typed codes
    lane = model.LaneModel()
    for word in range(len(levels) // 128):
        sym = 0
        for index in range(128):
            sym |= BUS_CODE[levels[128 * word + index]] << (2 * index)
        lane.push_word(sym, 0, 0x80 if word == 0 else 0)
    expect(len(lane.codewords), 1, "codewords out")
    symbols = beat_symbols(lane.codewords[0])

    # Read A and B of every second PAM4 symbol
    for index, (previous, level, g, a, b) in enumerate(LEVEL_PAIRS):
        position = 2 * index + 1
        symbol = symbols[position // 5]
        pair = position % 5
        got = ((symbol >> (2 * pair)) & 1, (symbol >> (2 * pair + 1)) & 1)
        expect(got, (a, b), f"A, B of levels {previous} then {level} (g={g})")


def test_suspect_marking():
    rng = random.Random(3)
    codewords = [random_codeword(rng), random_codeword(rng)]
    preamble = 32
    levels, starts = transmit(codewords, rng, preamble=preamble)
    flags = [0] * len(levels)

    # Flag positions within codeword 0 and the symbol before it
    for position in (12, 24, 50, 51, 52, 60, 61, 62, 63, 64, 95, 2719):
        flags[preamble + position] = 1
    flags[preamble - 1] = 1
    expect((preamble + 95) % 128, 127, "flag 95 on the last symbol of a word")
    expected = {0: 1, 2: 2, 4: 1, 5: 1, 10: 4, 12: 5, 13: 1, 19: 2, 543: 1}

    words = model.pack_stream(levels, flags, starts)
    for depth, chase in ((3, [12, 10, 2]), (4, [12, 10, 2, 19]), (5, [12, 10, 2, 19, 0])):
        lane = run_lane(words, chase_depth=depth)
        expect(len(lane.codewords), 2, "codewords out")
        first, second = lane.codewords
        expect(first.chase_list, chase, f"chase list at depth {depth}")

    counts = [expected.get(position, 0) for position in range(544)]
    expect(first.counts, counts, "suspect counts of codeword 0")
    expect(beat_classes(first), [min(count, 3) for count in counts], "classes on the beats")
    expect(beat_symbols(first), codewords[0], "symbols of codeword 0")
    expect(second.counts, [1] + [0] * 543, "counts of codeword 1 after a flagged last symbol")
    expect(beat_symbols(second), codewords[1], "symbols of codeword 1")


def test_first_symbol_after_reset():
    rng = random.Random(4)
    codeword = random_codeword(rng)
    levels = model.codeword_to_levels(codeword, 0)
    words = model.pack_stream(levels, starts=[0])

    # Lock on symbol 0 of a fresh lane
    lane = run_lane(words)
    expect(len(lane.codewords), 1, "codewords out of a fresh lane")
    expect(beat_symbols(lane.codewords[0]), codeword, "symbols after reset")
    expect(lane.codewords[0].counts, [1] + [0] * 543, "counts after reset")

    # Reset a lane that carries level 3 and half a codeword
    lane = model.LaneModel()
    stale, stale_starts = transmit([random_codeword(rng)], rng, preamble=0, tail=0)
    stale = stale[:1500] + [3] * 36
    run_lane(model.pack_stream(stale, starts=stale_starts), lane)
    expect(len(lane.codewords), 0, "codewords before the reset")
    lane.reset()
    run_lane(words, lane)
    expect(len(lane.codewords), 1, "codewords after a reset in mid-codeword")
    expect(beat_symbols(lane.codewords[0]), codeword, "symbols after a reset in mid-codeword")
    expect(lane.codewords[0].counts, [1] + [0] * 543, "counts after a reset in mid-codeword")
    expect((lane.aborted, lane.realigns), (0, 0), "aborted and realigns after a reset")

    # Lock later, so that the first accepted symbol is discarded
    levels, starts = transmit([codeword], rng, preamble=5)
    lane = run_lane(model.pack_stream(levels, starts=starts))
    expect(beat_symbols(lane.codewords[0]), codeword, "symbols with a predecessor")
    expect(lane.codewords[0].counts, [0] * 544, "counts with a predecessor")


def test_threshold():
    cases = [
        ("class 1 at the cap", {s: 1 for s in range(16)}, 1, list(range(16))),
        ("class 1 over the cap", {s: 1 for s in range(17)}, 2, []),
        ("class 2 at the cap",
         {**{s: 1 for s in range(10)}, **{s: 2 for s in range(100, 116)}}, 2, list(range(100, 116))),
        ("class 2 over the cap",
         {**{s: 1 for s in range(10)}, **{s: 2 for s in range(100, 117)}}, 3, []),
        ("class 3 at the cap",
         {**{s: 2 for s in range(5)}, **{s: 3 + s % 3 for s in range(520, 536)}}, 3, list(range(520, 536))),
        ("class 3 over the cap", {s: 5 for s in range(527, 544)}, 0, []),
        ("40 symbols of class 3", {s: 4 for s in range(200, 240)}, 0, []),
        ("clean codeword", {}, 1, []),
    ]
    for name, count_map, threshold, erased in cases:
        codeword = counts_codeword(count_map)
        expect(codeword.threshold, threshold, f"threshold, {name}")
        expect(erased_positions(codeword), erased, f"erased positions, {name}")

    # Use a smaller cap
    expect(counts_codeword({s: 1 for s in range(4)}, erase_cap=4).threshold, 1, "cap 4, 4 of class 1")
    expect(counts_codeword({s: 1 for s in range(5)}, erase_cap=4).threshold, 2, "cap 4, 5 of class 1")

    # Flag the last PAM4 symbol of RS symbols 0, 3, 6 and so on
    rng = random.Random(5)
    for pairs, threshold, erased in ((8, 1, 16), (9, 2, 0)):
        levels, starts = transmit([random_codeword(rng)], rng)
        flags = [0] * len(levels)
        for pair in range(pairs):
            flags[starts[0] + 15 * pair + 4] = 1
        lane = run_lane(model.pack_stream(levels, flags, starts))
        received = lane.codewords[0]
        expect(received.threshold, threshold, f"threshold with {2 * pairs} of class 1")
        expect(len(erased_positions(received)), erased, f"erasures with {2 * pairs} of class 1")


def test_chase():
    counts = {10: 2, 5: 2, 300: 5, 200: 2, 100: 3, 543: 2}

    # Break ties by position at depth 4
    codeword = counts_codeword(counts)
    expect(codeword.chase_list, [300, 100, 5, 10], "chase list at depth 4")
    expect(codeword.beats[0].chase, pack_chase([300, 100, 5, 10]), "chase field of beat 0")
    for beat in codeword.beats[1:]:
        expect(beat.chase, ALL_EMPTY_CHASE, "chase field after beat 0")

    # Leave count-0 symbols out
    codeword = counts_codeword({7: 1, 9: 1})
    expect(codeword.chase_list, [7, 9, 1023, 1023], "chase list of two suspects")
    expect(codeword.beats[0].chase, pack_chase([7, 9, 1023, 1023]), "chase field of two suspects")
    expect(counts_codeword({}).chase_list, [1023] * 4, "chase list of a clean codeword")
    expect(counts_codeword({s: 1 for s in range(540, 544)}).chase_list, [540, 541, 542, 543],
           "chase list of the last four symbols")
    expect(counts_codeword({s: 1 for s in range(544)}).chase_list, [0, 1, 2, 3], "chase list of equal counts")

    # Fill beats 0 and 1 at depth 3
    codeword = counts_codeword(counts, chase_depth=3)
    expect(codeword.chase_list, [300, 100, 5], "chase list at depth 3")
    expect(codeword.beats[0].chase, pack_chase([300, 100, 5, 1023]), "beat 0 at depth 3")
    expect(codeword.beats[1].chase, ALL_EMPTY_CHASE, "beat 1 at depth 3")

    # Fill beats 0 and 1 at depth 5
    codeword = counts_codeword(counts, chase_depth=5)
    expect(codeword.chase_list, [300, 100, 5, 10, 200], "chase list at depth 5")
    expect(codeword.beats[0].chase, pack_chase([300, 100, 5, 10]), "beat 0 at depth 5")
    expect(codeword.beats[1].chase, pack_chase([200, 1023, 1023, 1023]), "beat 1 at depth 5")
    for beat in codeword.beats[2:]:
        expect(beat.chase, ALL_EMPTY_CHASE, "chase field after beat 1 at depth 5")


def relock_case(rng, relock_at, expected_aborted, complete):
    """Codewords A and B, then C from a start at relock_at, then D agreeing."""
    a, b, c, d = (random_codeword(rng) for _ in range(4))
    levels, starts = transmit([a, b], rng, tail=0)
    levels = levels[:relock_at]
    levels += model.codeword_to_levels(c, levels[-1])
    levels += model.codeword_to_levels(d, levels[-1])
    levels += [rng.randrange(4) for _ in range(160)]

    # Flag a few symbols of A, its last one included
    a_flags = sorted(rng.sample(range(2719), 12)) + [2719]
    flags = [0] * len(levels)
    for position in a_flags:
        flags[starts[0] + position] = 1

    # Keep only the starts that do not share a word with the relock
    marked = [s for s in starts if s < relock_at and s // 128 != relock_at // 128]
    marked += [relock_at, relock_at + 2720]
    lane = run_lane(model.pack_stream(levels, flags, marked))

    # Send A alone with the same flags
    reference_levels, reference_starts = transmit([a], rng)
    reference_flags = [0] * len(reference_levels)
    for position in a_flags:
        reference_flags[reference_starts[0] + position] = 1
    reference = run_lane(model.pack_stream(reference_levels, reference_flags, reference_starts))
    expect_codewords(lane, [a, b][:complete] + [c, d], "codewords out")
    expect(lane.realigns, 1, "realigns")
    expect(lane.aborted, expected_aborted, "aborted")
    expect([name for _, name in lane.events].count("realign"), 1, "realign events")
    if complete:
        expect(lane.codewords[0].beats, reference.codewords[0].beats, "beats of the complete codeword")
        expect(lane.codewords[0].chase_list[0] != 1023, True, "chase list of the complete codeword")


def test_relock():
    rng = random.Random(6)
    boundary = 32 + 2720

    # Relock 1000 symbols into codeword B
    relock_case(rng, boundary + 1000, 1, 1)

    # Relock before B has its first core word
    relock_case(rng, boundary + 99, 0, 1)
    relock_case(rng, boundary + 100, 1, 1)

    # Relock in the boundary word, after the expected start
    expect(boundary // 128, (boundary + 20) // 128, "relock in the boundary word")
    relock_case(rng, boundary + 20, 0, 1)

    # Relock in the boundary word, before the expected start
    expect(boundary // 128, (boundary - 20) // 128, "relock ahead of the boundary")
    relock_case(rng, boundary - 20, 1, 0)


def test_missing_start():
    rng = random.Random(7)
    codewords = [random_codeword(rng) for _ in range(6)]
    levels, starts = transmit(codewords, rng, preamble=300)
    lane = run_lane(model.pack_stream(levels, starts=[starts[0], starts[3]]))
    expect_codewords(lane, codewords, "codewords with two starts of six")
    expect((lane.realigns, lane.aborted), (0, 0), "realigns and aborted")

    # Hold the start field at 0 until lock
    expect(starts[0] // 128, 2, "words discarded before lock")
    expect(lane.events[0], (2, "lock"), "lock event")


def test_offsets():
    rng = random.Random(8)
    for preamble in (0, 32, 64, 96):
        codewords = [random_codeword(rng) for _ in range(4)]
        levels, starts = transmit(codewords, rng, preamble=preamble)
        expect(sorted(s % 128 for s in starts), [0, 32, 64, 96], f"offsets from preamble {preamble}")
        lane = run_lane(model.pack_stream(levels, starts=starts))
        expect_codewords(lane, codewords, f"codewords from offset {preamble}")
        found = [128 * codeword.start_word + codeword.start_offset for codeword in lane.codewords]
        expect(found, starts, f"start positions from offset {preamble}")
        expect(lane.realigns, 0, f"realigns from offset {preamble}")


def test_crc():
    expect(bitwise_crc32(b"123456789") ^ 0xFFFFFFFF, 0xCBF43926, "bitwise CRC-32 check value")
    expect(model.beat_crc(model.Beat(0, 0, 0, 0, False)), 0x98F99BB3, "CRC of a zero beat")
    expect(model.beat_crc(model.Beat(0, 0, 0, 0, True)), 0x854E8BD7, "CRC of a zero first beat")

    rng = random.Random(10)
    levels, starts = transmit([random_codeword(rng)], rng)
    flags = [int(rng.random() < 0.01) for _ in levels]
    codeword = run_lane(model.pack_stream(levels, flags, starts)).codewords[0]

    # Pack beat 0 by hand
    beat = codeword.beats[0]
    value = beat.data | beat.cls << 200 | beat.erase << 240 | beat.chase << 260 | 1 << 300
    expect(model.beat_value(beat), value, "packed beat 0")
    expect(len(model.beat_bytes(beat)), 38, "bytes of a beat")

    for index, beat in enumerate(codeword.beats):
        data = model.beat_value(beat).to_bytes(38, "little")
        expect(model.beat_crc(beat), bitwise_crc32(data) ^ 0xFFFFFFFF, f"CRC of beat {index}")

    data = b"".join(model.beat_value(beat).to_bytes(38, "little") for beat in codeword.beats)
    expect(model.codeword_crc(codeword), bitwise_crc32(data) ^ 0xFFFFFFFF, "CRC of the codeword")
    expect(model.codeword_crc(codeword), zlib.crc32(data), "codeword CRC against zlib")


TESTS = [
    test_field,
    test_rs_code,
    test_codeword_through_lane,
    test_level_pairs,
    test_suspect_marking,
    test_first_symbol_after_reset,
    test_threshold,
    test_chase,
    test_relock,
    test_missing_start,
    test_offsets,
    test_crc,
]


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        name = test.__name__[len("test_"):]
        print(f"running {name}", flush=True)
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            print(traceback.format_exc(limit=2), end="")
        else:
            passed += 1
            print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
