"""Bit-exact reference model of the SpMSpV engine as seen at its ports."""

from fractions import Fraction

TILES = 8
LANES = 4
STORE_WORDS = 256
LOCAL_ROWS = 1024
GLOBAL_ROWS = 8192

QNAN = 0x7FC00000
POS_INF = 0x7F800000
MASK32 = 0xFFFFFFFF


# floating point


def pack_fp32(sign, magnitude, scale):
    """Round sign * magnitude * 2**scale to FP32 with the engine's rules."""
    if magnitude == 0:
        return sign << 31
    bits = magnitude.bit_length()

    # below 2^-126 flushes to zero with the sign of the exact value
    if bits + scale <= -126:
        return sign << 31

    if bits > 24:
        shift = bits - 24
        quotient = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        if quotient == 1 << 24:
            quotient >>= 1
            shift += 1
        scale += shift
    else:
        quotient = magnitude << (24 - bits)
        scale -= 24 - bits

    exponent = scale + 150
    if exponent >= 255:
        return (sign << 31) | POS_INF
    return (sign << 31) | (exponent << 23) | (quotient & 0x7FFFFF)


def unpack_fp32(word):
    """Return (kind, sign, magnitude, scale); subnormals read as zero."""
    sign = word >> 31
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    if exponent == 255:
        return ("nan" if fraction else "inf"), sign, 0, 0
    if exponent == 0:
        return "zero", sign, 0, 0
    return "normal", sign, fraction | (1 << 23), exponent - 150


def bf16_to_fp32(value):
    return (value & 0xFFFF) << 16


def multiply(matrix_value, vector_value):
    """BF16 times BF16 into FP32."""
    kind_a, sign_a, mag_a, scale_a = unpack_fp32(bf16_to_fp32(matrix_value))
    kind_b, sign_b, mag_b, scale_b = unpack_fp32(bf16_to_fp32(vector_value))
    sign = sign_a ^ sign_b
    if kind_a == "nan" or kind_b == "nan":
        return QNAN
    if kind_a == "inf" or kind_b == "inf":
        if kind_a == "zero" or kind_b == "zero":
            return QNAN
        return (sign << 31) | POS_INF
    if kind_a == "zero" or kind_b == "zero":
        return sign << 31
    return pack_fp32(sign, mag_a * mag_b, scale_a + scale_b)


def add(a, b):
    """FP32 addition, round to nearest even."""
    kind_a, sign_a, mag_a, scale_a = unpack_fp32(a)
    kind_b, sign_b, mag_b, scale_b = unpack_fp32(b)
    if kind_a == "nan" or kind_b == "nan":
        return QNAN
    if kind_a == "inf" and kind_b == "inf":
        return a if sign_a == sign_b else QNAN
    if kind_a == "inf":
        return a
    if kind_b == "inf":
        return b
    if kind_a == "zero" and kind_b == "zero":
        return (sign_a & sign_b) << 31
    if kind_a == "zero":
        return b
    if kind_b == "zero":
        return a

    scale = min(scale_a, scale_b)
    total = (-mag_a if sign_a else mag_a) << (scale_a - scale)
    total += (-mag_b if sign_b else mag_b) << (scale_b - scale)
    if total == 0:
        return 0
    return pack_fp32(1 if total < 0 else 0, abs(total), scale)


def exact_value(word):
    """Exact rational value of a finite FP32 word (subnormals as zero)."""
    kind, sign, magnitude, scale = unpack_fp32(word)
    if kind == "zero":
        return Fraction(0)
    if kind != "normal":
        raise ValueError("not finite")
    value = Fraction(magnitude) * Fraction(2) ** scale
    return -value if sign else value


def order_free(products):
    """True when every partial sum of the products is exact in any order."""
    if len(products) <= 2:
        return True
    lowest = None
    total = Fraction(0)
    for product in products:
        kind, _, magnitude, scale = unpack_fp32(product)
        if kind in ("nan", "inf"):
            return False
        if kind == "zero":
            continue
        trailing = (magnitude & -magnitude).bit_length() - 1 + scale
        lowest = trailing if lowest is None else min(lowest, trailing)
        total += abs(exact_value(product))
    if lowest is None:
        return True
    return total < Fraction(2) ** (24 + lowest) and total < Fraction(2) ** 127


