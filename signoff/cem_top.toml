include = ["signoff/cem_top.limits.toml", "signoff/cem_top.common.toml"]
design = "designs/cem_top.json"

[vars]
slice_views = "build/cem_slice/views"
layout = "build/cem_top/final"

[files]
synth = "build/cem_top/synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[macro]]
name = "cem_slice"
lef = "$slice_views/cem_slice.lef"
gds = "build/cem_slice/final.gds"
lib = { slow = "$slice_views/cem_slice_slow.lib", typical = "$slice_views/cem_slice_typ.lib", fast = "$slice_views/cem_slice_fast.lib" }

