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

# ECO GOALS
# From the estimate in eco/1.3/README.rst, made before the stages ran: about 1,560 hold-repair
# buffers removed, 750 hold cells added, 7 gates swapped to regular Vt and 5,300 nets routed again,
# 84 um2 of cell area and 0.002 mW saved. Counts may reach twice the estimate, no kept cell may move,
# power and cell area must come out at most the 1.2 figures (8.6604 mW, 4,516.75 um2) less half the
# saving, and the worst setup slack of r1 and r2 at SS at least 1.2's.
[[goal]]
figure = "cells_removed"
max = 3120

[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_resized"
max = 14

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10600

[[goal]]
figure = "power_mw"
max = 8.6594

[[goal]]
figure = "cell_area_um2"
max = 4474.75

[[goal]]
figure = "setup_slack_r1_SS_ns"
min = 0.15568

[[goal]]
figure = "setup_slack_r2_SS_ns"
min = 0.395098

# FAULTS
# Each fixed fault of 1.2 is planted back into the 1.2 copy of the sources, and the bench must fail
# on it. In the routed 1.3 partition, a scan input tied to the flop two places ahead breaks a chain,
# and a flop moved from the core chain into the receiver chain leaves both chains well formed; the
# 1.3 scan check must refuse each.
[[fault]]
patch = "eco/1.2/faults/short_lines.patch"
build = "make eco-src-1-2"
fails = "bench"

[[fault]]
patch = "eco/1.2/faults/settings_copy.patch"
build = "make eco-src-1-2"
fails = "bench"

[[fault]]
name = "broken_chain"
build = "python3 -B eco/1.3/faults/broken_chain.py build/lsched_port_1_3/6_final.v"
command = "make check-scan-port-1-3"
says = "cannot trace the chains"
needs = ["build/lsched_port_1_3/6_final.v", "build/lsched_port_1_2/6_final.v"]

[[fault]]
name = "moved_flop"
build = "python3 -B eco/1.3/faults/moved_flop.py build/lsched_port_1_3/6_final.v"
command = "make check-scan-port-1-3"
says = "CHAINS differ"
needs = ["build/lsched_port_1_3/6_final.v", "build/lsched_port_1_2/6_final.v"]
