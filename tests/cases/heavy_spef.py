#!/usr/bin/env python3
import re
import sys

# A copy of a SPEF with every capacitance eight times its value, standing for a partition whose
# clock tree and wires are far slower than the one signed off.
FACTOR = 8.0
source, target = sys.argv[1:3]
section = None
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        if line.startswith("*CAP"):
            section = "cap"
        elif line.startswith(("*RES", "*CONN", "*END", "*D_NET")):
            section = None
        if section == "cap":
            line = re.sub(r"([0-9.]+(?:[eE][-+]?\d+)?)(\s*)$", lambda found: f"{float(found[1]) * FACTOR:g}{found[2]}", line)
        elif line.startswith("*D_NET"):
            line = re.sub(r"([0-9.]+(?:[eE][-+]?\d+)?)(\s*)$", lambda found: f"{float(found[1]) * FACTOR:g}{found[2]}", line)
        out.write(line)
