# Release 1.5: the slice laid out from the patched RTL, with its spare cells
include = ["signoff/mfa_slice.limits.toml", "signoff/mfa_slice.common.toml"]
design = "build/src/mfa_slice_r15.json"

[files]
synth = "build/mfa_slice_r15/synth/mfa_slice.v"
def = "build/mfa_slice_r15/final/mfa_slice.def"
gds = "build/mfa_slice_r15/final/mfa_slice.gds"
