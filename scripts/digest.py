#!/usr/bin/env python3
"""Print a content hash of each file: a GDS with its library and structure dates cleared, any other file whole."""

import hashlib
import pathlib
import struct
import sys

# GDSII record types whose body is a pair of dates
DATED = {0x01, 0x05}


def gds_digest(data):
    digest = hashlib.sha256()
    position = 0
    while position < len(data):
        length = struct.unpack(">H", data[position:position + 2])[0]
        if length < 4:
            raise ValueError(f"record of {length} bytes at {position}")
        record = data[position:position + length]
        if record[2] in DATED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
    return digest.hexdigest()


def main():
    failed = False
    for name in sys.argv[1:]:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"missing  {name}")
            failed = True
            continue
        data = path.read_bytes()
        value = gds_digest(data) if path.suffix == ".gds" else hashlib.sha256(data).hexdigest()
        print(f"{value[:16]}  {name}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
