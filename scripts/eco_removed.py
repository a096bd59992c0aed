#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="The [frozen] exceptions of the ECO's sign-off: the cells of the start that it removed")
    parser.add_argument("record", help="the ECO stage's record")
    parser.add_argument("out")
    parser.add_argument("--start", default="1.0", help="the release whose routed database the ECO changed")
    parser.add_argument("--target", default="eco-removed", help="the make target that writes the file")
    parser.add_argument("--reason", default="Gates of {start} that the change leaves without a load", help="the second comment line; {start} is the release")
    arguments = parser.parse_args()

    removed = []
    for line in Path(arguments.record).read_text().splitlines():
        match = re.fullmatch(r"removed (\S+) (\S+)", line)
        if match:
            removed.append((match[1].replace("\\", ""), match[2]))
        elif line.startswith("removed"):
            sys.exit(f"eco_removed: unread line {line!r}")
    if not removed:
        sys.exit("eco_removed: the record lists no removed cell")
    lines = [f"# Written by scripts/eco_removed.py from the ECO stage's record (make {arguments.target}).",
             f"# {arguments.reason.format(start=arguments.start)}: {len(removed)}.",
             "[frozen]",
             "except = ["]
    lines.extend(f'  "{name}",  # {master}' for name, master in sorted(removed))
    lines.append("]")
    Path(arguments.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