def bf16(value):
    """BF16 bit pattern of a value that BF16 holds exactly."""
    value = Fraction(value)
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    value = abs(value)
    exponent = 0
    while value >= 2:
        value /= 2
        exponent += 1
    while value < 1:
        value *= 2
        exponent -= 1
    fraction = (value - 1) * 128
    if fraction.denominator != 1 or not -126 <= exponent <= 127:
        raise ValueError("not a BF16 value")
    return (sign << 15) | ((exponent + 127) << 7) | int(fraction)


# formats


def pointer_entry(start, count):
    return ((count & 0x1FF) << 8) | (start & 0xFF)


def slot(local_row, value):
    return (1 << 31) | ((local_row & 0x3FF) << 16) | (value & 0xFFFF)


def header_beat(tile, memory, start, count, reserved=0):
    beat = reserved & ~((1 << 25) - 1) & ((1 << 256) - 1)
    beat |= reserved & 0xE8
    return beat | (tile & 7) | ((memory & 1) << 4) | ((start & 0xFF) << 8) | ((count & 0x1FF) << 16)


def vector_beat(column, value, last=False, empty=False, reserved=0):
    return (int(last) << 31) | (int(empty) << 30) | ((reserved & 0x3F) << 24) | ((column & 0xFF) << 16) | (value & 0xFFFF)


def result_entry(row, total, last):
    return (1 << 63) | (int(last) << 62) | ((row & 0x1FFF) << 32) | (total & MASK32)


def entry_exception(entry):
    """A valid result entry whose sum is infinite or NaN."""
    return bool(entry >> 63) and (entry >> 23) & 0xFF == 0xFF


def beat_exception(beat):
    return entry_exception(beat & ((1 << 64) - 1)) or entry_exception(beat >> 64)


class Packet:
    """One load packet: header plus data beats."""

    def __init__(self, tile, memory, start, words, count=None, reserved=0, filler=None):
        self.tile = tile
        self.memory = memory
        self.start = start
        self.words = list(words)
        self.count = len(self.words) if count is None else count
        written = min(self.count, 256)
        if written > len(self.words):
            raise ValueError("packet has fewer words than its count")
        self.words = self.words[:written]
        self.reserved = reserved
        self.filler = filler

    def beats(self):
        beats = [header_beat(self.tile, self.memory, self.start, self.count, self.reserved)]
        per_beat = 8 if self.memory else 2
        width = 32 if self.memory else 128
        for first in range(0, len(self.words), per_beat):
            beat = 0
            group = self.words[first:first + per_beat]
            for index in range(per_beat):
                if index < len(group):
                    word = group[index]
                elif self.filler is not None:
                    word = self.filler.getrandbits(width)
                else:
                    word = 0
                beat |= word << (width * index)
            beats.append(beat)
        return beats


# engine state


class Counters:
    def __init__(self):
        self.vectors = 0
        self.nonzeros = 0
        self.results = 0
        self.load_words = 0
        self.tile_products = [0] * TILES

    def values(self):
        words = [self.vectors, self.nonzeros, self.results, self.load_words] + self.tile_products
        return [word & MASK32 for word in words]


