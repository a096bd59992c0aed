include = ["signoff/lsched_top.limits.toml", "signoff/lsched_top.shared.toml", "signoff/lsched_top_1_3.removed.toml"]
name = "lsched_top_1_3"
design = "build/eco_1_2/lsched_top.json"

# The top of 1.3 holds the 1.3 partition, whose views the macro entry of the shared settings reads.
[vars]
layout = "build/lsched_top_1_3/6_final"
port_views = "build/lsched_port_1_3"
port_report = "build/signoff/lsched_port_1_3/report.json"

# Release 1.3 keeps the RTL of 1.2 at both levels, so the reference of the equivalence check is the
# 1.2 synthesis.
[files]
synth = "build/eco_1_2/top/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# FROZEN LAYOUT
# Release 1.3 changes the routed database of the 1.2 top. Its hold-repair cells are the only cells of
# 1.2 that may go; scripts/eco_removed.py lists them from the recovery stage's record.
[frozen]
start = "build/lsched_top_1_2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "power and area are recovered on the routed top of release 1.2, whose pins, outline and kept cells, the eight partitions among them, stay where they are"
