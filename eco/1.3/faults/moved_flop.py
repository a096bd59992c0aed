#!/usr/bin/env python3
# deliberate test bug: one core-side scan flop of the routed partition leaves its chain and is
# stitched into the receiver chain, so that both chains stay well formed but hold other flops.
import re
import sys

path = sys.argv[1]
text = open(path).read()
flops = {}
for match in re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
    connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match[2]))
    flops[match[1]] = connections
driver = {pins["QN"]: name for name, pins in flops.items() if "QN" in pins}


def hops(domain):
    """(before, flop, after) of flops on the domain's clock whose neighbours in the chain are flops too."""
    found = []
    for name, pins in flops.items():
        before = driver.get(pins.get("SI"))
        after = next((other for other, other_pins in flops.items() if other_pins.get("SI") == pins.get("QN")), None)
        if before and after and domain in pins.get("CLK", "") and domain in flops[before].get("CLK", "") \
                and domain in flops[after].get("CLK", ""):
            found.append((before, name, after))
            if len(found) > 2:
                break
    return found


core = hops("clk_core")
receiver = hops("rx_clk")
if not core or not receiver:
    sys.exit("moved_flop: no flop with flop neighbours on both clocks")
before, moved, after = core[0]
left, right = receiver[0][1], receiver[0][2]
changes = {after: flops[before]["QN"], moved: flops[left]["QN"], right: flops[moved]["QN"]}
for name, net in changes.items():
    match = re.search(r"^\s*SDFH\w+\s+" + re.escape(name) + r"\s*\((.*?)\);", text, re.M | re.S)
    body = re.sub(r"\.SI\([^()]*\)", f".SI({net})", match[0], count=1)
    text = text[:match.start()] + body + text[match.end():]
open(path, "w").write(text)
print(f"moved_flop: {moved} left its chain between {before} and {after}, and stands between {left} and {right}")
