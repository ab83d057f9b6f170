# mfa_slice sign-off settings shared by release 1.0 and the 1.2 spare ECO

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

# Port budgets of the slice, as the SDC sets them from flat timing of the
# routed chip (the specification's slice port budgets). Chain ends have 30%
# of the clock period each side in every mode. The default holds the loosest
# figure of each kind, and each group below tightens it to its own.
[[timing.port]]
name = "scan_in*"
input_pct = [0, 30]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 30]

[[timing.port]]
name = "*"
input_ns = [0.07, 0.50]
output_ns = [0.01, 0.72]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.07, 0.85]

[[timing.port]]
name = ["arr_valid", "arr_data*"]
input_ns = [0.03, 0.73]

[[timing.port]]
name = ["elig_valid", "elig_vector*"]
input_ns = [0.03, 0.80]

[[timing.port]]
name = ["copy0_ready", "copy1_ready", "frm_ready", "free_ready"]
input_ns = [0.04, 0.62]

[[timing.port]]
name = ["slice_id*", "cfg_*", "dbg_req_*"]
input_ns = [0.01, 0.55]

[[timing.port]]
name = ["bist_active", "bist_valid", "bist_write", "bist_addr*", "bist_pattern*", "bist_clear"]
input_ns = [0.02, 0.60]

[[timing.port]]
name = "arr_ready"
output_ns = [0.01, 0.74]

[[timing.port]]
name = ["copy0_valid", "copy0_data*", "copy1_valid", "copy1_data*"]
output_ns = [-0.04, 0.76]

[[timing.port]]
name = ["frm_valid", "frm_data*", "free_valid", "free_data*"]
output_ns = [-0.03, 0.82]

[[timing.port]]
name = ["dbg_rsp_*", "dbg_idle", "dbg_init_busy"]
output_ns = [-0.04, 0.72]

[[timing.port]]
name = "bist_fail*"
output_ns = [0.00, 0.75]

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
