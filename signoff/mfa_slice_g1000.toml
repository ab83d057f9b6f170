# Release 2.0: the slice at the 1 GHz grade, from release 1.0's slice RTL
include = ["signoff/mfa_slice_g1000.limits.toml", "signoff/mfa_slice_g1000.common.toml"]
design = "designs/mfa_slice_g1000.json"

[files]
synth = "build/mfa_slice_g1000/synth/mfa_slice.v"
def = "build/mfa_slice_g1000/final/mfa_slice.def"
gds = "build/mfa_slice_g1000/final/mfa_slice.gds"
