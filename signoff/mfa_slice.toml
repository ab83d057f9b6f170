include = "signoff/mfa_slice.limits.toml"
design = "designs/mfa_slice.json"

[files]
synth = "build/mfa_slice/synth/mfa_slice.v"
def = "build/mfa_slice/final/mfa_slice.def"
gds = "build/mfa_slice/final/mfa_slice.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mfa_slice.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mfa_slice.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfa_slice.shift.sdc"]
