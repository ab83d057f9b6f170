include = "signoff/mfa_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mfa_top/synth/mfa_top.v"
def = "build/mfa_top/final/mfa_top.def"
gds = "build/mfa_top/final/mfa_top.gds"

# Corrected behavioural models: the kit's models OR each write into the old word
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
sdc = ["constraints/mfa_top.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mfa_top.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfa_top.shift.sdc"]
