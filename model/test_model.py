# Seram-RFMT reference model tests

import datetime
import random
import shutil
import struct
import subprocess
import sys
from pathlib import Path

import pytest

MODEL_DIR = Path(__file__).resolve().parent
REPO = MODEL_DIR.parent
BUILD_DIR = REPO / "build" / "model"
CASES_DIR = REPO / "tests" / "cases"
sys.path.insert(0, str(MODEL_DIR))

import rfmt_model as rm
from rfmt_model import (TYPE_DATE, TYPE_DECIMAL, TYPE_FP32, TYPE_INT32, TYPE_STRING,
                        Batch, Beat, Column, fp32_word, int32_word, string_word)

FP32_PRINTF_C = """\
/* FP32 printf reference, written by model/test_model.py */
#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <string.h>

int main(void)
{
    uint32_t word;
    float value;

    while (fread(&word, sizeof word, 1, stdin) == 1) {
        memcpy(&value, &word, sizeof value);
        if (isnan(value))
            puts("nan");
        else
            printf("%.9g\\n", value);
    }
    return 0;
}
"""


# Field text

@pytest.mark.parametrize("value, text", [
    (-2147483648, "-2147483648"),
    (2147483647, "2147483647"),
    (0, "0"),
    (-1, "-1"),
    (42, "42"),
    (1000000000, "1000000000"),
])
def test_int32_text(value, text):
    assert rm.format_int32(int32_word(value)) == text


@pytest.mark.parametrize("value, scale, text", [
    (-5, 3, "-0.005"),
    (0, 0, "0"),
    (0, 2, "0.00"),
    (1, 9, "0.000000001"),
    (-1, 9, "-0.000000001"),
    (100, 2, "1.00"),
    (-2147483648, 9, "-2.147483648"),
    (2147483647, 9, "2.147483647"),
    (2147483647, 0, "2147483647"),
    (-2147483648, 0, "-2147483648"),
    (-1234567890, 4, "-123456.7890"),
    (1000000000, 9, "1.000000000"),
    (999999999, 9, "0.999999999"),
    (12, 1, "1.2"),
    (-12, 5, "-0.00012"),
])
def test_decimal_text(value, scale, text):
    assert rm.format_decimal(int32_word(value), scale) == text


@pytest.mark.parametrize("days, text", [
    (0, "1970-01-01"),
    (-1, "1969-12-31"),
    (-719528, "0000-01-01"),
    (-719468, "0000-03-01"),
    (-719529, "-719529"),
    (2932896, "9999-12-31"),
    (2932897, "2932897"),
    (11016, "2000-02-29"),
    (11017, "2000-03-01"),
    (-25509, "1900-02-28"),
    (-25508, "1900-03-01"),
    (-2147483648, "-2147483648"),
    (2147483647, "2147483647"),
])
def test_date_text(days, text):
    assert rm.format_date(int32_word(days)) == text


def test_date_against_datetime():
    ordinal_of_epoch = datetime.date(1970, 1, 1).toordinal()
    first = datetime.date(1, 1, 1).toordinal() - ordinal_of_epoch
    print(f"checking {rm.DATE_MAX - rm.DATE_MIN + 1} day counts")
    for days in range(rm.DATE_MIN, rm.DATE_MAX + 1):
        civil = rm.civil_from_days(days)
        assert rm.days_from_civil(*civil) == days
        if days >= first:
            date = datetime.date.fromordinal(days + ordinal_of_epoch)
            assert civil == (date.year, date.month, date.day), days


@pytest.mark.parametrize("word, text", [
    (0x00000001, "1.40129846e-45"),
    (0x007FFFFF, "1.17549421e-38"),
    (0x00800000, "1.17549435e-38"),
    (0x80800000, "-1.17549435e-38"),
    (0x7F7FFFFF, "3.40282347e+38"),
    (0x00000000, "0"),
    (0x80000000, "-0"),
    (0x7F800000, "inf"),
    (0xFF800000, "-inf"),
    (0x7FC00000, "nan"),
    (0x7F800001, "nan"),
    (0xFFC00001, "nan"),
    (0xFFFFFFFF, "nan"),
    (0x3F800000, "1"),
    (0x3DCCCCCD, "0.100000001"),
    (0x38D1B717, "9.99999975e-05"),
    (0x4E6E6B27, "999999936"),
    (0x4E6E6B28, "1e+09"),
    (0x38800000, "6.10351562e-05"),
    (0x49742402, "1000000.12"),
    (0x49742406, "1000000.38"),
    (0x4B800000, "16777216"),
    (0x3F000000, "0.5"),
])
def test_fp32_text(word, text):
    assert rm.format_fp32(word) == text


