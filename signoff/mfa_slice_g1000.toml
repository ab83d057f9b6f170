# Release 2.1: the slice at the 1 GHz grade, from release 1.4's slice RTL
include = ["signoff/mfa_slice_g1000.limits.toml", "signoff/mfa_slice_g1000.common.toml"]
design = "build/src/mfa_slice_g1000.json"

[files]
synth = "build/mfa_slice_g1000/synth/mfa_slice.v"
def = "build/mfa_slice_g1000/final/mfa_slice.def"
gds = "build/mfa_slice_g1000/final/mfa_slice.gds"
