#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

BINS = [(None, 0.0), (0.0, 8.0), (8.0, 16.0), (16.0, 30.0), (30.0, 60.0), (60.0, None)]


def label(low, high):
    if low is None:
        return f"< {high:g}"
    if high is None:
        return f">= {low:g}"
    return f"{low:g} .. {high:g}"


def read_slacks(path):
    slacks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "min":
            continue
        if len(fields) < 6:
            sys.exit(f"hold_histogram: {path}:{number}: unread slack line")
        slacks.append(float(fields[4]) * 1000.0)
    if not slacks:
        sys.exit(f"hold_histogram: {path} holds no hold slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Hold slack of every endpoint by mode and corner, from sign-off's timing facts")
    parser.add_argument("signoff", help="the sign-off folder of one configuration")
    parser.add_argument("--modes", default="r1 r2 shift")
    parser.add_argument("--corners", default="SS FF")
    arguments = parser.parse_args()

    rows = []
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            path = Path(arguments.signoff) / "timing" / mode / corner / "sta.tsv"
            if not path.is_file():
                sys.exit(f"hold_histogram: no {path}")
            slacks = read_slacks(path)
            counts = [sum(1 for slack in slacks if (low is None or slack >= low) and (high is None or slack < high))
                      for low, high in BINS]
            rows.append([f"{mode} {corner}", f"{min(slacks):.1f}"] + [str(count) for count in counts])

    header = ["mode, corner", "worst (ps)"] + [label(low, high) for low, high in BINS]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
