#!/usr/bin/env python3
import argparse
import mmap
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
EPOCH = (1970, 1, 1, 0, 0, 0) * 2


def main():
    parser = argparse.ArgumentParser(description="set every library and cell date of a GDS to 1970-01-01 00:00:00")
    parser.add_argument("gds")
    arguments = parser.parse_args()

    stamped = 0
    with open(arguments.gds, "r+b") as stream, mmap.mmap(stream.fileno(), 0) as data:
        position = 0
        record = None
        while position + 4 <= len(data):
            length, record = struct.unpack_from(">HB", data, position)
            if length < 4:
                sys.exit("gds_dates: record of %d bytes at offset %d" % (length, position))
            if record in (BGNLIB, BGNSTR):
                if length != 28:
                    sys.exit("gds_dates: date record of %d bytes at offset %d" % (length, position))
                struct.pack_into(">12h", data, position + 4, *EPOCH)
                stamped += 1
            position += length
            if record == ENDLIB:
                break
    if record != ENDLIB:
        sys.exit("gds_dates: %s ends without ENDLIB" % arguments.gds)
    print("gds dates: %d library and cell dates set to 1970-01-01 in %s" % (stamped, arguments.gds))


if __name__ == "__main__":
    main()
