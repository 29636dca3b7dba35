# Seram-RFMT reference model

import struct
from dataclasses import dataclass, field
from typing import NamedTuple

TYPE_INT32 = 0
TYPE_DECIMAL = 1
TYPE_DATE = 2
TYPE_FP32 = 3
TYPE_STRING = 4
NUMERIC_TYPES = (TYPE_INT32, TYPE_DECIMAL, TYPE_DATE, TYPE_FP32)

CAUSE_NONE = 0
CAUSE_HEADER = 1
CAUSE_SHORT = 2
CAUSE_LONG = 3
CAUSE_HEAP = 4

MAX_ROWS = 64
MAX_COLS = 24
MAX_HEAP = 1024
MAX_SCALE = 9
MAX_NUMERIC_CHARS = 15

BEAT_BYTES = 32
WORD_BYTES = 32
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

DATE_MIN = -719528
DATE_MAX = 2932896

DEFAULT_DELIM = 0x2C


class Beat(NamedTuple):
    data: int
    last: bool


class Word(NamedTuple):
    data: int
    keep: int
    last: bool


# Word helpers

def signed32(word):
    word &= MASK32
    return word - (1 << 32) if word >> 31 else word


def int32_word(value):
    return value & MASK32


def fp32_word(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def string_word(offset, length):
    return (offset & 0xFFFF) | (length & 0xFFFF) << 16


def ceil_div(a, b):
    return -(-a // b)


# Header layout

@dataclass
class Header:
    rows: int
    cols: int
    heap_len: int
    types: list[int]
    scales: list[int]


def header_word(rows, cols, heap_len, types, scales):
    word = (rows & 0x7F) | (cols & 0x1F) << 8 | (heap_len & 0x7FF) << 16
    for c, (col_type, scale) in enumerate(zip(types, scales)):
        word |= (col_type & 0x7) << (64 + 8 * c)
        word |= (scale & 0xF) << (68 + 8 * c)
    return word


def header_used_bits(cols):
    mask = 0x7F | 0x1F << 8 | 0x7FF << 16
    for c in range(min(cols, MAX_COLS)):
        mask |= 0x7 << (64 + 8 * c)
        mask |= 0xF << (68 + 8 * c)
    return mask


def decode_header(word):
    cols = (word >> 8) & 0x1F
    descriptors = [(word >> (64 + 8 * c)) & 0xFF for c in range(min(cols, MAX_COLS))]
    return Header(
        rows=word & 0x7F,
        cols=cols,
        heap_len=(word >> 16) & 0x7FF,
        types=[d & 0x7 for d in descriptors],
        scales=[d >> 4 for d in descriptors],
    )


def header_cause(header):
    if not 1 <= header.rows <= MAX_ROWS:
        return CAUSE_HEADER
    if not 1 <= header.cols <= MAX_COLS:
        return CAUSE_HEADER
    if header.heap_len > MAX_HEAP:
        return CAUSE_HEADER
    for col_type, scale in zip(header.types, header.scales):
        if col_type > TYPE_STRING:
            return CAUSE_HEADER
        if col_type == TYPE_DECIMAL and scale > MAX_SCALE:
            return CAUSE_HEADER
    return CAUSE_NONE


def beat_count(rows, cols, heap_len):
    return 1 + ceil_div(cols, 4) + cols * ceil_div(rows, 8) + ceil_div(heap_len, BEAT_BYTES)


# Batch description

@dataclass
class Column:
    type: int
    values: list[int]
    nulls: int = 0
    scale: int = 0

    def is_null(self, row):
        return bool(self.nulls >> row & 1)


@dataclass
class Batch:
    rows: int
    columns: list[Column]
    heap: bytes = b""
    heap_len: int | None = None

    @property
    def cols(self):
        return len(self.columns)

    @property
    def heap_length(self):
        return len(self.heap) if self.heap_len is None else self.heap_len

    def header(self):
        return Header(
            rows=self.rows,
            cols=self.cols,
            heap_len=self.heap_length,
            types=[col.type for col in self.columns],
            scales=[col.scale for col in self.columns],
        )

    def beat_count(self):
        return beat_count(self.rows, self.cols, self.heap_length)

    def beats(self, noise=None):
        """Encode the batch. A noise source (anything with getrandbits) fills the ignored bits."""
        return _encode(self, noise)


def _junk(noise, bits):
    return noise.getrandbits(bits) if noise is not None else 0


def _encode(batch, noise):
    rows = batch.rows
    cols = batch.cols
    heap_len = batch.heap_length
    words = []

    # Header beat
    header = header_word(rows, cols, heap_len,
                         [col.type for col in batch.columns],
                         [col.scale for col in batch.columns])
    header |= _junk(noise, 256) & ~header_used_bits(cols)
    words.append(header)

    # Null bitmap beats
    row_mask = (1 << rows) - 1 if rows < 64 else MASK64
    for k in range(ceil_div(cols, 4)):
        word = 0
        for j in range(4):
            c = 4 * k + j
            if c < cols:
                bitmap = batch.columns[c].nulls & row_mask
                bitmap |= _junk(noise, 64) & ~row_mask & MASK64
            else:
                bitmap = _junk(noise, 64)
            word |= bitmap << (64 * j)
        words.append(word)

    # Value beats
    for col in batch.columns:
        for b in range(ceil_div(rows, 8)):
            word = 0
            for i in range(8):
                r = 8 * b + i
                value = col.values[r] & MASK32 if r < rows else _junk(noise, 32)
                word |= value << (32 * i)
            words.append(word)

    # Heap beats
    heap = bytes(batch.heap[:heap_len]).ljust(heap_len, b"\0")
    for b in range(ceil_div(heap_len, BEAT_BYTES)):
        chunk = heap[BEAT_BYTES * b:BEAT_BYTES * (b + 1)]
        word = int.from_bytes(chunk, "little")
        word |= _junk(noise, 256) & ~((1 << (8 * len(chunk))) - 1)
        words.append(word)

    return [Beat(word, n == len(words) - 1) for n, word in enumerate(words)]


def parse_batch(beats):
    """Decode the beats of a batch whose header is legal back into a Batch."""
    header = decode_header(beats[0].data)
    rows = header.rows
    cols = header.cols
    expected = beat_count(rows, cols, header.heap_len)
    if header_cause(header) != CAUSE_NONE or len(beats) != expected:
        raise ValueError("beats do not hold a complete batch with a legal header")

    # Null bitmaps
    row_mask = (1 << rows) - 1
    null_beats = [beat.data for beat in beats[1:1 + ceil_div(cols, 4)]]
    nulls = [(null_beats[c // 4] >> (64 * (c % 4))) & row_mask for c in range(cols)]

    # Values
    position = 1 + ceil_div(cols, 4)
    beats_per_column = ceil_div(rows, 8)
    columns = []
    for c in range(cols):
        values = []
        for r in range(rows):
            beat = beats[position + beats_per_column * c + r // 8].data
            values.append((beat >> (32 * (r % 8))) & MASK32)
        columns.append(Column(header.types[c], values, nulls[c], header.scales[c]))

    # Heap
    position += cols * beats_per_column
    heap = b"".join(beat.data.to_bytes(BEAT_BYTES, "little") for beat in beats[position:])
    return Batch(rows, columns, heap[:header.heap_len])


def heap_cause(batch):
    heap_len = batch.heap_length
    for col in batch.columns:
        if col.type != TYPE_STRING:
            continue
        for r in range(batch.rows):
            if col.is_null(r):
                continue
            offset = col.values[r] & 0xFFFF
            length = col.values[r] >> 16 & 0xFFFF
            if offset + length > heap_len:
                return CAUSE_HEAP
    return CAUSE_NONE


def batch_cause(batch):
    """Cause code of a batch sent whole with tlast on its last beat."""
    return header_cause(batch.header()) or heap_cause(batch)


# Calendar

def civil_from_days(days):
    z = days + 719468
    era = z // 146097
    day_of_era = z - era * 146097
    year_of_era = (day_of_era - day_of_era // 1460 + day_of_era // 36524
                   - day_of_era // 146096) // 365
    day_of_year = day_of_era - (365 * year_of_era + year_of_era // 4 - year_of_era // 100)
    month_index = (5 * day_of_year + 2) // 153
    day = day_of_year - (153 * month_index + 2) // 5 + 1
    month = month_index + 3 if month_index < 10 else month_index - 9
    year = year_of_era + era * 400 + (1 if month <= 2 else 0)
    return year, month, day


def days_from_civil(year, month, day):
    year -= 1 if month <= 2 else 0
    era = year // 400
    year_of_era = year - era * 400
    month_index = month - 3 if month > 2 else month + 9
    day_of_year = (153 * month_index + 2) // 5 + day - 1
    day_of_era = year_of_era * 365 + year_of_era // 4 - year_of_era // 100 + day_of_year
    return era * 146097 + day_of_era - 719468


# Field text

def format_int32(word):
    return str(signed32(word))


def format_decimal(word, scale):
    value = signed32(word)
    sign = "-" if value < 0 else ""
    if scale == 0:
        return sign + str(abs(value))
    whole, fraction = divmod(abs(value), 10 ** scale)
    return f"{sign}{whole}.{fraction:0{scale}d}"


def format_date(word):
    days = signed32(word)
    if not DATE_MIN <= days <= DATE_MAX:
        return str(days)
    year, month, day = civil_from_days(days)
    return f"{year:04d}-{month:02d}-{day:02d}"


def format_fp32(word):
    word &= MASK32
    # Every NaN is "nan", although glibc prints "-nan" for a set sign bit
    if (word >> 23) & 0xFF == 0xFF and word & 0x7FFFFF:
        return "nan"
    return "%.9g" % struct.unpack("<f", word.to_bytes(4, "little"))[0]


def format_numeric(col_type, scale, word):
    if col_type == TYPE_INT32:
        text = format_int32(word)
    elif col_type == TYPE_DECIMAL:
        text = format_decimal(word, scale)
    elif col_type == TYPE_DATE:
        text = format_date(word)
    elif col_type == TYPE_FP32:
        text = format_fp32(word)
    else:
        raise ValueError(f"type {col_type} is not numeric")
    assert len(text) <= MAX_NUMERIC_CHARS, text
    return text


def format_string(data):
    return b'"' + bytes(data).replace(b'"', b'""') + b'"'


def format_field(column, row, heap):
    if column.is_null(row):
        return b""
    word = column.values[row] & MASK32
    if column.type == TYPE_STRING:
        offset = word & 0xFFFF
        length = word >> 16
        return format_string(heap[offset:offset + length])
    return format_numeric(column.type, column.scale, word).encode("ascii")


def format_batch(batch, delim=DEFAULT_DELIM, crlf=False):
    """Exact CSV bytes of a well-formed batch."""
    cause = batch_cause(batch)
    if cause != CAUSE_NONE:
        raise ValueError(f"batch is malformed (cause {cause})")
    separator = bytes([delim])
    terminator = b"\r\n" if crlf else b"\n"
    heap = bytes(batch.heap[:batch.heap_length])
    lines = []
    for r in range(batch.rows):
        fields = [format_field(col, r, heap) for col in batch.columns]
        lines.append(separator.join(fields) + terminator)
    return b"".join(lines)


# Output words

def split_words(text):
    words = []
    for start in range(0, len(text), WORD_BYTES):
        chunk = text[start:start + WORD_BYTES]
        words.append(Word(
            data=int.from_bytes(chunk, "little"),
            keep=(1 << len(chunk)) - 1,
            last=start + WORD_BYTES >= len(text),
        ))
    return words


# Beat stream

@dataclass
class BatchResult:
    beats: int
    cause: int
    rows: int = 0
    text: bytes = b""
    words: list[Word] = field(default_factory=list)


class Formatter:
    """Port-level model: beats in, batch results and register counters out."""

    def __init__(self, delim=DEFAULT_DELIM, crlf=False):
        self.delim = delim
        self.crlf = crlf
        self.batches = 0
        self.dropped = 0
        self.rows = 0
        self.words = 0
        self.cause = CAUSE_NONE
        self._beats = []
        self._config = None
        self._expected = 0
        self._cause = CAUSE_NONE

    @property
    def pending(self):
        return len(self._beats)

    def counters(self):
        return self.batches, self.dropped, self.rows, self.words, self.cause

    def feed(self, beats):
        results = []
        for beat in beats:
            result = self._take(Beat(beat[0], bool(beat[1])))
            if result is not None:
                results.append(result)
        return results

    def _take(self, beat):
        # Latch header and configuration
        if not self._beats:
            header = decode_header(beat.data)
            self._config = (self.delim, self.crlf)
            self._cause = header_cause(header)
            self._expected = beat_count(header.rows, header.cols, header.heap_len)
        self._beats.append(beat)

        # Check framing against the header
        count = len(self._beats)
        if self._cause == CAUSE_NONE:
            if beat.last and count < self._expected:
                self._cause = CAUSE_SHORT
            elif not beat.last and count == self._expected:
                self._cause = CAUSE_LONG

        if not beat.last:
            return None
        return self._close()

    def _close(self):
        beats = self._beats
        self._beats = []
        cause = self._cause
        if cause == CAUSE_NONE:
            batch = parse_batch(beats)
            cause = heap_cause(batch)

        # Drop
        if cause != CAUSE_NONE:
            self.dropped = (self.dropped + 1) & MASK32
            self.cause = cause
            return BatchResult(len(beats), cause)

        # Format
        text = format_batch(batch, *self._config)
        words = split_words(text)
        self.batches = (self.batches + 1) & MASK32
        self.rows = (self.rows + batch.rows) & MASK32
        self.words = (self.words + len(words)) & MASK32
        return BatchResult(len(beats), CAUSE_NONE, batch.rows, text, words)


def run_stream(beats, delim=DEFAULT_DELIM, crlf=False):
    formatter = Formatter(delim, crlf)
    results = formatter.feed(beats)
    return formatter, results
