# Release 1.5: the top laid out from the patched RTL, with its spare cells and
# release 1.5's slice views
include = ["signoff/mfa_top.limits.toml", "signoff/mfa_top.common.toml"]
design = "build/src/mfa_top_r15.json"
patience = 4

[vars]
slice_lef = "build/mfa_slice_r15/views/mfa_slice.lef"
slice_slow = "build/mfa_slice_r15/views/mfa_slice_SS.lib"
slice_typical = "build/mfa_slice_r15/views/mfa_slice_TT.lib"
slice_fast = "build/mfa_slice_r15/views/mfa_slice_FF.lib"
slice_gds = "build/mfa_slice_r15/final/mfa_slice.gds"
layout = "build/mfa_top_r15/final/mfa_top.def"

[files]
synth = "build/mfa_top_r15/synth/mfa_top.v"
def = "$layout"
gds = "build/mfa_top_r15/final/mfa_top.gds"
