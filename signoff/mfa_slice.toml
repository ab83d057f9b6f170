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

# Port budgets of the slice, derived with the port delays in the SDC. Every
# port but the scan ports is registered next to its pin, with a register of
# the top at the other end. Chain ends have 30% of the shift clock each side.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 30]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 30]

[[timing.port]]
name = "*"
input_ns = [0.02, 0.30]
output_ns = [0.01, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan is stitched in the layout: the chain ports stand in the RTL with the
# outputs tied low, and scan_en reaches the scan flops' enables only there.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after placement"

# Reserved bits of the frame descriptor
[[allow]]
what = "constant_output"
names = ["frm_data[106]", "frm_data[107]", "frm_data[108]", "frm_data[109]", "frm_data[110]", "frm_data[111]", "frm_data[112]", "frm_data[113]", "frm_data[114]", "frm_data[115]", "frm_data[116]", "frm_data[117]", "frm_data[118]", "frm_data[119]", "frm_data[120]", "frm_data[121]", "frm_data[122]", "frm_data[123]", "frm_data[124]", "frm_data[125]", "frm_data[126]", "frm_data[127]"]
reason = "bits 127:106 of the frame descriptor are reserved and always zero, as the interface specification's word format says"
