include = ["signoff/cem_slice.limits.toml", "signoff/cem_slice.common.toml"]
design = "designs/cem_slice.json"

[vars]
layout = "build/cem_slice/final"

[files]
synth = "build/cem_slice/synth.v"
def = "$layout.def"
gds = "$layout.gds"

