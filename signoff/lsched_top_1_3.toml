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

# ECO GOALS
# From the estimate in eco/1.3/README.rst, made before the stages ran: about 8,500 hold-repair
# buffers removed, 720 hold cells added, 320 gates swapped to regular Vt and 10,000 nets routed
# again, 625 um2 of cell area and 0.22 mW saved (0.20 mW of the top's own cells and eight times the
# partition's 0.002 mW). Counts may reach twice the estimate, no kept cell may move, power and cell
# area must come out at most the 1.2 figures (154.8905 mW, 5,913.31 um2) less half the saving, and
# the worst setup slack of r1 and r2 at SS at least 1.2's.
[[goal]]
figure = "cells_removed"
max = 17000

[[goal]]
figure = "cells_added"
max = 1440

[[goal]]
figure = "cells_resized"
max = 640

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20000

[[goal]]
figure = "power_mw"
max = 154.7805

[[goal]]
figure = "cell_area_um2"
max = 5600.8

[[goal]]
figure = "setup_slack_r1_SS_ns"
min = 0.026692

[[goal]]
figure = "setup_slack_r2_SS_ns"
min = 0.186342

# FAULTS
# The top holds the 1.3 partition, whose RTL is 1.2's, so both fixed faults of 1.2 are planted back
# here too.
[[fault]]
patch = "eco/1.2/faults/short_lines.patch"
build = "make eco-src-1-2"
fails = "bench"

[[fault]]
patch = "eco/1.2/faults/settings_copy.patch"
build = "make eco-src-1-2"
fails = "bench"
