include = ["signoff/lsched_port.limits.toml", "signoff/lsched_port.shared.toml"]
design = "designs/lsched_port.json"

[vars]
layout = "build/lsched_port/6_final"

[files]
synth = "build/lsched_port/synth.v"
def = "$layout.def"
gds = "$layout.gds"
