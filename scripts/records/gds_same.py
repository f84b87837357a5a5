#!/usr/bin/env python3
"""Compares GDS streams with the dates of their library and structure headers left out.

    python3 scripts/records/gds_same.py A.gds B.gds

Prints a digest of each and exits 0 when they are equal, 1 when not, 2 when a
file can't be read as a stream of GDS records.
"""
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def digest(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        data = f.read()
    i = 0
    ended = False
    while i + 4 <= len(data):
        length, rtype = struct.unpack(">HH", data[i:i + 4])
        if length < 4 or i + length > len(data):
            raise ValueError("%s: bad record at byte %d" % (path, i))
        record = data[i:i + length]
        if rtype in (BGNLIB, BGNSTR):
            record = record[:4]
        h.update(record)
        i += length
        if rtype == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("%s: no ENDLIB record" % path)
    return h.hexdigest()


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip())
        return 2
    try:
        digests = [digest(path) for path in argv[1:]]
    except (OSError, ValueError) as error:
        print("GDS COMPARE ERROR: %s" % error)
        return 2
    for path, value in zip(argv[1:], digests):
        print("%s %s" % (value[:16], path))
    if digests[0] == digests[1]:
        print("GDS SAME")
        return 0
    print("GDS DIFFERENT")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
