"""Milkwort-FECRX lane reference model"""

import zlib

ERASE_CAP = 16
CHASE_DEPTH = 4
CHASE_EMPTY = 1023

LANE_SYMBOLS = 128
CODEWORD_PAM4 = 2720
CODEWORD_SYMBOLS = 544
CODEWORD_BEATS = 28
BEAT_SYMBOLS = 20
BEAT_CHASE_ENTRIES = 4
FIRST_WORD_PAM4 = 100

RS_MESSAGE_SYMBOLS = 514
RS_PARITY_SYMBOLS = 30
FIELD_POLYNOMIAL = 0x409
FIELD_SIZE = 1024

BEAT_CRC_BYTES = 38


# GF(2^10) tables

def _build_field_tables():
    exp = [0] * (2 * FIELD_SIZE)
    log = [0] * FIELD_SIZE
    value = 1
    for power in range(FIELD_SIZE - 1):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & FIELD_SIZE:
            value ^= FIELD_POLYNOMIAL
    for power in range(FIELD_SIZE - 1, 2 * FIELD_SIZE):
        exp[power] = exp[power - (FIELD_SIZE - 1)]
    return exp, log


GF_EXP, GF_LOG = _build_field_tables()


def gf_multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def _build_generator():
    # Build coefficients, highest power first
    generator = [1]
    for root_power in range(RS_PARITY_SYMBOLS):
        root = GF_EXP[root_power]
        product = generator + [0]
        for index, coefficient in enumerate(generator):
            product[index + 1] ^= gf_multiply(coefficient, root)
        generator = product
    return generator


RS_GENERATOR = _build_generator()


# Transmit side

def gray_encode_level(y):
    """Bus bits {b1, b0} of received level y, so that y = {b1, b1 ^ b0}."""
    return (y ^ (y >> 1)) & 3


def gray_decode_level(bits):
    return ((bits >> 1) << 1) | (((bits >> 1) ^ bits) & 1)


def gray_map_bits(a, b):
    """PAM4 value g of the bit pair {A, B} (IEEE Std 802.3, clause 120.5.7.1)."""
    return (a << 1) | (a ^ b)


def precode(g_values, prev):
    """Levels y[n] = (g[n] - y[n-1]) mod 4, with y[-1] = prev.

    This is the 1/(1+D) mod 4 precoder of IEEE Std 802.3, clause 120.5.7.2.
    """
    levels = []
    level = prev
    for g in g_values:
        level = (g - level) % 4
        levels.append(level)
    return levels


def symbols_to_g_values(symbols):
    g_values = []
    for symbol in symbols:
        for pair in range(5):
            a = (symbol >> (2 * pair)) & 1
            b = (symbol >> (2 * pair + 1)) & 1
            g_values.append(gray_map_bits(a, b))
    return g_values


def codeword_to_levels(symbols, prev_level):
    """2720 transmitted levels of 544 RS symbols, LSB first, A before B.

    prev_level is the level sent just before the codeword. The next codeword
    takes the last level returned here as its prev_level.
    """
    if len(symbols) != CODEWORD_SYMBOLS:
        raise ValueError("a codeword has 544 symbols")
    return precode(symbols_to_g_values(symbols), prev_level)


def rs_encode(message):
    """Systematic RS(544,514) codeword, symbol 0 the coefficient of x^543."""
    if len(message) != RS_MESSAGE_SYMBOLS:
        raise ValueError("a message has 514 symbols")

    # Divide message * x^30 by the generator
    remainder = [0] * RS_PARITY_SYMBOLS
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for index in range(RS_PARITY_SYMBOLS):
                remainder[index] ^= gf_multiply(feedback, RS_GENERATOR[index + 1])

    return list(message) + remainder


def syndromes(symbols):
    """S_i = c(alpha^i) for i from 0 to 29, with symbols[0] the x^543 term."""
    result = []
    for root_power in range(RS_PARITY_SYMBOLS):
        root = GF_EXP[root_power]
        value = 0
        for symbol in symbols:
            value = gf_multiply(value, root) ^ symbol
        result.append(value)
    return result


def start_field(offset=None):
    """laneN_start value, {valid, offset[6:0]}, or 0 for no start."""
    if offset is None:
        return 0
    return 0x80 | (offset & 0x7F)


def pack_word(levels, flags, offset=None):
    """(sym, flag, start) of one input word of 128 received levels."""
    if len(levels) != LANE_SYMBOLS or len(flags) != LANE_SYMBOLS:
        raise ValueError("an input word has 128 symbols")
    sym = 0
    flag = 0
    for index in range(LANE_SYMBOLS):
        sym |= gray_encode_level(levels[index]) << (2 * index)
        flag |= (flags[index] & 1) << index
    return sym, flag, start_field(offset)


