#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SLVT_SHARE = 0.35

# Every instance of a kit cell counts, except the physical cells that carry no logic (taps, fill,
# decap). Macros and partitions are no kit cells, and a partition's cells count at its own level.
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    flavours = Counter()
    others = Counter()
    modules = []
    try:
        with open(arguments.netlist) as netlist:
            for line in netlist:
                module = re.match(r"^\s*module\s+(\w+)", line)
                if module:
                    modules.append(module[1])
                    continue
                found = INSTANCE.match(line)
                if not found or found[1] in KEYWORDS:
                    continue
                cell = KIT_CELL.match(found[1])
                if cell and not PHYSICAL.match(cell[1]):
                    flavours[cell[2]] += 1
                elif not cell:
                    others[found[1]] += 1
    except OSError as error:
        print(f"check_vt: cannot check: {error}")
        return 1
    if modules != [arguments.top]:
        print(f"check_vt: cannot check: {arguments.netlist} defines {modules}, not {arguments.top} alone")
        return 1
    cells = sum(flavours.values())
    if cells == 0:
        print(f"check_vt: cannot check: no kit cells in {arguments.netlist}")
        return 1

    share = flavours["SL"] / cells
    print(f"{arguments.top}: {cells} cells, LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']} ({100 * share:.2f}%)")
    if others:
        print(f"{arguments.top}: not counted: " + ", ".join(f"{count} {name}" for name, count in sorted(others.items())))
    if share > SLVT_SHARE:
        print(f"MISS {arguments.top}: SLVT holds {100 * share:.2f}% of the cells, over {100 * SLVT_SHARE:.0f}%")
        return 1
    print(f"check_vt: {arguments.top} within {100 * SLVT_SHARE:.0f}% SLVT")
    return 0


if __name__ == "__main__":
    sys.exit(main())
