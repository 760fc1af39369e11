# Functional ECO for protected operation on the released slice
# Run from the patched copy of the project (build/eco/src), whose RTL,
# testbench and cases carry the ECO.
include = ["signoff/cem_slice.limits.toml", "signoff/cem_slice.common.toml"]
name = "cem_slice-eco"
design = "designs/cem_slice.json"

[vars]
layout = "build/eco/cem_slice/final"

[files]
synth = "build/eco/cem_slice/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# The slice is built again from the patched RTL on the released floorplan,
# and keeps the released slice's pins and outline
[frozen]
start = "build/cem_slice/final.def"
keep = ["pins", "outline"]
reason = "the slice is built again from the patched RTL on the released floorplan, and the top's floorplan needs its pins and outline"
