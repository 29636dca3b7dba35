#!/usr/bin/env python3
# Seram-RFMT testbench vectors

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rfmt_model as rm
from rfmt_model import (TYPE_DATE, TYPE_DECIMAL, TYPE_FP32, TYPE_INT32, TYPE_STRING,
                        Batch, Beat, Column, fp32_word, int32_word, string_word)

REPO = Path(__file__).resolve().parents[1]
DEFAULT_OUT = REPO / "tests" / "cases"
CFG_ENABLE = 1 << 9
CFG_CRLF = 1 << 8
MAX_FILE_LINES = 20000
MAX_FOLDER_BYTES = 8 * 1024 * 1024

CASE_NAMES = ["types", "strings", "nulls", "shapes", "malformed", "workload", "review_r2",
              "review_r3", "review_r4", "reuse_r14", "crlf", "random", "nan"]


class Ones:
    """Noise source that sets every ignored bit."""

    def getrandbits(self, bits):
        return (1 << bits) - 1


# Case container

class Case:
    def __init__(self, name, delim=0x2C, crlf=False):
        self.name = name
        self.delim = delim
        self.crlf = crlf
        self.segments = []

    def add(self, batch, noise=None, cause=rm.CAUSE_NONE):
        beats = batch.beats(noise)
        self.add_raw(beats, cause)
        return beats

    def add_raw(self, beats, cause):
        assert beats and beats[-1].last
        self.segments.append((list(beats), cause))

    def run(self):
        formatter = rm.Formatter(self.delim, self.crlf)
        stream = [beat for beats, _ in self.segments for beat in beats]
        results = formatter.feed(stream)
        assert formatter.pending == 0

        # Check the model against the intended outcome of every segment
        assert len(results) == len(self.segments), self.name
        for n, (result, (beats, cause)) in enumerate(zip(results, self.segments)):
            assert result.beats == len(beats), (self.name, n)
            assert result.cause == cause, (self.name, n, result.cause, cause)
        return stream, results, formatter.counters()

    def write(self, out_dir):
        stream, results, counters = self.run()
        words = [word for result in results for word in result.words]
        config = self.delim | (CFG_CRLF if self.crlf else 0) | CFG_ENABLE

        files = {
            "cfg": [f"{config:08x}"],
            "beats": [f"{len(stream):065x}"]
                     + [f"{int(beat.last) << 256 | beat.data:065x}" for beat in stream],
            "words": [f"{len(words):073x}"]
                     + [f"{int(word.last) << 288 | word.keep << 256 | word.data:073x}"
                        for word in words],
            "counts": [f"{value:08x}" for value in counters],
            "batches": [f"{len(results):08x}"]
                       + [f"{result.beats << 16 | len(result.words):08x}" for result in results],
        }
        for kind, lines in files.items():
            assert len(lines) < MAX_FILE_LINES, (self.name, kind, len(lines))
            (out_dir / f"{self.name}.{kind}.hex").write_text("\n".join(lines) + "\n")

        dropped = sum(1 for result in results if result.cause)
        print(f"  {self.name:10s} {len(results):3d} batches ({dropped} dropped), "
              f"{len(stream):5d} beats, {len(words):5d} words")


# Field builders

class Heap:
    def __init__(self, data=b""):
        self.data = bytearray(data)

    def put(self, text, align=None):
        if align is not None:
            while len(self.data) % 16 != align:
                self.data.append(0x5F)
        offset = len(self.data)
        self.data += text
        assert len(self.data) <= rm.MAX_HEAP
        return string_word(offset, len(text))

    def bytes(self):
        return bytes(self.data)


def column(col_type, fields, scale=0, null_word=0):
    """Build a column from fields, where None marks a null."""
    values = [null_word if value is None else value & rm.MASK32 for value in fields]
    nulls = sum(1 << r for r, value in enumerate(fields) if value is None)
    return Column(col_type, values, nulls, scale)


def fit(values, rows, rng):
    """Cut or extend a value list to a column of rows entries."""
    values = list(values)
    while len(values) < rows:
        values.append(rng.choice(values))
    return values[:rows]


def fp32_neighbours(word, span):
    sign = word & 0x80000000
    magnitude = word & 0x7FFFFFFF
    return [sign | m for m in range(max(0, magnitude - span), min(0x7F7FFFFF, magnitude + span) + 1)]


# Numeric edge values

def int32_edges():
    values = [-2**31, 2**31 - 1, 0, -1, 1, -2**31 + 1, 2**31 - 2, 42, -42]
    for k in range(1, 10):
        p = 10 ** k
        values += [p - 1, p, p + 1, -(p - 1), -p, -(p + 1)]
    values += [2 * 10**9, -2 * 10**9, 2147483600, -2147483600]
    return [int32_word(v) for v in values]


