#!/usr/bin/env python3
import re
import sys

# A copy of a netlist with two of every five logic cells moved to their SLVT twins (40%).
source, target = sys.argv[1:3]
count = 0
with open(source) as netlist, open(target, "w") as out:
    for line in netlist:
        found = re.match(r"^(\s*)(\w+)_ASAP7_75t_(R|L)(\s)", line)
        if found and not re.match(r"(TAPCELL|FILLER|DECAP)", found[2]):
            count += 1
            if count % 5 in (1, 3):
                line = f"{found[1]}{found[2]}_ASAP7_75t_SL{found[4]}" + line[found.end():]
        out.write(line)
