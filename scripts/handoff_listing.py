#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layout", help="where the layout comes from, where it is not the level's own flow")
    parser.add_argument("--view", nargs=2, action="append", metavar=("FILE", "WRITER"), required=True)
    arguments = parser.parse_args()

    rows = []
    missing = []
    for path, writer in arguments.view:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(path)
            continue
        rows.append((os.path.basename(path), os.path.getsize(path), sha256(path), writer))
    if missing:
        for path in missing:
            print(f"handoff_listing: MISS {path} is missing or empty", file=sys.stderr)
        return 1

    width = max(len(row[0]) for row in rows)
    with open(arguments.out, "w") as listing:
        listing.write(f"Hand-off views of {arguments.level}, listed by scripts/handoff_listing.py.\n")
        if arguments.layout:
            listing.write(f"The layout is {arguments.layout}.\n")
        listing.write("\n")
        listing.write(f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  written by\n")
        for name, size, digest, writer in rows:
            listing.write(f"{name:<{width}}  {size:>11,}  {digest}  {writer}\n")
    print(f"handoff_listing: {len(rows)} views of {arguments.level} in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