def decimal_edges(scale):
    unit = 10 ** scale
    values = [-2**31, 2**31 - 1, 0, 1, -1, 5, -5, 12, -12, 105, -105, 1005, -1005,
              unit - 1, -(unit - 1), unit, -unit, unit + 1, -(unit + 1), 10 * unit + 7,
              1234567890, -1234567890, 1000000000, -1000000000, 999999999, -999999999,
              2000000001, -2000000001, 2147483646, -2147483647, 1000000001, -1000000009]
    if scale > 1:
        values += [unit // 10, -(unit // 10), unit // 10 + 3, -(unit // 100)]
    return [int32_word(v) for v in values if -2**31 <= v < 2**31]


def date_edges():
    dates = [(1970, 1, 1), (1969, 12, 31), (1970, 1, 2), (2000, 2, 28), (2000, 2, 29),
             (2000, 3, 1), (1900, 2, 28), (1900, 3, 1), (2100, 2, 28), (2100, 3, 1),
             (2400, 2, 29), (1600, 2, 29), (400, 2, 29), (100, 2, 28), (100, 3, 1),
             (0, 1, 1), (0, 2, 28), (0, 2, 29), (0, 3, 1), (0, 12, 31), (1, 1, 1),
             (1, 2, 28), (1, 3, 1), (4, 2, 29), (999, 12, 31), (1000, 1, 1),
             (1582, 10, 4), (1582, 10, 15), (2038, 1, 19), (2038, 1, 20), (2024, 2, 29),
             (9000, 2, 28), (9000, 3, 1), (9996, 2, 29), (9999, 1, 1), (9999, 12, 30),
             (9999, 12, 31), (1999, 12, 31), (2000, 1, 1), (1234, 5, 6), (7654, 11, 30)]
    days = [rm.days_from_civil(*date) for date in dates]
    days += [rm.DATE_MIN - 1, rm.DATE_MIN - 2, rm.DATE_MIN - 366, rm.DATE_MAX + 1,
             rm.DATE_MAX + 2, -1000000, -10000000, -99999999, 3000000, 100000000,
             -2**31, 2**31 - 1, -2**31 + 1, 2**31 - 2]
    return [int32_word(d) for d in days]


def fp32_ties():
    """Values whose exact decimal has exactly ten significant digits, the last a 5."""
    ties = []
    for k in range(3, 15):
        low = -(-10**9 // 5**k)
        high = min((10**10 - 1) // 5**k, (1 << 24) - 1)
        odd = [m for m in (low, low + 1, high - 1, high, (low + high) // 2,
                           (low + high) // 2 + 1) if m % 2 and low <= m <= high]
        for m in sorted(set(odd)):
            word = fp32_word(m / 2**k)
            ties += [word, word | 0x80000000, word + 1, word - 1]
    return ties


def fp32_edges(rng):
    words = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000,
             0x7FC00000, 0xFFC00000, 0x7F800001, 0xFF800001, 0x7FFFFFFF, 0xFFFFFFFF,
             0x7FA00000, 0xFFA5A5A5, 0x7FC00001, 0xFFBFFFFF,
             0x00000001, 0x80000001, 0x00000002, 0x007FFFFF, 0x807FFFFF, 0x00400000,
             0x00800000, 0x80800000, 0x00800001, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE]
    for value in (1.0, -1.0, 0.1, -0.1, 0.5, 2.0, 3.0, 0.3, 1 / 3, 1e-5, -1e-5, 1.5e-5,
                  1e-4, 1e9, -1e9, 123456789.0, 16777216.0, 16777218.0, 33554436.0,
                  999999936.0, 1000000064.0, 1000000128.0, 2147483520.0, 2147483648.0,
                  9.9999999e8, 99999999.0, 9999999.0, 0.000123456789, 1234.5678, 100.0):
        words.append(fp32_word(value))

    # Walk the decades, where the fixed and exponent forms switch
    for k in range(-45, 39):
        word = fp32_word(10.0 ** k)
        span = 8 if k in (-5, -4, 8, 9) else 2
        for neighbour in fp32_neighbours(word, span):
            words += [neighbour, neighbour | 0x80000000]

    # Add every power of two
    for exponent in range(-149, 128):
        if exponent < -126:
            word = 1 << (exponent + 149)
        else:
            word = (exponent + 127) << 23
        words.append(word)
        if exponent % 3 == 0:
            words.append(word | 0x80000000)

    words += fp32_ties()

    # Add random patterns and short decimals
    words += [rng.getrandbits(32) for _ in range(700)]
    words += [fp32_word(rng.randint(-99999, 99999) / 10 ** rng.randint(0, 6)) for _ in range(200)]
    return words


# Random fields

STRING_ALPHABET = b"abcdefghijklmnopqrstuvwxyz0123456789 ,;\"'\r\n\t.-_\x00\x7f\x80\xc3\xa9\xff"


def random_text(rng, length):
    if rng.random() < 0.2:
        return bytes(rng.getrandbits(8) for _ in range(length))
    return bytes(rng.choice(STRING_ALPHABET) for _ in range(length))


def random_string_length(rng):
    roll = rng.random()
    if roll < 0.15:
        return 0
    if roll < 0.75:
        return rng.randint(1, 16)
    if roll < 0.95:
        return rng.randint(17, 48)
    return rng.randint(49, 160)


def random_numeric(rng, col_type, scale):
    roll = rng.random()
    if col_type == TYPE_INT32:
        if roll < 0.1:
            return rng.choice(int32_edges())
        if roll < 0.5:
            return int32_word(rng.randint(-1000, 1000))
        return rng.getrandbits(32)
    if col_type == TYPE_DECIMAL:
        if roll < 0.1:
            return rng.choice(decimal_edges(scale))
        if roll < 0.5:
            return int32_word(rng.randint(-10**scale * 20, 10**scale * 20))
        return rng.getrandbits(32)
    if col_type == TYPE_DATE:
        if roll < 0.1:
            return rng.choice(date_edges())
        if roll < 0.9:
            return int32_word(rng.randint(rm.DATE_MIN, rm.DATE_MAX))
        return rng.getrandbits(32)
    if roll < 0.05:
        return rng.choice((0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 1, 0))
    if roll < 0.4:
        return fp32_word(rng.randint(-99999, 99999) / 10 ** rng.randint(0, 4))
    return rng.getrandbits(32)


def random_batch(rng, rows, cols, types=None, null_rate=None, heap_budget=rm.MAX_HEAP):
    """Build a well-formed batch with random fields."""
    if types is None:
        types = [rng.choice((TYPE_INT32, TYPE_DECIMAL, TYPE_DATE, TYPE_FP32, TYPE_STRING))
                 for _ in range(cols)]
    if null_rate is None:
        null_rate = rng.choice((0.0, 0.0, 0.05, 0.2, 0.6))
    heap = Heap()
    pieces = []
    columns = []
    for col_type in types:
        scale = rng.randint(0, 9) if col_type == TYPE_DECIMAL else rng.randint(0, 15)
        values = []
        nulls = 0
        for r in range(rows):
            if rng.random() < null_rate:
                nulls |= 1 << r
                values.append(rng.getrandbits(32))
            elif col_type == TYPE_STRING:
                values.append(random_descriptor(rng, heap, pieces, heap_budget))
            else:
                values.append(random_numeric(rng, col_type, scale))
        columns.append(Column(col_type, values, nulls, scale))
    return Batch(rows, columns, heap.bytes())


def random_descriptor(rng, heap, pieces, budget):
    length = random_string_length(rng)

    # Reuse heap bytes when the heap is full, or now and then on purpose
    if pieces and (rng.random() < 0.15 or len(heap.data) + length > budget):
        offset, size = rng.choice(pieces)
        start = rng.randint(offset, offset + size)
        return string_word(start, rng.randint(0, offset + size - start))

    word = heap.put(random_text(rng, length))
    pieces.append((word & 0xFFFF, length))
    return word


# Malformed framing

def raw_header(rows, cols, heap_len, types=None, scales=None):
    types = types if types is not None else [TYPE_INT32] * min(cols, rm.MAX_COLS)
    scales = scales if scales is not None else [0] * len(types)
    return rm.header_word(rows, cols, heap_len, types, scales)


def filler(rng, header, count):
    """A header beat and count-1 further beats, tlast on the final one."""
    words = [header] + [rng.getrandbits(256) for _ in range(count - 1)]
    return [Beat(word, n == count - 1) for n, word in enumerate(words)]


def truncate(beats, count):
    """Keep the first count beats and put tlast on the final one."""
    kept = [Beat(beat.data, False) for beat in beats[:count]]
    kept[-1] = Beat(kept[-1].data, True)
    return kept


def without_last(beats, extra):
    """Drop tlast from the batch and append extra beats, tlast on the final one."""
    return [Beat(beat.data, False) for beat in beats] + truncate(extra, len(extra))


# Cases

def case_types():
    rng = random.Random(101)
    case = Case("types")
    pools = {
        (TYPE_INT32, 0): int32_edges(),
        (TYPE_DATE, 0): date_edges(),
        (TYPE_FP32, 0): fp32_edges(rng),
    }
    for scale in range(10):
        pools[(TYPE_DECIMAL, scale)] = decimal_edges(scale)

    # Cut every pool into 64-row columns
    columns = []
    for (col_type, scale), values in pools.items():
        for start in range(0, len(values), 64):
            chunk = fit(values[start:start + 64], 64, rng)
            columns.append(Column(col_type, chunk, 0, scale))
    rng.shuffle(columns)

    # Spread the columns over batches of several widths
    widths = [24, 3, 24, 11, 24, 1, 24, 7, 24, 24]
    start = 0
    for width in widths:
        if start >= len(columns):
            break
        group = columns[start:start + width]
        start += width
        case.add(Batch(64, group))
    while start < len(columns):
        case.add(Batch(64, columns[start:start + 24]))
        start += 24

    # Repeat a few columns at shorter row counts
    for rows in (1, 5, 13):
        group = [Column(col.type, col.values[:rows], 0, col.scale) for col in columns[:9]]
        case.add(Batch(rows, group))
    return case


def nan_words(rng):
    """NaNs of both signs, negative first, quiet and signalling, with the payload extremes."""
    payloads = [0x400000, 0x000001, 0x7FFFFF, 0x3FFFFF, 0x400001, 0x200000]
    payloads += [rng.randint(1, 0x7FFFFF) for _ in range(4)]
    return [sign | 0x7F800000 | payload for payload in payloads for sign in (0x80000000, 0)]


def case_nan():
    rng = random.Random(1313)
    case = Case("nan")
    nans = nan_words(rng)
    neighbours = [0xFF800000, 0x7F800000, 0xFF7FFFFF, 0x7F7FFFFF, 0xFF7FFFFE, 0x7F7FFFFE,
                  0x80000000, 0x00000000, 0xBF800000, 0x3F800000, 0x80000001, 0x00000001,
                  0x807FFFFF, 0x007FFFFF]
    pool = nans + neighbours

    # Rotate the pool through four FP32 columns, two for each numeric lane
    case.add(Batch(64, [Column(TYPE_FP32, [pool[(r + 9 * c) % len(pool)] for r in range(64)])
                        for c in range(4)]))

    # Place FP32 columns first, last and between other types, with null NaNs
    rows = 17
    heap = Heap()
    names = [heap.put(random_text(rng, rng.randint(0, 6))) for _ in range(rows)]
    fp32 = []
    for c in range(4):
        values = fit(rng.sample(pool, len(pool)), rows, rng)
        fp32.append(column(TYPE_FP32, [None if (r + c) % 7 == 3 else value
                                       for r, value in enumerate(values)], null_word=0xFFC00000))
    case.add(Batch(rows, [
        fp32[0],
        column(TYPE_STRING, names),
        fp32[1],
        column(TYPE_INT32, [r - 8 for r in range(rows)]),
        fp32[2],
        column(TYPE_DATE, [rng.randint(rm.DATE_MIN, rm.DATE_MAX) for _ in range(rows)]),
        fp32[3],
    ], heap.bytes()))

    # Fill every column position with a NaN, and send one alone
    case.add(Batch(2, [Column(TYPE_FP32, [nans[c % len(nans)], nans[(c + 5) % len(nans)]])
                       for c in range(24)]))
    case.add(Batch(1, [Column(TYPE_FP32, [0xFFFFFFFF])]))
    return case


def case_strings():
    rng = random.Random(202)
    case = Case("strings")

    # Mixed strings with quotes, delimiters, line breaks and non-ASCII bytes
    heap = Heap()
    fields = [heap.put(b""), heap.put(b"a"), heap.put(b"hello, world")]
    for count in (1, 2, 3, 15, 16, 17, 31, 32, 33):
        fields.append(heap.put(b'"' * count))
    for text in (b'a"b', b'"a', b'a"', b'""x""', b'x,y', b'x;y', b"\r", b"\n", b"\r\n",
                 b"line1\nline2", b"\x00", b"\x80\xff", "\u00e9t\u00e9".encode(), b"\t",
                 b",", b",,,", b'","', b"\x7f\x01\x1f"):
        fields.append(heap.put(text))
    for length in (32, 33, 47, 48, 64, 100, 255):
        fields.append(heap.put(random_text(rng, length)))
    shared = heap.put(b'share"d bytes, read by several descriptors')
    offset = shared & 0xFFFF
    fields += [shared, shared, string_word(offset + 5, 3), string_word(offset, 6),
               string_word(offset + 6, 0), string_word(offset + 2, 30)]
    fields.append(heap.put(bytes(range(256))[:120]))
    tail = heap.put(b'ends at the heap end"')
    fields += [tail, string_word(len(heap.data), 0)]
    rows = 64
    strings = fit(fields, rows * 4, rng)
    numbers = [int32_word(r * 1000 - 7) for r in range(rows)]
    dates = [int32_word(rng.randint(rm.DATE_MIN, rm.DATE_MAX)) for _ in range(rows)]
    case.add(Batch(rows, [
        Column(TYPE_STRING, strings[:rows]),
        Column(TYPE_INT32, numbers),
        Column(TYPE_STRING, strings[rows:2 * rows]),
        Column(TYPE_STRING, strings[2 * rows:3 * rows]),
        Column(TYPE_DATE, dates),
        Column(TYPE_STRING, strings[3 * rows:]),
    ], heap.bytes()))

    # Whole heap of random bytes as one string
    data = bytes(range(256)) + bytes(rng.getrandbits(8) for _ in range(768))
    whole = string_word(0, 1024)
    case.add(Batch(4, [
        Column(TYPE_INT32, [1, 2, 3, 4]),
        Column(TYPE_STRING, [whole, string_word(1000, 24), string_word(1024, 0), string_word(0, 1)]),
    ], data))

    # Whole heap of quotes as one string
    case.add(Batch(3, [
        Column(TYPE_STRING, [whole, string_word(5, 17), string_word(1023, 1)]),
    ], b'"' * 1024))

    # Sweep every offset alignment with lengths 0 to 35
    heap = Heap(random_text(rng, 96).replace(b"\0", b"z"))
    sweep = [string_word(offset, length) for offset in range(16) for length in range(36)]
    columns = [Column(TYPE_STRING, sweep[64 * c:64 * (c + 1)]) for c in range(9)]
    case.add(Batch(64, columns, heap.bytes()))

    # Sweep runs of quotes at every alignment
    heap = Heap(b'"' * 80 + b'a"b""c"""d' + b'"' * 6 + b"x")
    quotes = [string_word(offset, length) for offset in range(16)
              for length in (1, 2, 15, 16, 17, 31, 32, 33)]
    mixed = [string_word(80 + rng.randint(0, 10), rng.randint(0, 7)) for _ in range(64)]
    case.add(Batch(64, [
        Column(TYPE_STRING, quotes[:64]),
        Column(TYPE_FP32, [fp32_word(r / 8) for r in range(64)]),
        Column(TYPE_STRING, quotes[64:]),
        Column(TYPE_STRING, mixed),
    ], heap.bytes()))

    # Strings between numeric columns at several row counts
    for rows in (1, 7, 9, 33):
        case.add(random_batch(rng, rows, 6, [TYPE_INT32, TYPE_STRING, TYPE_STRING, TYPE_FP32,
                                             TYPE_STRING, TYPE_DECIMAL], null_rate=0.0))

    # Fill the string lane's piece accumulator to 47 bytes with 15 kept bytes and a block of
    # 16 quotes, and follow it with a block without quotes, so that byte 46 differs from what
    # the lane holds next when it moves down to byte 30
    heap = Heap()
    full = [
        heap.put(b"abcdefghijklmn" + b'"' * 16 + b"opqrstuvwxyzABCDEFGH", align=2),
        heap.put(b"xy" + b'"' * 30 + b"0123456789ABCDEF", align=0),
        heap.put(b'"' * 23 + b"QRSTUVWXYZ,;:-+*" + b"!", align=9),
        heap.put(b"kl" + b'"' * 30 + b"\r\n\x00\x7f\x80\xff" + b"abcdefghij", align=0),
    ]
    case.add(Batch(4, [
        Column(TYPE_INT32, [int32_word(r) for r in range(4)]),
        Column(TYPE_STRING, full),
    ], heap.bytes()))
    return case


def case_nulls():
    rng = random.Random(303)
    case = Case("nulls")

    # Nulls in every type, with whole null rows
    rows = 64
    types = [TYPE_INT32, TYPE_DECIMAL, TYPE_DATE, TYPE_FP32, TYPE_STRING, TYPE_INT32]
    batch = random_batch(rng, rows, len(types), types, null_rate=0.3)
    for col in batch.columns:
        col.nulls |= 1 << 0 | 1 << 5 | 1 << 6 | 1 << 63
    case.add(batch, noise=rng)

    # Whole null columns, null strings holding 0xFFFF offsets and lengths
    heap = Heap(random_text(rng, 100))
    rows = 20
    strings = [None if r % 3 == 0 else string_word(r, 60) for r in range(rows)]
    case.add(Batch(rows, [
        column(TYPE_INT32, [r - 10 for r in range(rows)]),
        column(TYPE_STRING, [None] * rows, null_word=0xFFFFFFFF),
        column(TYPE_DECIMAL, [None] * rows, scale=4, null_word=0xDEADBEEF),
        column(TYPE_STRING, strings, null_word=0xFFFFFFFF),
        column(TYPE_FP32, [None if r % 2 else fp32_word(-r / 3) for r in range(rows)],
               null_word=0x7FC00000),
        column(TYPE_DATE, [None] * rows, null_word=0x80000000),
    ], heap.bytes()), noise=Ones())

    # Every field null
    case.add(Batch(64, [column(rng.choice(rm.NUMERIC_TYPES + (TYPE_STRING,)), [None] * 64,
                               null_word=0xFFFFFFFF) for _ in range(24)], b""))
    case.add(Batch(1, [column(TYPE_STRING, [None], null_word=0xFFFFFFFF)], bytes(100)))

    # Null bits set in the padding rows and unused columns
    for rows, cols in ((9, 7), (3, 1), (57, 5), (63, 24)):
        batch = random_batch(rng, rows, cols, null_rate=0.25)
        case.add(batch, noise=Ones())
        case.add(random_batch(rng, rows, cols, null_rate=0.5), noise=rng)
    return case


def case_shapes():
    rng = random.Random(404)
    case = Case("shapes")
    shapes = [(rows, cols) for rows in (1, 8, 16, 32, 56, 64) for cols in (1, 24)]
    shapes += [(7, 4), (9, 5), (63, 23), (2, 3), (15, 8), (17, 9), (40, 12), (64, 13)]
    for n, (rows, cols) in enumerate(shapes):
        if cols == 1:
            types = [(TYPE_INT32, TYPE_DECIMAL, TYPE_DATE, TYPE_FP32, TYPE_STRING)[n % 5]]
        else:
            types = [(TYPE_INT32, TYPE_DECIMAL, TYPE_DATE, TYPE_FP32, TYPE_STRING)[(c + n) % 5]
                     for c in range(cols)]
        batch = random_batch(rng, rows, cols, types, null_rate=0.1)
        case.add(batch, noise=rng if n % 2 else None)
    return case


def case_malformed():
    rng = random.Random(505)
    case = Case("malformed")

    def good():
        rows = rng.randint(1, 16)
        cols = rng.randint(1, 6)
        return case.add(random_batch(rng, rows, cols, null_rate=0.1, heap_budget=200), noise=rng)

    good()

    # Header out of range
    bad_headers = [
        raw_header(0, 3, 0),
        raw_header(65, 3, 0),
        raw_header(127, 2, 40),
        raw_header(4, 0, 0),
        raw_header(4, 25, 0),
        raw_header(4, 31, 0),
        raw_header(4, 2, 1025),
        raw_header(4, 2, 2047),
    ]
    for col_type in (5, 6, 7):
        bad_headers.append(raw_header(4, 3, 0, [TYPE_INT32, col_type, TYPE_INT32], [0, 0, 0]))
    for scale in range(10, 16):
        bad_headers.append(raw_header(8, 2, 0, [TYPE_STRING, TYPE_DECIMAL], [3, scale]))
    for header in bad_headers:
        decoded = rm.decode_header(header)
        count = rm.beat_count(max(decoded.rows, 1), max(min(decoded.cols, 24), 1),
                              min(decoded.heap_len, 1024))
        case.add_raw(filler(rng, header, count), rm.CAUSE_HEADER)
        good()

    # Bad header beat that carries tlast itself
    case.add_raw([Beat(raw_header(0, 0, 0), True)], rm.CAUSE_HEADER)
    good()
    case.add_raw([Beat(raw_header(8, 3, 0, [TYPE_INT32, 7, TYPE_INT32]), True)], rm.CAUSE_HEADER)
    good()

    # Early tlast in the header, null, value and heap beats
    batch = random_batch(rng, 20, 5, [TYPE_INT32, TYPE_STRING, TYPE_FP32, TYPE_DECIMAL,
                                      TYPE_STRING], null_rate=0.1)
    beats = batch.beats()
    for count in (1, 2, 3, 10, len(beats) - 2, len(beats) - 1):
        case.add_raw(truncate(beats, count), rm.CAUSE_SHORT)
        good()

    # Missing tlast, then junk beats up to a tlast
    case.add_raw(without_last(beats, filler(rng, rng.getrandbits(256), 3)), rm.CAUSE_LONG)
    good()

    # Missing tlast, so the good batch behind it is discarded
    swallowed = random_batch(rng, 4, 2, null_rate=0.0).beats()
    case.add_raw(without_last(random_batch(rng, 6, 3).beats(), swallowed), rm.CAUSE_LONG)
    good()

    # Heap overrun by one byte
    heap = Heap(random_text(rng, 40))
    overrun = Batch(3, [
        Column(TYPE_INT32, [1, 2, 3]),
        Column(TYPE_STRING, [string_word(0, 4), string_word(30, 11), string_word(1, 1)]),
    ], heap.bytes())
    case.add(overrun, cause=rm.CAUSE_HEAP)
    good()
    edge = Batch(2, [Column(TYPE_STRING, [string_word(0, 0), string_word(41, 0)])], heap.bytes())
    case.add(edge, cause=rm.CAUSE_HEAP)
    good()
    case.add(Batch(1, [Column(TYPE_STRING, [string_word(0xFFFF, 0xFFFF)])], heap.bytes()),
             cause=rm.CAUSE_HEAP)
    good()

    # Lowest code wins
    case.add_raw(filler(rng, raw_header(4, 2, 1025), 2), rm.CAUSE_HEADER)
    good()
    case.add_raw(truncate(overrun.beats(), 3), rm.CAUSE_SHORT)
    good()
    case.add_raw(without_last(overrun.beats(), filler(rng, 0, 1)), rm.CAUSE_LONG)
    good()

    # Legal batches that look suspicious
    batch = Batch(3, [
        column(TYPE_STRING, [string_word(0, 40), None, string_word(40, 0)], null_word=0xFFFFFFFF),
        column(TYPE_INT32, [7, 8, 9], scale=15),
    ], heap.bytes())
    case.add(batch, noise=Ones())
    header = raw_header(2, 2, 0, [TYPE_INT32, TYPE_DATE] + [7] * 22, [15] * 24)
    beats = Batch(2, [Column(TYPE_INT32, [1, 2]), Column(TYPE_DATE, [3, 4])]).beats()
    case.add_raw([Beat(header, False)] + beats[1:], rm.CAUSE_NONE)
    good()
    return case


def short_fp32(rng):
    while True:
        roll = rng.random()
        if roll < 0.4:
            value = rng.randint(-9999999, 99999999)
        elif roll < 0.8:
            value = rng.randint(-999999, 9999999) / 2 ** rng.randint(1, 4)
        else:
            value = rng.randint(-9999, 99999) / 10 ** rng.randint(1, 4)
        word = fp32_word(value)
        if len(rm.format_fp32(word)) <= 9:
            return word


def short_decimal(rng, scale):
    while True:
        limit = 10 ** rng.randint(1, 9)
        word = int32_word(rng.randint(-limit, limit))
        if len(rm.format_decimal(word, scale)) <= 9:
            return word


def case_workload():
    rng = random.Random(606)
    case = Case("workload")
    for _ in range(16):
        columns = []
        for c in range(12):
            col_type = (TYPE_INT32, TYPE_DECIMAL, TYPE_FP32)[(c + rng.randint(0, 2)) % 3]
            scale = rng.randint(0, 6) if col_type == TYPE_DECIMAL else 0
            if col_type == TYPE_INT32:
                values = [int32_word(rng.randint(-99999999, 999999999)) for _ in range(64)]
            elif col_type == TYPE_DECIMAL:
                values = [short_decimal(rng, scale) for _ in range(64)]
            else:
                values = [short_fp32(rng) for _ in range(64)]
            columns.append(Column(col_type, values, 0, scale))
        batch = Batch(64, columns)
        assert max(len(field) for line in rm.format_batch(batch).splitlines()
                   for field in line.split(b",")) <= 9
        case.add(batch)
    return case


def case_review_r2():
    rng = random.Random(707)
    case = Case("review_r2")

    # Last row ends in 200 quotes
    heap = Heap()
    names = [heap.put(random_text(rng, rng.randint(0, 12))) for _ in range(7)]
    names.append(heap.put(b'"' * 200))
    case.add(Batch(8, [
        Column(TYPE_INT32, [int32_word(r * 11) for r in range(8)]),
        Column(TYPE_DECIMAL, [int32_word(-r * 1234) for r in range(8)], 0, 2),
        Column(TYPE_STRING, names),
    ], heap.bytes()))

    # Queue two batches reading the same heap offsets with other bytes
    for fill in (b"0123456789abcdef", b"QRSTUVWXYZ-=+*/!"):
        heap = Heap((fill * 16)[:220])
        strings = [string_word(r * 3, r + 1) for r in range(7)] + [string_word(0, 200)]
        case.add(Batch(8, [
            Column(TYPE_STRING, strings),
            Column(TYPE_FP32, [fp32_word(rng.uniform(-1e6, 1e6)) for _ in range(8)]),
            Column(TYPE_STRING, list(reversed(strings))),
        ], heap.bytes()))
    return case


def case_review_r3():
    rng = random.Random(808)
    case = Case("review_r3")
    numeric = [TYPE_INT32, TYPE_DECIMAL, TYPE_FP32, TYPE_DATE, TYPE_INT32, TYPE_FP32]
    case.add(random_batch(rng, 32, 6, numeric, null_rate=0.0))
    case.add(Batch(2, [
        Column(TYPE_INT32, [7, 8]),
        Column(TYPE_STRING, [string_word(0, 1024), string_word(100, 3)]),
    ], b'"' * 1024))
    case.add(random_batch(rng, 32, 6, numeric, null_rate=0.0))
    return case


def case_review_r4():
    rng = random.Random(909)
    case = Case("review_r4")
    case.add(Batch(1, [
        Column(TYPE_INT32, [1]),
        Column(TYPE_STRING, [string_word(0, 20)]),
        Column(TYPE_INT32, [2]),
    ], b"abcdefghijklmnopqrst"))
    case.add(random_batch(rng, 5, 4, [TYPE_STRING, TYPE_INT32, TYPE_FP32, TYPE_DECIMAL],
                          null_rate=0.0))
    case.add(random_batch(rng, 5, 4, [TYPE_STRING, TYPE_STRING, TYPE_INT32, TYPE_STRING],
                          null_rate=0.0))
    case.add(Batch(2, [
        Column(TYPE_INT32, [1, 3]),
        Column(TYPE_STRING, [string_word(0, 20), string_word(2, 5)]),
        Column(TYPE_INT32, [2, 4]),
    ], b"abcdefghijklmnopqrst"))
    return case


def complement(batch, rng):
    """The same shape with every value word, null bit and heap byte changed."""
    row_mask = (1 << batch.rows) - 1
    columns = []
    for col in batch.columns:
        nulls = col.nulls ^ row_mask
        values = [value ^ rm.MASK32 for value in col.values]

        # Give every non-null string a fresh descriptor inside the heap
        if col.type == TYPE_STRING:
            for r in range(batch.rows):
                while not nulls >> r & 1 and values[r] == col.values[r] ^ rm.MASK32:
                    offset = rng.randint(0, rm.MAX_HEAP)
                    word = string_word(offset, rng.randint(0, min(40, rm.MAX_HEAP - offset)))
                    if word != col.values[r]:
                        values[r] = word
        columns.append(Column(col.type, values, nulls, col.scale))
    heap = bytes(byte ^ 0xFF for byte in batch.heap)
    return Batch(batch.rows, columns, heap)


def case_reuse_r14():
    rng = random.Random(1414)
    case = Case("reuse_r14")
    types = [(TYPE_INT32, TYPE_DECIMAL, TYPE_DATE, TYPE_FP32, TYPE_STRING, TYPE_STRING)[c % 6]
             for c in range(24)]
    for _ in range(2):
        first = random_batch(rng, 64, 24, types, null_rate=0.3)
        second = random_batch(rng, 64, 24, types, null_rate=0.3)
        first.heap = bytes(rng.getrandbits(8) for _ in range(1024))
        second.heap = bytes(rng.getrandbits(8) for _ in range(1024))
        for batch in (first, second, complement(first, rng), complement(second, rng)):
            case.add(batch, noise=rng)
    for rows, cols in ((37, 13), (5, 2)):
        case.add(random_batch(rng, rows, cols, types[:cols], null_rate=0.2), noise=rng)
    return case


def case_crlf():
    rng = random.Random(1111)
    case = Case("crlf", delim=0x3B, crlf=True)
    heap = Heap()
    strings = [heap.put(text) for text in (b"a;b", b"x\r\ny", b"1,2", b'q"q', b"", b";", b"\r\n")]
    case.add(Batch(7, [
        Column(TYPE_STRING, strings),
        Column(TYPE_INT32, [int32_word(-r) for r in range(7)]),
        Column(TYPE_DECIMAL, [int32_word(r * 125) for r in range(7)], 0, 3),
    ], heap.bytes()))
    for rows, cols in ((1, 1), (16, 5), (64, 24), (10, 3)):
        case.add(random_batch(rng, rows, cols, null_rate=0.1))
    return case


def case_random():
    rng = random.Random(1234)
    case = Case("random")
    for n in range(60):
        rows = rng.choice((rng.randint(1, 64), rng.randint(1, 8), 64))
        cols = rng.choice((rng.randint(1, 24), rng.randint(1, 6)))
        batch = random_batch(rng, rows, cols, heap_budget=rng.choice((64, 300, 1024)))
        case.add(batch, noise=rng if n % 2 else None)

        # Insert a malformed batch now and then
        if n % 10 == 5:
            beats = random_batch(rng, rng.randint(1, 20), rng.randint(1, 8)).beats(rng)
            kind = (n // 10) % 4
            if kind == 0:
                case.add_raw(filler(rng, raw_header(rng.randint(65, 127), 3, 0), 5), rm.CAUSE_HEADER)
            elif kind == 1:
                case.add_raw(truncate(beats, rng.randint(1, len(beats) - 1)), rm.CAUSE_SHORT)
            elif kind == 2:
                case.add_raw(without_last(beats, filler(rng, rng.getrandbits(256), 2)),
                             rm.CAUSE_LONG)
            else:
                heap = Heap(random_text(rng, 10))
                case.add(Batch(2, [Column(TYPE_STRING, [string_word(0, 10), string_word(5, 6)])],
                               heap.bytes()), cause=rm.CAUSE_HEAP)
    return case


CASES = {
    "types": case_types,
    "strings": case_strings,
    "nulls": case_nulls,
    "shapes": case_shapes,
    "malformed": case_malformed,
    "workload": case_workload,
    "review_r2": case_review_r2,
    "review_r3": case_review_r3,
    "review_r4": case_review_r4,
    "reuse_r14": case_reuse_r14,
    "crlf": case_crlf,
    "random": case_random,
    "nan": case_nan,
}


def write_all(out_dir, names=None):
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in names or CASE_NAMES:
        CASES[name]().write(out_dir)

    # Check the folder budget
    total = sum(path.stat().st_size for path in out_dir.glob("*.hex"))
    print(f"  {total} bytes of vectors in {out_dir}")
    assert total < MAX_FOLDER_BYTES


def main():
    parser = argparse.ArgumentParser(description="Write the Seram-RFMT testbench vectors.")
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT)
    parser.add_argument("cases", nargs="*", help="case names, all cases when none is given")
    args = parser.parse_args()
    unknown = sorted(set(args.cases) - set(CASE_NAMES))
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    print(f"gen_cases: writing {args.out}")
    write_all(args.out, args.cases)
    print("gen_cases: done")


if __name__ == "__main__":
    main()
