include = ["signoff/lsched_top.limits.toml", "signoff/lsched_top.shared.toml", "signoff/lsched_top_1_2.removed.toml"]
name = "lsched_top_1_2"
design = "build/eco_1_2/lsched_top.json"

# The top of 1.2 holds the 1.2 partition, whose views the macro entry of the shared settings reads.
[vars]
layout = "build/lsched_top_1_2/6_final"
port_views = "build/lsched_port_1_2"
port_report = "build/signoff/lsched_port_1_2/report.json"

# The reference of the equivalence check is the changed RTL of both levels, synthesized from the
# patched copy.
[files]
synth = "build/eco_1_2/top/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# FROZEN LAYOUT
# Release 1.2 changes the routed database of the 1.1 top. The gates that the change leaves without a
# load are the only cells of 1.1 that may go; scripts/eco_removed.py lists them from the stage's record.
[frozen]
start = "build/lsched_top_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the new ID is added to the routed database of release 1.1, whose pins, outline and cells, the eight partitions among them, stay where they are"

# ECO GOALS
# From the estimate in eco/1.2/README.rst, made before the stage ran: about 35 cells added, 25
# removed and 100 nets routed again. Added cells and rerouted nets may reach twice the estimate, and
# no cell of 1.1 may move or change size.
[[goal]]
figure = "cells_added"
max = 70

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

# FAULTS
# The top holds the 1.2 partition, so both of its fixed faults are planted back here too.
[[fault]]
patch = "eco/1.2/faults/short_lines.patch"
build = "make eco-src-1-2"
fails = "bench"

[[fault]]
patch = "eco/1.2/faults/settings_copy.patch"
build = "make eco-src-1-2"
fails = "bench"
