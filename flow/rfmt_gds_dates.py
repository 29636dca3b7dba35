#!/usr/bin/env python3
"""Clear the dates in a GDSII stream file, in place.

The flow's stream-out writes the time of the run into the library header (BGNLIB) and into every
structure header (BGNSTR), so two builds of the same database give files that differ in those
fields alone. This script sets each of their twelve date fields to zero, as KLayout does when it
writes with timestamps off, and changes no other byte. It walks the file record by record and
stops with an error on a record that it cannot read, or on a file that does not end with ENDLIB.

Usage: rfmt_gds_dates.py FILE.gds
"""

import os
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATE_BYTES = 24  # two dates of six 2-byte integers each


def clear_dates(data: bytearray) -> int:
    """Zero the dates of every BGNLIB and BGNSTR record; return how many records were cleared."""
    position = 0
    cleared = 0
    size = len(data)
    while position < size:
        if position + 4 > size:
            raise ValueError(f"truncated record header at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > size:
            raise ValueError(f"record of length {length} at byte {position} does not fit the file")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ValueError(f"header record 0x{kind:04x} at byte {position} has length {length}")
            data[position + 4:position + 4 + DATE_BYTES] = bytes(DATE_BYTES)
            cleared += 1
        position += length
        if kind == ENDLIB:
            # A stream may be padded with zero bytes to a block boundary after ENDLIB
            if any(data[position:]):
                raise ValueError(f"data after ENDLIB at byte {position}")
            return cleared
    raise ValueError("no ENDLIB record")


def main() -> int:
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    path = sys.argv[1]
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    try:
        cleared = clear_dates(data)
    except ValueError as error:
        print(f"rfmt_gds_dates: FAIL, {path}: {error}", file=sys.stderr)
        return 1
    if cleared == 0:
        print(f"rfmt_gds_dates: FAIL, {path}: no BGNLIB or BGNSTR record", file=sys.stderr)
        return 1
    temporary = path + ".dates"
    with open(temporary, "wb") as handle:
        handle.write(data)
    os.replace(temporary, path)
    print(f"rfmt_gds_dates: cleared the dates of {cleared} header records in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
