include = ["signoff/lsched_top.limits.toml", "signoff/lsched_top.shared.toml"]
design = "designs/lsched_top.json"

[vars]
layout = "build/lsched_top/6_final"
port_views = "build/lsched_port"
port_report = "build/signoff/lsched_port/report.json"

[files]
synth = "build/lsched_top/synth.v"
def = "$layout.def"
gds = "$layout.gds"

