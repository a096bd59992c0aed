include = ["signoff/lsched_port.limits.toml", "signoff/lsched_port.shared.toml", "signoff/lsched_port_1_2.removed.toml"]
name = "lsched_port_1_2"
design = "build/eco_1_2/lsched_port.json"

[vars]
layout = "build/lsched_port_1_2/6_final"

# The reference of the equivalence check is the changed RTL, synthesized from the patched copy.
[files]
synth = "build/eco_1_2/port/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# FROZEN LAYOUT
# Release 1.2 changes the routed database of the 1.0 partition, which release 1.1 kept. The gates
# that the change leaves without a load are the only cells of 1.0 that may go; scripts/eco_removed.py
# lists them from the stage's record.
[frozen]
start = "build/lsched_port/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the histogram and settings fixes are added to the routed partition of release 1.0, whose pins, outline and cells stay where they are, so the eight copies in the top stay as placed"

# ECO GOALS
# From the estimate in eco/1.2/README.rst, made before the stage ran: about 420 cells added, 280
# removed and 850 nets routed again. Added cells and rerouted nets may reach twice the estimate, and
# no cell of 1.0 may move or change size.
[[goal]]
figure = "cells_added"
max = 840

[[goal]]
figure = "cells_removed"
max = 560

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1700

# FAULTS
# Each fixed fault is planted back into the 1.2 copy, and the bench must fail on it.
[[fault]]
patch = "eco/1.2/faults/short_lines.patch"
build = "make eco-src-1-2"
fails = "bench"

[[fault]]
patch = "eco/1.2/faults/settings_copy.patch"
build = "make eco-src-1-2"
fails = "bench"
