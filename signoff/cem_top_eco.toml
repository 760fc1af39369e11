# Functional ECO for protected operation on the released top
# Run from the patched copy of the project (build/eco/src), after the
# slice's run.
include = ["signoff/cem_top.limits.toml", "signoff/cem_top.common.toml"]
name = "cem_top-eco"
design = "designs/cem_top.json"

[vars]
slice_views = "build/eco/cem_slice/views"
layout = "build/eco/cem_top/final"

[files]
synth = "build/eco/cem_top/synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[macro]]
name = "cem_slice"
lef = "$slice_views/cem_slice.lef"
gds = "build/eco/cem_slice/final.gds"
lib = { slow = "$slice_views/cem_slice_slow.lib", typical = "$slice_views/cem_slice_typ.lib", fast = "$slice_views/cem_slice_fast.lib" }
report = "build/signoff/cem_slice-eco/report.json"

# The top is built again from the patched RTL on the released floorplan,
# and keeps the released top's pins and outline
[frozen]
start = "build/cem_top/final.def"
keep = ["pins", "outline"]
reason = "the top is built again from the patched RTL on the released floorplan, and the chip's floorplan needs its pins and outline"
