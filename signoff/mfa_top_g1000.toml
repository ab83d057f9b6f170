# Release 2.1: the top at the 1 GHz grade, from release 1.4's RTL (the three
# patches applied to a copy by make src), with the grade slice's views
include = ["signoff/mfa_top_g1000.limits.toml", "signoff/mfa_top_g1000.common.toml"]
design = "build/src/mfa_top_g1000.json"
patience = 4

[vars]
slice_lef = "build/mfa_slice_g1000/views/mfa_slice.lef"
slice_slow = "build/mfa_slice_g1000/views/mfa_slice_SS.lib"
slice_typical = "build/mfa_slice_g1000/views/mfa_slice_TT.lib"
slice_fast = "build/mfa_slice_g1000/views/mfa_slice_FF.lib"
slice_gds = "build/mfa_slice_g1000/final/mfa_slice.gds"
layout = "build/mfa_top_g1000/final/mfa_top.def"

[files]
synth = "build/mfa_top_g1000/synth/mfa_top.v"
def = "$layout"
gds = "build/mfa_top_g1000/final/mfa_top.gds"
