"""Compares two GDS files record by record, with the library's and the cells' time stamps left out."""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x0102
ENDLIB = 0x0400
BGNSTR = 0x0502


def fail(text):
    print(f"FAIL  {text}")
    print("gds_same: FAIL")
    sys.exit(1)


def content_hash(path):
    """SHA-256 of the records with every BGNLIB and BGNSTR date zeroed, and the number of dates zeroed"""
    try:
        with open(path, "rb") as stream:
            data = bytearray(stream.read())
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    offset, dates, ended = 0, 0, False
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            fail(f"{path}: record of {length} bytes at byte {offset} runs past the file")
        if record in (BGNLIB, BGNSTR):
            data[offset + 4:offset + length] = bytes(length - 4)
            dates += 1
        offset += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        fail(f"{path}: no ENDLIB record")
    return hashlib.sha256(bytes(data[:offset])).hexdigest(), dates, offset


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()

    results = [content_hash(path) for path in (arguments.first, arguments.second)]
    for path, (digest, dates, size) in zip((arguments.first, arguments.second), results):
        print(f"{digest}  {size} bytes, {dates} dates left out  {path}")
    if results[0][0] != results[1][0]:
        print("gds_same: FAIL (the layouts differ)")
        sys.exit(1)
    print("gds_same: PASS (equal apart from time stamps)")


if __name__ == "__main__":
    main()
