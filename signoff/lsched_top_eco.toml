include = ["signoff/lsched_top.limits.toml", "signoff/lsched_top.shared.toml", "signoff/lsched_top_eco.removed.toml"]
name = "lsched_top_eco"
design = "build/eco/lsched_top.json"

[vars]
layout = "build/lsched_top_eco/6_final"
port_views = "build/lsched_port"
port_report = "build/signoff/lsched_port/report.json"

# The reference of the equivalence check is the changed RTL, synthesized from the patched copy.
[files]
synth = "build/eco/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# FROZEN LAYOUT
# Release 1.1 is an ECO on the routed database of 1.0. The gates that the change leaves without a
# load are the only cells of 1.0 that may go; scripts/eco_removed.py lists them from the stage's record.
[frozen]
start = "build/lsched_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the late-grant interrupts are added to the routed database of release 1.0, whose pins, outline and cells stay where they are"

# ECO GOALS
# From the estimate in eco/1.1/README.rst, made before the stage ran: about 210 cells added, 90 removed
# and 450 nets routed again. Added cells and rerouted nets may reach twice the estimate, and no cell
# of 1.0 may move or change size.
[[goal]]
figure = "cells_added"
max = 420

[[goal]]
figure = "cells_removed"
max = 180

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 900
