include = ["signoff/lsched_port.limits.toml", "signoff/lsched_port.shared.toml", "signoff/lsched_port_1_4.removed.toml"]
name = "lsched_port_1_4"
design = "build/eco_1_4/lsched_port.json"

[vars]
layout = "build/lsched_port_1_4/6_final"

# The reference of the equivalence check is the changed RTL, synthesized from the patched copy.
[files]
synth = "build/eco_1_4/port/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# FROZEN LAYOUT
# Release 1.4 changes the routed database of the 1.2 partition. The gates that the change leaves
# without a load are the only cells of 1.2 that may go; scripts/eco_removed.py lists them from the
# stage's record.
[frozen]
start = "build/lsched_port_1_2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the line numbering and flush queue fixes are added to the routed partition of release 1.2, whose pins, outline and cells stay where they are, so the eight copies in the top stay as placed"

# ECO GOALS
# From the estimate in eco/1.4/README.rst, made before the stage ran: about 525 cells added, 55
# removed and 2,200 nets routed again. Added cells and rerouted nets may reach twice the estimate,
# and no cell of 1.2 may move or change size.
[[goal]]
figure = "cells_added"
max = 1050

[[goal]]
figure = "cells_removed"
max = 110

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4400

# FAULTS
# Each fixed fault is planted back into the 1.4 copy, and the bench must fail on it: the two of 1.2
# and the two partition faults that 1.4 fixes.
[[fault]]
patch = "eco/1.2/faults/short_lines.patch"
build = "make eco-src-1-4"
fails = "bench"

[[fault]]
patch = "eco/1.2/faults/settings_copy.patch"
build = "make eco-src-1-4"
fails = "bench"

[[fault]]
patch = "eco/1.4/faults/line_2047.patch"
build = "make eco-src-1-4"
fails = "bench"

[[fault]]
patch = "eco/1.4/faults/flush_queue.patch"
build = "make eco-src-1-4"
fails = "bench"