def pack_stream(levels, flags=None, starts=()):
    """Input words of a level stream, one (sym, flag, start) a word.

    starts holds the stream positions that get a valid start field, at most
    one a word. The last word is padded with level 0 and flag 0.
    """
    if flags is None:
        flags = [0] * len(levels)
    if len(flags) != len(levels):
        raise ValueError("levels and flags differ in length")

    offsets = {}
    for position in starts:
        word, offset = divmod(position, LANE_SYMBOLS)
        if word in offsets:
            raise ValueError(f"two starts in word {word}")
        offsets[word] = offset

    padding = -len(levels) % LANE_SYMBOLS
    levels = list(levels) + [0] * padding
    flags = list(flags) + [0] * padding
    words = []
    for word in range(len(levels) // LANE_SYMBOLS):
        first = word * LANE_SYMBOLS
        last = first + LANE_SYMBOLS
        words.append(pack_word(levels[first:last], flags[first:last], offsets.get(word)))
    return words


# Receive side

class Beat:
    """One decoder-link beat, fields packed as on the decN_* ports."""

    __slots__ = ("data", "cls", "erase", "chase", "first")

    def __init__(self, data, cls, erase, chase, first):
        self.data = data
        self.cls = cls
        self.erase = erase
        self.chase = chase
        self.first = first

    def __eq__(self, other):
        return isinstance(other, Beat) and all(
            getattr(self, name) == getattr(other, name) for name in self.__slots__
        )

    def __repr__(self):
        return (
            f"Beat(first={int(self.first)}, data=0x{self.data:050x}, "
            f"cls=0x{self.cls:010x}, erase=0x{self.erase:05x}, chase=0x{self.chase:010x})"
        )


def erase_threshold(classes, erase_cap=ERASE_CAP):
    """Lowest class c of 1, 2, 3 with at most erase_cap symbols of class >= c, else 0."""
    for threshold in (1, 2, 3):
        if sum(1 for cls in classes if cls >= threshold) <= erase_cap:
            return threshold
    return 0


def chase_positions(counts, chase_depth=CHASE_DEPTH):
    """Positions of the chase_depth highest nonzero counts, earlier first on a tie."""
    candidates = [position for position, count in enumerate(counts) if count > 0]
    candidates.sort(key=lambda position: (-counts[position], position))
    chosen = candidates[:chase_depth]
    return chosen + [CHASE_EMPTY] * (chase_depth - len(chosen))


class Codeword:
    """A completed codeword with its metadata and its 28 link beats."""

    def __init__(self, symbols, counts, erase_cap=ERASE_CAP, chase_depth=CHASE_DEPTH):
        self.symbols = list(symbols)
        self.counts = list(counts)
        self.classes = [min(count, 3) for count in self.counts]
        self.threshold = erase_threshold(self.classes, erase_cap)
        self.chase_list = chase_positions(self.counts, chase_depth)
        self.erased = [self.threshold != 0 and cls >= self.threshold for cls in self.classes]
        self.start_word = None
        self.start_offset = None
        self.beats = [self._build_beat(index) for index in range(CODEWORD_BEATS)]

    def _build_beat(self, index):
        data = 0
        cls = 0
        erase = 0
        for slot in range(BEAT_SYMBOLS):
            position = BEAT_SYMBOLS * index + slot
            if position >= CODEWORD_SYMBOLS:
                break
            data |= self.symbols[position] << (10 * slot)
            cls |= self.classes[position] << (2 * slot)
            erase |= int(self.erased[position]) << slot

        chase = 0
        for entry in range(BEAT_CHASE_ENTRIES):
            list_index = BEAT_CHASE_ENTRIES * index + entry
            if list_index < len(self.chase_list):
                position = self.chase_list[list_index]
            else:
                position = CHASE_EMPTY
            chase |= position << (10 * entry)

        return Beat(data, cls, erase, chase, index == 0)

    @property
    def crc(self):
        return codeword_crc(self)


class LaneModel:
    """Function of one lane, from input words to decoder-link codewords.

    The model gives what the lane delivers and in which order, but not when.
    It has no timing, buffering or drops, so a codeword appears in
    .codewords as soon as its last PAM4 symbol is pushed, with its threshold
    and chase list. The testbench removes the codewords that the top dropped
    (decN_drop) and, after a lane reset, those that lost their metadata.

    Symbols are processed one at a time in time order. Every symbol pushed
    since the last reset is de-precoded, including those that an unlocked
    lane discards, so the first symbol of a codeword has the symbol received
    before it as its predecessor. Only the first symbol after a reset has
    none, and it takes level 0 and is suspect.

    A valid start is checked at its own symbol. A codeword that completes
    before that symbol in the same word is kept, and the codeword in
    progress at that symbol is abandoned when the start disagrees. A
    codeword counts as started once its first 100 PAM4 symbols (its first
    core word) have been received. A relock that abandons a started
    codeword adds one to .aborted (an abort_current pulse). A codeword
    abandoned with fewer symbols adds only to .abandoned. Each alignment
    error adds one to .realigns. reset() abandons the codeword in progress
    without counting it and keeps .codewords and the counters.

    Each codeword records the input word and offset of its first symbol
    (start_word, start_offset). .events lists (word, name) in order, with
    word the number of the input word since the model was built, starting
    at 0, and name one of "lock", "realign", "abort_current", "abandon" and
    "codeword".
    """

    def __init__(self, erase_cap=ERASE_CAP, chase_depth=CHASE_DEPTH):
        self.erase_cap = erase_cap
        self.chase_depth = chase_depth
        self.codewords = []
        self.realigns = 0
        self.aborted = 0
        self.abandoned = 0
        self.events = []
        self.words = 0
        self.reset()

    def reset(self):
        """Lane reset: unlocked, carried level 0 with flag 1."""
        self.locked = False
        self.prev_level = 0
        self.prev_flag = 1
        self._clear_codeword()

    def _clear_codeword(self):
        self.position = 0
        self.start_word = None
        self.start_offset = None
        self.bits = []
        self.suspects = []

    def _abandon(self):
        if self.position >= FIRST_WORD_PAM4:
            self.aborted += 1
            self.events.append((self.words, "abort_current"))
        elif self.position > 0:
            self.abandoned += 1
            self.events.append((self.words, "abandon"))
        self._clear_codeword()

    def push_word(self, sym, flag, start):
        start_valid = (start >> 7) & 1
        start_offset = start & 0x7F

        for index in range(LANE_SYMBOLS):

            # De-precode and demap
            level = gray_decode_level((sym >> (2 * index)) & 3)
            low_margin = (flag >> index) & 1
            g = (level + self.prev_level) % 4
            a = g >> 1
            b = (g >> 1) ^ (g & 1)
            suspect = low_margin | self.prev_flag
            self.prev_level = level
            self.prev_flag = low_margin

            # Check the start against the count
            if start_valid and index == start_offset:
                if not self.locked:
                    self.locked = True
                    self.events.append((self.words, "lock"))
                elif self.position != 0:
                    self.realigns += 1
                    self.events.append((self.words, "realign"))
                    self._abandon()

            if not self.locked:
                continue

            # Collect the symbol
            if self.position == 0:
                self.start_word = self.words
                self.start_offset = index
            self.bits.append((a, b))
            self.suspects.append(suspect)
            self.position += 1
            if self.position == CODEWORD_PAM4:
                self._finish_codeword()

        self.words += 1

    def _finish_codeword(self):
        symbols = []
        counts = []
        for rs_index in range(CODEWORD_SYMBOLS):
            value = 0
            count = 0
            for pair in range(5):
                a, b = self.bits[5 * rs_index + pair]
                value |= a << (2 * pair)
                value |= b << (2 * pair + 1)
                count += self.suspects[5 * rs_index + pair]
            symbols.append(value)
            counts.append(count)

        codeword = Codeword(symbols, counts, self.erase_cap, self.chase_depth)
        codeword.start_word = self.start_word
        codeword.start_offset = self.start_offset
        self.codewords.append(codeword)
        self.events.append((self.words, "codeword"))
        self._clear_codeword()


# Compact comparison

def beat_value(beat):
    """The 301-bit integer {first, chase, erase, cls, data}, data in bits [199:0]."""
    value = beat.data & ((1 << 200) - 1)
    value |= (beat.cls & ((1 << 40) - 1)) << 200
    value |= (beat.erase & ((1 << 20) - 1)) << 240
    value |= (beat.chase & ((1 << 40) - 1)) << 260
    value |= int(bool(beat.first)) << 300
    return value


def beat_bytes(beat):
    return beat_value(beat).to_bytes(BEAT_CRC_BYTES, "little")


def beat_crc(beat):
    """CRC-32 of one beat.

    The beat is packed as the 301-bit integer {first, chase, erase, cls, data}
    (data in bits [199:0], cls in [239:200], erase in [259:240], chase in
    [299:260], first in bit 300), zero-extended to 304 bits and written as
    38 bytes, least significant byte first (byte 0 is bits [7:0]). The CRC is
    zlib.crc32 of those bytes: polynomial 0x04C11DB7, reflected input and
    output (bit 0 of each byte first), initial value 0xFFFFFFFF, final XOR
    0xFFFFFFFF. In SystemVerilog, start the reflected register (polynomial
    0xEDB88320) at 0xFFFFFFFF, shift in the 304 bits from bit 0 upward and
    invert the result. A beat of all zeros gives 0x98F99BB3, and the same beat
    with first at 1 gives 0x854E8BD7.
    """
    return zlib.crc32(beat_bytes(beat)) & 0xFFFFFFFF


def codeword_crc(codeword):
    """CRC-32 as beat_crc, run over the 28 beats' 38-byte strings in beat order.

    The register is not reset between beats, so this is zlib.crc32 of 1064
    bytes, beat 0 first, and equals feeding 28 x 304 bits in one pass.
    """
    crc = 0
    for beat in codeword.beats:
        crc = zlib.crc32(beat_bytes(beat), crc)
    return crc & 0xFFFFFFFF
