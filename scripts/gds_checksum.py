#!/usr/bin/env python3
# Checksum of a GDS without its dates

import hashlib
import struct
import sys

DATED_RECORDS = {0x01, 0x05}


def checksum(path):
    digest = hashlib.sha256()
    records = 0
    with open(path, "rb") as handle:
        while True:
            header = handle.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path}: cut off in a record header")
            length, record_type = struct.unpack(">HB", header[:3])
            if length < 4:
                if length == 0:
                    break
                raise ValueError(f"{path}: record of length {length}")
            body = handle.read(length - 4)
            if len(body) < length - 4:
                raise ValueError(f"{path}: cut off in a record")

            # Blank the modification and access dates of the library and each cell
            if record_type in DATED_RECORDS:
                body = bytes(len(body))
            digest.update(header)
            digest.update(body)
            records += 1
    if records == 0:
        raise ValueError(f"{path}: no records")
    return digest.hexdigest(), records


def main():
    status = 0
    for path in sys.argv[1:]:
        try:
            value, records = checksum(path)
        except (OSError, ValueError) as error:
            print(f"gds checksum: {error}; FAIL")
            status = 1
            continue
        print(f"{value}  {path}  ({records} records, dates blanked)")
    return status


if __name__ == "__main__":
    sys.exit(main())
