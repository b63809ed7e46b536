#!/usr/bin/env python3
"""Copy a GDSII stream with every library and structure date fixed.

A GDSII stream records two dates (last change and last access) in its
BGNLIB record and in each BGNSTR record, each as year, month, day, hour,
minute and second. The stream writer of the layout flow sets them to the
time of the run, so one DEF streamed twice gives two files that differ in
those records alone. This script rewrites them to one fixed date, so that
one DEF always gives one file, byte for byte.

The whole stream is walked record by record. A record shorter than its
header, a length that runs past the end of the file, a date record of the
wrong size, a stream that does not start with HEADER and BGNLIB, or one
without ENDLIB is an error, and no output is written.

Usage: gds_dates.py IN.gds OUT.gds [--date 2000-01-01T00:00:00]
"""

import argparse
import datetime
import os
import struct
import sys

HEADER, BGNLIB, ENDLIB, BGNSTR = 0x00, 0x01, 0x04, 0x05
DATE_SIZE = 24  # twelve 2-byte integers


class StreamError(Exception):
    pass


def fixed_dates(data, when):
    """Return a copy of the stream with every date set to when, and the number of records changed."""
    stamp = struct.pack(">6h", when.year, when.month, when.day, when.hour, when.minute, when.second) * 2
    out = bytearray(data)
    offset = 0
    index = 0
    changed = 0
    ended = False
    while offset < len(data):
        if len(data) - offset < 4:
            raise StreamError(f"record header cut short at byte {offset}")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length == 0 and ended:
            break  # padding after ENDLIB
        if length < 4 or length % 2:
            raise StreamError(f"record of length {length} at byte {offset}")
        if offset + length > len(data):
            raise StreamError(f"record at byte {offset} runs past the end of the stream")
        if index == 0 and kind != HEADER:
            raise StreamError("stream does not start with a HEADER record")
        if index == 1 and kind != BGNLIB:
            raise StreamError("HEADER is not followed by BGNLIB")
        if kind in (BGNLIB, BGNSTR):
            if length - 4 != DATE_SIZE:
                raise StreamError(f"date record of {length - 4} bytes at byte {offset}")
            out[offset + 4:offset + 4 + DATE_SIZE] = stamp
            changed += 1
        if kind == ENDLIB:
            ended = True
        offset += length
        index += 1
        if ended and offset < len(data) and any(data[offset:]):
            raise StreamError(f"data after ENDLIB at byte {offset}")
        if ended:
            break
    if not ended:
        raise StreamError("stream has no ENDLIB record")
    return bytes(out), changed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--date", default="2000-01-01T00:00:00",
                        help="the date to write (ISO 8601, default %(default)s)")
    args = parser.parse_args(argv)
    when = datetime.datetime.fromisoformat(args.date)
    with open(args.source, "rb") as handle:
        data = handle.read()
    try:
        result, changed = fixed_dates(data, when)
    except StreamError as error:
        print(f"gds_dates: {args.source}: {error}", file=sys.stderr)
        return 1
    temporary = args.target + ".part"
    with open(temporary, "wb") as handle:
        handle.write(result)
    os.replace(temporary, args.target)
    print(f"gds_dates: {args.target}: {changed} date records set to {when.isoformat()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