class Engine:
    """Matrix stores, active buffer, counters and SUM_EXCEPTION of the whole engine."""

    # a clear at core edge n leaves the bit set for a transfer at n - 2 or later
    CLEAR_LOSES_WITHIN = 2

    def __init__(self):
        self.nonzero_store = [[[None] * STORE_WORDS for _ in range(2)] for _ in range(TILES)]
        self.pointer_store = [[[None] * STORE_WORDS for _ in range(2)] for _ in range(TILES)]
        self.active = 0
        self.counters = Counters()
        self.sum_exception = False

    def core_reset(self):
        self.active = 0
        self.counters = Counters()
        self.sum_exception = False

    def send(self, beats):
        """Result beats transferred at the port."""
        if any(beat_exception(beat) for beat in beats):
            self.sum_exception = True

    def clear_exception(self, exception_ages=()):
        """CLEAR_EXCEPTION acting at core edge n.

        exception_ages holds n - m for each exception transfer at an edge m
        that is not yet in sum_exception.
        """
        self.sum_exception = any(age <= self.CLEAR_LOSES_WITHIN for age in exception_ages)

    def forget_inactive(self, tiles=range(TILES)):
        """A load cut by a reset leaves the inactive stores unknown."""
        for tile in tiles:
            self.nonzero_store[tile][1 - self.active] = [None] * STORE_WORDS
            self.pointer_store[tile][1 - self.active] = [None] * STORE_WORDS

    def load(self, packet):
        store = self.pointer_store if packet.memory else self.nonzero_store
        words = store[packet.tile][1 - self.active]
        for index, word in enumerate(packet.words):
            words[(packet.start + index) % STORE_WORDS] = word
        self.counters.load_words += len(packet.words)

    def swap(self):
        self.active = 1 - self.active

    def column_slots(self, tile, column):
        pointer = self.pointer_store[tile][self.active][column]
        if pointer is None:
            raise ValueError("column %d of tile %d has no pointer" % (column, tile))
        start = pointer & 0xFF
        count = (pointer >> 8) & 0x1FF
        slots = []
        for index in range(count):
            word = self.nonzero_store[tile][self.active][(start + index) % STORE_WORDS]
            if word is None:
                raise ValueError("column %d of tile %d reads an unknown word" % (column, tile))
            for position in range(4):
                entry = (word >> (32 * position)) & MASK32
                if entry >> 31:
                    slots.append(((entry >> 16) & 0x3FF, entry & 0xFFFF))
        return slots

    def vector(self, beats):
        """Return the result beats of one vector and count it."""
        if not beats or not beats[-1] >> 31 or any(beat >> 31 for beat in beats[:-1]):
            raise ValueError("a vector ends with its only last beat")
        products = {}
        for beat in beats:
            if (beat >> 30) & 1:
                continue
            self.counters.nonzeros += 1
            column = (beat >> 16) & 0xFF
            value = beat & 0xFFFF
            for tile in range(TILES):
                slots = self.column_slots(tile, column)
                self.counters.tile_products[tile] += len(slots)
                for local_row, matrix_value in slots:
                    row = local_row * TILES + tile
                    products.setdefault(row, []).append(multiply(matrix_value, value))
        self.counters.vectors += 1

        entries = []
        for row in sorted(products):
            terms = products[row]
            if not order_free(terms):
                raise ValueError("row %d depends on the order of its additions" % row)
            total = 0
            for term in terms:
                total = add(total, term)
            if total & 0x7FFFFFFF:
                entries.append((row, total))
        self.counters.results += len(entries)

        if not entries:
            return [1 << 62]
        words = [result_entry(row, total, index == len(entries) - 1) for index, (row, total) in enumerate(entries)]
        if len(words) % 2:
            words.append(0)
        return [words[index] | (words[index + 1] << 64) for index in range(0, len(words), 2)]


def column_image(tile_rows, start):
    """Words and pointer entry of one column segment from (local row, value) pairs."""
    words = []
    for first in range(0, len(tile_rows), 4):
        word = 0
        for position, (local_row, value) in enumerate(tile_rows[first:first + 4]):
            word |= slot(local_row, value) << (32 * position)
        words.append(word)
    return words, pointer_entry(start, len(words))


def matrix_images(columns, first_word=None):
    """Per-tile nonzero words and pointer entries of a matrix.

    columns maps a column to a list of (global row, BF16 value). Columns are
    placed in ascending order from first_word[tile] (default 0).
    """
    nonzero_words = [dict() for _ in range(TILES)]
    pointers = [dict() for _ in range(TILES)]
    for tile in range(TILES):
        address = 0 if first_word is None else first_word[tile]
        for column in sorted(columns):
            tile_rows = [(row // TILES, value) for row, value in columns[column] if row % TILES == tile]
            words, pointer = column_image(tile_rows, address)
            pointers[tile][column] = pointer
            for word in words:
                nonzero_words[tile][address % STORE_WORDS] = word
                address += 1
        if address - (0 if first_word is None else first_word[tile]) > STORE_WORDS:
            raise ValueError("tile %d store overflows" % tile)
    return nonzero_words, pointers
