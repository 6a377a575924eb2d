#!/usr/bin/env python3
import hashlib
import struct
import sys

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05


# the dates in a GDS file's library and structure records change with every
# write, so its digest leaves them out
def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset + 4 <= len(data):
        length = struct.unpack(">H", data[offset:offset + 2])[0]
        if length < 4 or offset + length > len(data):
            sys.exit(f"layout_digests: {path}: bad record at byte {offset}")
        record = data[offset:offset + length]
        if record[2] in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if record[2] == ENDLIB:
            break
    return digest.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: layout_digests.py FILE ...")
    for path in sys.argv[1:]:
        if path.endswith(".gds"):
            value = gds_digest(path)
        else:
            with open(path, "rb") as handle:
                value = hashlib.sha256(handle.read()).hexdigest()
        print(f"{value}  {path}")


if __name__ == "__main__":
    main()
