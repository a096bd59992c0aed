include = ["signoff/lsched_top.limits.toml", "signoff/lsched_top.shared.toml", "signoff/lsched_top_1_4.removed.toml"]
name = "lsched_top_1_4"
design = "build/eco_1_4/lsched_top.json"

# The top of 1.4 holds the 1.4 partition, whose views the macro entry of the shared settings reads.
[vars]
layout = "build/lsched_top_1_4/6_final"
port_views = "build/lsched_port_1_4"
port_report = "build/signoff/lsched_port_1_4/report.json"

# The reference of the equivalence check is the changed RTL of both levels, synthesized from the
# patched copy.
[files]
synth = "build/eco_1_4/top/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# FROZEN LAYOUT
# Release 1.4 changes the routed database of the 1.2 top. The gates that the change leaves without a
# load are the only cells of 1.2 that may go; scripts/eco_removed.py lists them from the stage's record.
[frozen]
start = "build/lsched_top_1_2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the drop check and the new ID are added to the routed database of release 1.2, whose pins, outline and cells, the eight partitions among them, stay where they are"

# ECO GOALS
# From the estimate in eco/1.4/README.rst, made before the stage ran: about 35 cells added, 27
# removed and 150 nets routed again. Added cells and rerouted nets may reach twice the estimate, and
# no cell of 1.2 may move or change size.
[[goal]]
figure = "cells_added"
max = 70

[[goal]]
figure = "cells_removed"
max = 54

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

# FAULTS
# The top holds the 1.4 partition, so the partition's four fixed faults are planted back here too,
# with the top's own.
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

[[fault]]
patch = "eco/1.4/faults/lost_after_flush.patch"
build = "make eco-src-1-4"
fails = "bench"