@pytest.mark.parametrize("sign", [0x80000000, 0])
@pytest.mark.parametrize("payload", [0x000001, 0x200000, 0x3FFFFF, 0x400000, 0x400001, 0x7FFFFF])
def test_fp32_nan_text(sign, payload):
    assert rm.format_fp32(sign | 0x7F800000 | payload) == "nan"


@pytest.mark.parametrize("word, text", [
    (0x7F800000, "inf"),
    (0xFF800000, "-inf"),
    (0x7F7FFFFF, "3.40282347e+38"),
    (0xFF7FFFFF, "-3.40282347e+38"),
    (0xFF7FFFFE, "-3.40282326e+38"),
    (0x807FFFFF, "-1.17549421e-38"),
])
def test_fp32_beside_nan_text(word, text):
    assert rm.format_fp32(word) == text


@pytest.mark.parametrize("data, text", [
    (b"", b'""'),
    (b'a"b', b'"a""b"'),
    (b'"', b'""""'),
    (b'""', b'""""""'),
    (b"a,b\r\n", b'"a,b\r\n"'),
    (b"\x00\xff", b'"\x00\xff"'),
])
def test_string_text(data, text):
    assert rm.format_string(data) == text


# FP32 against the C library

def fp32_sample(count):
    rng = random.Random(7)
    words = [0, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001,
             0xFF800001, 0x7FFFFFFF, 0xFFFFFFFF, 1, 0x80000001, 0x007FFFFF, 0x00800000,
             0x7F7FFFFF, 0xFF7FFFFF]

    # Walk the decades and powers of two
    for k in range(-45, 39):
        centre = fp32_word(10.0 ** k) & 0x7FFFFFFF
        for magnitude in range(max(0, centre - 40), min(0x7F7FFFFF, centre + 40) + 1):
            words += [magnitude, magnitude | 0x80000000]
    words += [exponent << 23 for exponent in range(1, 255)]
    words += [1 << bit for bit in range(23)]

    # Add ties of ten significant digits
    for k in range(3, 15):
        m = -(-10 ** 9 // 5 ** k) | 1
        for offset in range(0, 400, 2):
            if (m + offset) * 5 ** k < 10 ** 10 and m + offset < 1 << 24:
                word = fp32_word((m + offset) / 2 ** k)
                words += [word, word ^ 0x80000000]

    # Fill with every exponent and uniform patterns
    while len(words) < count // 2:
        words.append(rng.getrandbits(9) << 23 | rng.getrandbits(23))
    while len(words) < count:
        words.append(rng.getrandbits(32))
    return words


def test_fp32_matches_glibc():
    gcc = shutil.which("gcc")
    if gcc is None:
        pytest.fail("gcc is not on PATH, so the FP32 cross-check cannot run")
    BUILD_DIR.mkdir(parents=True, exist_ok=True)
    source = BUILD_DIR / "fp32_printf.c"
    binary = BUILD_DIR / "fp32_printf"
    source.write_text(FP32_PRINTF_C)
    subprocess.run([gcc, "-O2", "-o", str(binary), str(source)], check=True)

    words = fp32_sample(300000)
    print(f"comparing {len(words)} FP32 values with {binary.name}")
    data = struct.pack(f"<{len(words)}I", *words)
    output = subprocess.run([str(binary)], input=data, capture_output=True, check=True).stdout
    expected = output.decode("ascii").splitlines()
    assert len(expected) == len(words)
    mismatches = [(f"{word:08x}", rm.format_fp32(word), text)
                  for word, text in zip(words, expected) if rm.format_fp32(word) != text]
    assert not mismatches, mismatches[:10]


# Batches

def small_batch():
    return Batch(2, [
        Column(TYPE_INT32, [1, int32_word(-7)]),
        Column(TYPE_STRING, [string_word(0, 3), 0xFFFFFFFF], nulls=0b10),
        Column(TYPE_DECIMAL, [5, int32_word(-100)], scale=2),
        Column(TYPE_DATE, [0, int32_word(-719528)], nulls=0b01),
        Column(TYPE_FP32, [fp32_word(0.5), 0xFFC00000]),
    ], b'a"b')


def test_batch_text():
    assert rm.format_batch(small_batch()) == (
        b'1,"a""b",0.05,,0.5\n'
        b'-7,,-1.00,0000-01-01,nan\n')
    assert rm.format_batch(small_batch(), delim=0x3B, crlf=True) == (
        b'1;"a""b";0.05;;0.5\r\n'
        b'-7;;-1.00;0000-01-01;nan\r\n')


@pytest.mark.parametrize("length, keeps", [
    (1, [0x1]),
    (32, [0xFFFFFFFF]),
    (33, [0xFFFFFFFF, 0x1]),
    (64, [0xFFFFFFFF, 0xFFFFFFFF]),
    (70, [0xFFFFFFFF, 0xFFFFFFFF, 0x3F]),
])
def test_split_words(length, keeps):
    text = bytes(range(1, length + 1))
    words = rm.split_words(text)
    assert [word.keep for word in words] == keeps
    assert [word.last for word in words] == [False] * (len(keeps) - 1) + [True]
    assert b"".join(word.data.to_bytes(32, "little") for word in words)[:length] == text


def random_batch(rng, rows, cols):
    heap = bytes(rng.getrandbits(8) for _ in range(rng.randint(0, 1024)))
    columns = []
    for _ in range(cols):
        col_type = rng.randint(0, 4)
        values = []
        for _ in range(rows):
            if col_type == TYPE_STRING:
                offset = rng.randint(0, len(heap))
                values.append(string_word(offset, rng.randint(0, len(heap) - offset)))
            else:
                values.append(rng.getrandbits(32))
        scale = rng.randint(0, 9) if col_type == TYPE_DECIMAL else rng.randint(0, 15)
        columns.append(Column(col_type, values, rng.getrandbits(rows), scale))
    return Batch(rows, columns, heap)


def test_round_trip():
    rng = random.Random(11)
    for n in range(300):
        rows = rng.choice((1, 8, 9, 64, rng.randint(1, 64)))
        cols = rng.choice((1, 4, 5, 24, rng.randint(1, 24)))
        batch = random_batch(rng, rows, cols)
        clean = batch.beats()
        noisy = batch.beats(rng)
        assert len(clean) == len(noisy) == rm.beat_count(rows, cols, len(batch.heap))
        assert [beat.last for beat in noisy] == [False] * (len(noisy) - 1) + [True]
        assert rm.parse_batch(clean) == batch
        assert rm.parse_batch(noisy) == batch
        assert rm.format_batch(rm.parse_batch(noisy)) == rm.format_batch(batch)
    print(f"round trip of {n + 1} batches")


# Malformed streams

def good_batch(seed):
    rng = random.Random(seed)
    return random_batch(rng, rng.randint(1, 12), rng.randint(1, 6))


def header_only(rows, cols, heap_len, types=None, scales=None, last=False):
    types = types or [TYPE_INT32] * min(cols, 24)
    scales = scales or [0] * len(types)
    return Beat(rm.header_word(rows, cols, heap_len, types, scales), last)


def with_last(beats, count):
    kept = [Beat(beat.data, False) for beat in beats[:count]]
    kept[-1] = Beat(kept[-1].data, True)
    return kept


def overrun_batch():
    return Batch(2, [Column(TYPE_STRING, [string_word(0, 2), string_word(8, 3)])], b"0123456789")


def run_segments(segments):
    stream = [beat for beats, _ in segments for beat in beats]
    formatter, results = rm.run_stream(stream)
    assert formatter.pending == 0
    assert [result.cause for result in results] == [cause for _, cause in segments]
    assert [result.beats for result in results] == [len(beats) for beats, _ in segments]
    return formatter, results


def test_malformed_stream():
    goods = [good_batch(seed) for seed in range(12)]
    filler = [Beat(0x1234, False)] * 4 + [Beat(0, True)]
    long_beats = [Beat(beat.data, False) for beat in goods[10].beats()]
    segments = [
        (goods[0].beats(), 0),
        ([header_only(0, 3, 0)] + filler, rm.CAUSE_HEADER),
        (goods[1].beats(), 0),
        ([header_only(4, 25, 0)] + filler, rm.CAUSE_HEADER),
        (goods[2].beats(), 0),
        ([header_only(4, 2, 1025)] + filler, rm.CAUSE_HEADER),
        (goods[3].beats(), 0),
        ([header_only(4, 2, 0, [TYPE_INT32, 6])] + filler, rm.CAUSE_HEADER),
        (goods[4].beats(), 0),
        ([header_only(4, 2, 0, [TYPE_DECIMAL, TYPE_INT32], [10, 0])] + filler, rm.CAUSE_HEADER),
        (goods[5].beats(), 0),
        ([header_only(65, 2, 0, last=True)], rm.CAUSE_HEADER),
        (goods[6].beats(), 0),
        (with_last(goods[7].beats(), 2), rm.CAUSE_SHORT),
        (goods[8].beats(), 0),
        (long_beats + goods[9].beats(), rm.CAUSE_LONG),
        (goods[11].beats(), 0),
        (overrun_batch().beats(), rm.CAUSE_HEAP),
        (goods[0].beats(), 0),
    ]
    formatter, results = run_segments(segments)

    # Only the good batches leave, in order
    kept = [goods[n] for n in (0, 1, 2, 3, 4, 5, 6, 8, 11, 0)]
    texts = [result.text for result in results if result.cause == 0]
    assert texts == [rm.format_batch(batch) for batch in kept]

    # Register counters
    words = sum(len(result.words) for result in results)
    assert formatter.counters() == (10, 9, sum(batch.rows for batch in kept), words,
                                    rm.CAUSE_HEAP)


def test_lowest_code_wins():
    overrun = overrun_batch().beats()
    segments = [
        ([header_only(0, 2, 0)] + with_last(overrun[1:], 1), rm.CAUSE_HEADER),
        (with_last(overrun, 3), rm.CAUSE_SHORT),
        ([Beat(beat.data, False) for beat in overrun] + [Beat(0, True)], rm.CAUSE_LONG),
        (overrun, rm.CAUSE_HEAP),
    ]
    formatter, _ = run_segments(segments)
    assert formatter.counters() == (0, 4, 0, 0, rm.CAUSE_HEAP)


def test_heap_check_exemptions():
    batch = Batch(2, [
        Column(TYPE_STRING, [string_word(0, 10), 0xFFFFFFFF], nulls=0b10),
        Column(TYPE_INT32, [3, 4], scale=15),
    ], b"0123456789")

    # Fill the padding rows with descriptors far beyond the heap
    beats = batch.beats()
    value_beat = beats[2].data | 0xFFFFFFFF << 64 | 0xFFFFFFFF << 224
    beats[2] = Beat(value_beat, False)
    formatter, results = run_segments([(beats, 0)])
    assert results[0].text == b'"0123456789",3\n,4\n'

    # Check that an empty string past the heap end overruns it
    empty = Batch(1, [Column(TYPE_STRING, [string_word(11, 0)])], b"0123456789")
    run_segments([(empty.beats(), rm.CAUSE_HEAP)])


def test_ignored_descriptors():
    types = [TYPE_INT32, TYPE_DATE] + [7] * 22
    header = Beat(rm.header_word(1, 2, 0, types, [15] * 24), False)
    batch = Batch(1, [Column(TYPE_INT32, [5]), Column(TYPE_DATE, [0])])
    _, results = run_segments([([header] + batch.beats()[1:], 0)])
    assert results[0].text == b"5,1970-01-01\n"


def test_config_latched_per_batch():
    formatter = rm.Formatter()
    beats = small_batch().beats()
    first = formatter.feed(beats[:3])
    formatter.delim = 0x3B
    formatter.crlf = True
    second = formatter.feed(beats[3:] + beats)
    assert not first
    assert second[0].text == rm.format_batch(small_batch())
    assert second[1].text == rm.format_batch(small_batch(), 0x3B, True)


def test_counters_wrap():
    formatter = rm.Formatter()
    formatter.words = rm.MASK32
    formatter.feed(small_batch().beats())
    assert formatter.words == 1


# Generated vectors

def is_nan(word):
    return (word >> 23) & 0xFF == 0xFF and word & 0x7FFFFF != 0


def test_nan_case():
    import gen_cases
    case = gen_cases.case_nan()
    _, results, _ = case.run()

    # Collect the columns of every FP32 pattern and check the NaN fields
    columns = {}
    nan_fields = 0
    for (beats, _), result in zip(case.segments, results):
        batch = rm.parse_batch(beats)
        for c, col in enumerate(batch.columns):
            for r, word in enumerate(col.values):
                if col.type != TYPE_FP32 or col.is_null(r):
                    continue
                columns.setdefault(word, set()).add(c)
                if is_nan(word):
                    assert rm.format_field(col, r, batch.heap) == b"nan"
                    nan_fields += 1
        assert b"-nan" not in result.text
    nans = [word for word in columns if is_nan(word)]
    print(f"{nan_fields} NaN fields of {len(nans)} patterns")

    # Both signs of the payload extremes and of the quiet default, and both infinities
    for payload in (0x000001, 0x3FFFFF, 0x400000, 0x7FFFFF):
        for sign in (0x80000000, 0):
            assert sign | 0x7F800000 | payload in nans, hex(sign | payload)
    assert 0x7F800000 in columns and 0xFF800000 in columns

    # Every NaN in even and odd columns, so that both numeric lanes take it
    for word in nans:
        assert {c % 2 for c in columns[word]} == {0, 1}, hex(word)


def test_cases_up_to_date(tmp_path):
    import gen_cases
    gen_cases.write_all(tmp_path)
    expected = sorted(path.name for path in tmp_path.glob("*.hex"))
    committed = sorted(path.name for path in CASES_DIR.glob("*.hex"))
    assert committed == expected, "run model/gen_cases.py to refresh tests/cases"
    for name in expected:
        assert (CASES_DIR / name).read_bytes() == (tmp_path / name).read_bytes(), name
