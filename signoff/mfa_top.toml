include = ["signoff/mfa_top.limits.toml", "signoff/mfa_top.common.toml"]
design = "design.json"
patience = 4

# The slice's views from its own flow; layout can name an earlier stage's DEF
# for a partial run (-D).
[vars]
slice_lef = "build/mfa_slice/views/mfa_slice.lef"
slice_slow = "build/mfa_slice/views/mfa_slice_SS.lib"
slice_typical = "build/mfa_slice/views/mfa_slice_TT.lib"
slice_fast = "build/mfa_slice/views/mfa_slice_FF.lib"
slice_gds = "build/mfa_slice/final/mfa_slice.gds"
layout = "build/mfa_top/final/mfa_top.def"

[files]
synth = "build/mfa_top/synth/mfa_top.v"
def = "$layout"
gds = "build/mfa_top/final/mfa_top.gds"

