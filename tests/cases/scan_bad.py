#!/usr/bin/env python3
import re
import sys

# A copy of the partition's netlist in which the 100th scan flop has its scan enable tied low, so
# that in shift it takes its functional input and the chain through it breaks.
source, target = sys.argv[1:3]
text = open(source).read()
flops = list(re.finditer(r"^\s*SDFH\w+\s+\S+\s*\((.*?)\);", text, re.M | re.S))
if len(flops) < 100:
    sys.exit("scan_bad: fewer than 100 scan flops")
flop = flops[99]
body = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", flop[0], count=1)
if body == flop[0]:
    sys.exit("scan_bad: the flop has no SE connection")
open(target, "w").write(text[:flop.start()] + body + text[flop.end():])
