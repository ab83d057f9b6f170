# Release 1.0: the routed slice
include = ["signoff/mfa_slice.limits.toml", "signoff/mfa_slice.common.toml"]
design = "designs/mfa_slice.json"

[files]
synth = "build/mfa_slice/synth/mfa_slice.v"
def = "build/mfa_slice/final/mfa_slice.def"
gds = "build/mfa_slice/final/mfa_slice.gds"

