include = ["signoff/lsched_port.limits.toml", "signoff/lsched_port.shared.toml", "signoff/lsched_port_1_3.removed.toml"]
name = "lsched_port_1_3"
design = "build/eco_1_2/lsched_port.json"

[vars]
layout = "build/lsched_port_1_3/6_final"

# Release 1.3 keeps the RTL of 1.2, so the reference of the equivalence check is the 1.2 synthesis.
[files]
synth = "build/eco_1_2/port/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# FROZEN LAYOUT
# Release 1.3 changes the routed database of the 1.2 partition. Its hold-repair cells are the only
# cells of 1.2 that may go; scripts/eco_removed.py lists them from the recovery stage's record.
[frozen]
start = "build/lsched_port_1_2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "power and area are recovered on the routed partition of release 1.2, whose pins, outline and kept cells stay where they are, so the eight copies in the top stay as placed"
