#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_dates.py
# Copy of a GDSII stream with every library and structure date set to zero
# -----------------------------------------------------------------------------
"""Write IN to OUT with the dates of its BGNLIB and BGNSTR records zeroed.

The layout merge writes the time of the run into each of these records, so
two streams of one layout differ in their dates alone. With the dates zeroed,
as the GDSII writer of KLayout does when it is told to write no time stamps,
a stream is the same from every run of the same layout. The walk fails on a
record shorter than its header, on a record that runs past the end of the
file, on an odd record length, and on a stream without ENDLIB; OUT is then
not written.
"""

import os
import struct
import sys

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATE_BYTES = 24


def zero_dates(data):
    """Zero the dates in place; return the number of dated records."""
    offset = 0
    dated = 0
    while True:
        if offset + 4 > len(data):
            raise ValueError(f"no ENDLIB record before the end of the stream at byte {offset}")
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4 or length % 2:
            raise ValueError(f"record 0x{record:02x} at byte {offset} has length {length}")
        if offset + length > len(data):
            raise ValueError(f"record 0x{record:02x} at byte {offset} runs past the end of the stream")
        if record in (BGNLIB, BGNSTR):
            if length - 4 != DATE_BYTES:
                raise ValueError(f"date record 0x{record:02x} at byte {offset} holds {length - 4} bytes")
            data[offset + 4:offset + length] = bytes(DATE_BYTES)
            dated += 1
        offset += length
        if record == ENDLIB:
            return dated


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_dates.py IN OUT")
    source, target = sys.argv[1:]
    with open(source, "rb") as handle:
        data = bytearray(handle.read())
    try:
        dated = zero_dates(data)
    except ValueError as error:
        sys.exit(f"FAIL gds dates: {source}: {error}")
    if dated == 0:
        sys.exit(f"FAIL gds dates: {source}: no BGNLIB or BGNSTR record")
    partial = target + ".partial"
    with open(partial, "wb") as handle:
        handle.write(data)
    os.replace(partial, target)
    print(f"gds dates: {dated} dates zeroed in {target}")


if __name__ == "__main__":
    main()
