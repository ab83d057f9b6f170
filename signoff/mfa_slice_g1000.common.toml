# mfa_slice sign-off settings of the 1 GHz grade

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
sdc = ["constraints/mfa_slice_g1000.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mfa_slice_g1000.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfa_slice_g1000.shift.sdc"]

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
input_ns = [0.07, 0.47]
output_ns = [0.01, 0.61]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.07, 0.725]

[[timing.port]]
name = ["arr_valid", "arr_data*"]
input_ns = [0.03, 0.62]

[[timing.port]]
name = ["elig_valid", "elig_vector*"]
input_ns = [0.03, 0.68]

[[timing.port]]
name = ["copy0_ready", "copy1_ready", "frm_ready", "free_ready"]
input_ns = [0.04, 0.525]

[[timing.port]]
name = ["slice_id*", "cfg_*", "dbg_req_*"]
input_ns = [0.01, 0.47]

[[timing.port]]
name = ["bist_active", "bist_valid", "bist_write", "bist_addr*", "bist_pattern*", "bist_clear"]
input_ns = [0.02, 0.51]

[[timing.port]]
name = "arr_ready"
output_ns = [0.01, 0.63]

[[timing.port]]
name = ["copy0_valid", "copy0_data*", "copy1_valid", "copy1_data*"]
output_ns = [-0.04, 0.645]

[[timing.port]]
name = ["frm_valid", "frm_data*", "free_valid", "free_data*"]
output_ns = [-0.03, 0.695]

[[timing.port]]
name = ["dbg_rsp_*", "dbg_idle", "dbg_init_busy"]
output_ns = [-0.04, 0.61]

[[timing.port]]
name = "bist_fail*"
output_ns = [0, 0.64]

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
