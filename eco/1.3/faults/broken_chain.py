#!/usr/bin/env python3
# deliberate test bug: one scan flop of the routed partition takes its scan input from the flop two
# places ahead of it in its chain, so that the flop between them leaves the chain.
import re
import sys

path = sys.argv[1]
text = open(path).read()
flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
pins = {}
for flop in flops:
    connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", flop[2]))
    pins[flop[1]] = (connections.get("SI"), connections.get("QN"))
driver = {qn: name for name, (si, qn) in pins.items() if qn}
for name, (si, qn) in pins.items():
    middle = driver.get(si)
    if middle is None:
        continue
    first = driver.get(pins[middle][0])
    if first is None or first == name:
        continue
    flop = next(entry for entry in flops if entry[1] == name)
    body = flop[0].replace(f".SI({si})", f".SI({pins[first][1]})", 1)
    open(path, "w").write(text[:flop.start()] + body + text[flop.end():])
    print(f"broken_chain: {name} now follows {first}, and {middle} leaves its chain")
    sys.exit(0)
sys.exit("broken_chain: no three flops in a row on a chain")
