#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys

# GDSII record types whose data begin with two time stamps of six 2-byte words each.
STAMPED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def digest(path):
    """SHA-256 of the whole file, and of its records with the write times of BGNLIB and BGNSTR zeroed."""
    data = open(path, "rb").read()
    whole = hashlib.sha256(data).hexdigest()
    content = hashlib.sha256()
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {position}")
        record = data[position:position + length]
        if kind in STAMPED:
            if length != 28:
                raise ValueError(f"{path}: {STAMPED[kind]} of {length} bytes at byte {position}")
            record = record[:4] + bytes(24)
        content.update(record)
        position += length
        if kind == 0x0400:  # ENDLIB
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return whole, content.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Hashes of GDS files, with and without their write times")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    status = 0
    for path in arguments.files:
        try:
            whole, content = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}", file=sys.stderr)
            status = 1
            continue
        print(f"{path}: file {whole}, without write times {content}")
    sys.exit(status)


if __name__ == "__main__":
    main()
