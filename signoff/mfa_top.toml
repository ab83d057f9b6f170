include = "signoff/mfa_top.limits.toml"
design = "design.json"
patience = 4

# The slice's views from its own flow; layout can name an earlier stage's DEF
# for a partial run (-D).
[vars]
slice_lef = "build/mfa_slice/views/mfa_slice.lef"
slice_slow = "build/mfa_slice/views/mfa_slice_SS.lib"
slice_typical = "build/mfa_slice/views/mfa_slice_TT.lib"
slice_fast = "build/mfa_slice/views/mfa_slice_FF.lib"
slice_gds = "build/mfa_slice/final/mfa_slice.gds"
layout = "build/mfa_top/final/mfa_top.def"

[files]
synth = "build/mfa_top/synth/mfa_top.v"
def = "$layout"
gds = "build/mfa_top/final/mfa_top.gds"

# Bumps every 50 um for each rail, each modelled as points along its M9
# strap under the 16 um pad (written by the IR stage of the layout flow)
[power]
sources.VDD = [
  ["M9", 25.0, 17.0], ["M9", 25.0, 21.0], ["M9", 25.0, 25.0], ["M9", 25.0, 29.0], ["M9", 25.0, 33.0],
  ["M9", 25.0, 67.0], ["M9", 25.0, 71.0], ["M9", 25.0, 75.0], ["M9", 25.0, 79.0], ["M9", 25.0, 83.0],
  ["M9", 25.0, 117.0], ["M9", 25.0, 121.0], ["M9", 25.0, 125.0], ["M9", 25.0, 129.0], ["M9", 25.0, 133.0],
  ["M9", 25.0, 167.0], ["M9", 25.0, 171.0], ["M9", 25.0, 175.0], ["M9", 25.0, 179.0], ["M9", 25.0, 183.0],
  ["M9", 25.0, 217.0], ["M9", 25.0, 221.0], ["M9", 25.0, 225.0], ["M9", 25.0, 229.0], ["M9", 25.0, 233.0],
  ["M9", 25.0, 267.0],
  ["M9", 75.0, 17.0], ["M9", 75.0, 21.0], ["M9", 75.0, 25.0], ["M9", 75.0, 29.0], ["M9", 75.0, 33.0],
  ["M9", 75.0, 67.0], ["M9", 75.0, 71.0], ["M9", 75.0, 75.0], ["M9", 75.0, 79.0], ["M9", 75.0, 83.0],
  ["M9", 75.0, 117.0], ["M9", 75.0, 121.0], ["M9", 75.0, 125.0], ["M9", 75.0, 129.0], ["M9", 75.0, 133.0],
  ["M9", 75.0, 167.0], ["M9", 75.0, 171.0], ["M9", 75.0, 175.0], ["M9", 75.0, 179.0], ["M9", 75.0, 183.0],
  ["M9", 75.0, 217.0], ["M9", 75.0, 221.0], ["M9", 75.0, 225.0], ["M9", 75.0, 229.0], ["M9", 75.0, 233.0],
  ["M9", 75.0, 267.0],
  ["M9", 125.0, 17.0], ["M9", 125.0, 21.0], ["M9", 125.0, 25.0], ["M9", 125.0, 29.0], ["M9", 125.0, 33.0],
  ["M9", 125.0, 67.0], ["M9", 125.0, 71.0], ["M9", 125.0, 75.0], ["M9", 125.0, 79.0], ["M9", 125.0, 83.0],
  ["M9", 125.0, 117.0], ["M9", 125.0, 121.0], ["M9", 125.0, 125.0], ["M9", 125.0, 129.0], ["M9", 125.0, 133.0],
  ["M9", 125.0, 167.0], ["M9", 125.0, 171.0], ["M9", 125.0, 175.0], ["M9", 125.0, 179.0], ["M9", 125.0, 183.0],
  ["M9", 125.0, 217.0], ["M9", 125.0, 221.0], ["M9", 125.0, 225.0], ["M9", 125.0, 229.0], ["M9", 125.0, 233.0],
  ["M9", 125.0, 267.0],
  ["M9", 175.0, 17.0], ["M9", 175.0, 21.0], ["M9", 175.0, 25.0], ["M9", 175.0, 29.0], ["M9", 175.0, 33.0],
  ["M9", 175.0, 67.0], ["M9", 175.0, 71.0], ["M9", 175.0, 75.0], ["M9", 175.0, 79.0], ["M9", 175.0, 83.0],
  ["M9", 175.0, 117.0], ["M9", 175.0, 121.0], ["M9", 175.0, 125.0], ["M9", 175.0, 129.0], ["M9", 175.0, 133.0],
  ["M9", 175.0, 167.0], ["M9", 175.0, 171.0], ["M9", 175.0, 175.0], ["M9", 175.0, 179.0], ["M9", 175.0, 183.0],
  ["M9", 175.0, 217.0], ["M9", 175.0, 221.0], ["M9", 175.0, 225.0], ["M9", 175.0, 229.0], ["M9", 175.0, 233.0],
  ["M9", 175.0, 267.0],
  ["M9", 225.0, 17.0], ["M9", 225.0, 21.0], ["M9", 225.0, 25.0], ["M9", 225.0, 29.0], ["M9", 225.0, 33.0],
  ["M9", 225.0, 67.0], ["M9", 225.0, 71.0], ["M9", 225.0, 75.0], ["M9", 225.0, 79.0], ["M9", 225.0, 83.0],
  ["M9", 225.0, 117.0], ["M9", 225.0, 121.0], ["M9", 225.0, 125.0], ["M9", 225.0, 129.0], ["M9", 225.0, 133.0],
  ["M9", 225.0, 167.0], ["M9", 225.0, 171.0], ["M9", 225.0, 175.0], ["M9", 225.0, 179.0], ["M9", 225.0, 183.0],
  ["M9", 225.0, 217.0], ["M9", 225.0, 221.0], ["M9", 225.0, 225.0], ["M9", 225.0, 229.0], ["M9", 225.0, 233.0],
  ["M9", 225.0, 267.0],
  ["M9", 275.0, 17.0], ["M9", 275.0, 21.0], ["M9", 275.0, 25.0], ["M9", 275.0, 29.0], ["M9", 275.0, 33.0],
  ["M9", 275.0, 67.0], ["M9", 275.0, 71.0], ["M9", 275.0, 75.0], ["M9", 275.0, 79.0], ["M9", 275.0, 83.0],
  ["M9", 275.0, 117.0], ["M9", 275.0, 121.0], ["M9", 275.0, 125.0], ["M9", 275.0, 129.0], ["M9", 275.0, 133.0],
  ["M9", 275.0, 167.0], ["M9", 275.0, 171.0], ["M9", 275.0, 175.0], ["M9", 275.0, 179.0], ["M9", 275.0, 183.0],
  ["M9", 275.0, 217.0], ["M9", 275.0, 221.0], ["M9", 275.0, 225.0], ["M9", 275.0, 229.0], ["M9", 275.0, 233.0],
  ["M9", 275.0, 267.0],
  ["M9", 325.0, 17.0], ["M9", 325.0, 21.0], ["M9", 325.0, 25.0], ["M9", 325.0, 29.0], ["M9", 325.0, 33.0],
  ["M9", 325.0, 67.0], ["M9", 325.0, 71.0], ["M9", 325.0, 75.0], ["M9", 325.0, 79.0], ["M9", 325.0, 83.0],
  ["M9", 325.0, 117.0], ["M9", 325.0, 121.0], ["M9", 325.0, 125.0], ["M9", 325.0, 129.0], ["M9", 325.0, 133.0],
  ["M9", 325.0, 167.0], ["M9", 325.0, 171.0], ["M9", 325.0, 175.0], ["M9", 325.0, 179.0], ["M9", 325.0, 183.0],
  ["M9", 325.0, 217.0], ["M9", 325.0, 221.0], ["M9", 325.0, 225.0], ["M9", 325.0, 229.0], ["M9", 325.0, 233.0],
  ["M9", 325.0, 267.0],
  ["M9", 375.0, 17.0], ["M9", 375.0, 21.0], ["M9", 375.0, 25.0], ["M9", 375.0, 29.0], ["M9", 375.0, 33.0],
  ["M9", 375.0, 67.0], ["M9", 375.0, 71.0], ["M9", 375.0, 75.0], ["M9", 375.0, 79.0], ["M9", 375.0, 83.0],
  ["M9", 375.0, 117.0], ["M9", 375.0, 121.0], ["M9", 375.0, 125.0], ["M9", 375.0, 129.0], ["M9", 375.0, 133.0],
  ["M9", 375.0, 167.0], ["M9", 375.0, 171.0], ["M9", 375.0, 175.0], ["M9", 375.0, 179.0], ["M9", 375.0, 183.0],
  ["M9", 375.0, 217.0], ["M9", 375.0, 221.0], ["M9", 375.0, 225.0], ["M9", 375.0, 229.0], ["M9", 375.0, 233.0],
  ["M9", 375.0, 267.0],
  ["M9", 425.0, 17.0], ["M9", 425.0, 21.0], ["M9", 425.0, 25.0], ["M9", 425.0, 29.0], ["M9", 425.0, 33.0],
  ["M9", 425.0, 67.0], ["M9", 425.0, 71.0], ["M9", 425.0, 75.0], ["M9", 425.0, 79.0], ["M9", 425.0, 83.0],
  ["M9", 425.0, 117.0], ["M9", 425.0, 121.0], ["M9", 425.0, 125.0], ["M9", 425.0, 129.0], ["M9", 425.0, 133.0],
  ["M9", 425.0, 167.0], ["M9", 425.0, 171.0], ["M9", 425.0, 175.0], ["M9", 425.0, 179.0], ["M9", 425.0, 183.0],
  ["M9", 425.0, 217.0], ["M9", 425.0, 221.0], ["M9", 425.0, 225.0], ["M9", 425.0, 229.0], ["M9", 425.0, 233.0],
  ["M9", 425.0, 267.0],
]
sources.VSS = [
  ["M9", 12.5, 42.0], ["M9", 12.5, 46.0], ["M9", 12.5, 50.0], ["M9", 12.5, 54.0], ["M9", 12.5, 58.0],
  ["M9", 12.5, 92.0], ["M9", 12.5, 96.0], ["M9", 12.5, 100.0], ["M9", 12.5, 104.0], ["M9", 12.5, 108.0],
  ["M9", 12.5, 142.0], ["M9", 12.5, 146.0], ["M9", 12.5, 150.0], ["M9", 12.5, 154.0], ["M9", 12.5, 158.0],
  ["M9", 12.5, 192.0], ["M9", 12.5, 196.0], ["M9", 12.5, 200.0], ["M9", 12.5, 204.0], ["M9", 12.5, 208.0],
  ["M9", 12.5, 242.0], ["M9", 12.5, 246.0], ["M9", 12.5, 250.0], ["M9", 12.5, 254.0], ["M9", 12.5, 258.0],
  ["M9", 62.5, 42.0], ["M9", 62.5, 46.0], ["M9", 62.5, 50.0], ["M9", 62.5, 54.0], ["M9", 62.5, 58.0],
  ["M9", 62.5, 92.0], ["M9", 62.5, 96.0], ["M9", 62.5, 100.0], ["M9", 62.5, 104.0], ["M9", 62.5, 108.0],
  ["M9", 62.5, 142.0], ["M9", 62.5, 146.0], ["M9", 62.5, 150.0], ["M9", 62.5, 154.0], ["M9", 62.5, 158.0],
  ["M9", 62.5, 192.0], ["M9", 62.5, 196.0], ["M9", 62.5, 200.0], ["M9", 62.5, 204.0], ["M9", 62.5, 208.0],
  ["M9", 62.5, 242.0], ["M9", 62.5, 246.0], ["M9", 62.5, 250.0], ["M9", 62.5, 254.0], ["M9", 62.5, 258.0],
  ["M9", 112.5, 42.0], ["M9", 112.5, 46.0], ["M9", 112.5, 50.0], ["M9", 112.5, 54.0], ["M9", 112.5, 58.0],
  ["M9", 112.5, 92.0], ["M9", 112.5, 96.0], ["M9", 112.5, 100.0], ["M9", 112.5, 104.0], ["M9", 112.5, 108.0],
  ["M9", 112.5, 142.0], ["M9", 112.5, 146.0], ["M9", 112.5, 150.0], ["M9", 112.5, 154.0], ["M9", 112.5, 158.0],
  ["M9", 112.5, 192.0], ["M9", 112.5, 196.0], ["M9", 112.5, 200.0], ["M9", 112.5, 204.0], ["M9", 112.5, 208.0],
  ["M9", 112.5, 242.0], ["M9", 112.5, 246.0], ["M9", 112.5, 250.0], ["M9", 112.5, 254.0], ["M9", 112.5, 258.0],
  ["M9", 162.5, 42.0], ["M9", 162.5, 46.0], ["M9", 162.5, 50.0], ["M9", 162.5, 54.0], ["M9", 162.5, 58.0],
  ["M9", 162.5, 92.0], ["M9", 162.5, 96.0], ["M9", 162.5, 100.0], ["M9", 162.5, 104.0], ["M9", 162.5, 108.0],
  ["M9", 162.5, 142.0], ["M9", 162.5, 146.0], ["M9", 162.5, 150.0], ["M9", 162.5, 154.0], ["M9", 162.5, 158.0],
  ["M9", 162.5, 192.0], ["M9", 162.5, 196.0], ["M9", 162.5, 200.0], ["M9", 162.5, 204.0], ["M9", 162.5, 208.0],
  ["M9", 162.5, 242.0], ["M9", 162.5, 246.0], ["M9", 162.5, 250.0], ["M9", 162.5, 254.0], ["M9", 162.5, 258.0],
  ["M9", 212.5, 42.0], ["M9", 212.5, 46.0], ["M9", 212.5, 50.0], ["M9", 212.5, 54.0], ["M9", 212.5, 58.0],
  ["M9", 212.5, 92.0], ["M9", 212.5, 96.0], ["M9", 212.5, 100.0], ["M9", 212.5, 104.0], ["M9", 212.5, 108.0],
  ["M9", 212.5, 142.0], ["M9", 212.5, 146.0], ["M9", 212.5, 150.0], ["M9", 212.5, 154.0], ["M9", 212.5, 158.0],
  ["M9", 212.5, 192.0], ["M9", 212.5, 196.0], ["M9", 212.5, 200.0], ["M9", 212.5, 204.0], ["M9", 212.5, 208.0],
  ["M9", 212.5, 242.0], ["M9", 212.5, 246.0], ["M9", 212.5, 250.0], ["M9", 212.5, 254.0], ["M9", 212.5, 258.0],
  ["M9", 262.5, 42.0], ["M9", 262.5, 46.0], ["M9", 262.5, 50.0], ["M9", 262.5, 54.0], ["M9", 262.5, 58.0],
  ["M9", 262.5, 92.0], ["M9", 262.5, 96.0], ["M9", 262.5, 100.0], ["M9", 262.5, 104.0], ["M9", 262.5, 108.0],
  ["M9", 262.5, 142.0], ["M9", 262.5, 146.0], ["M9", 262.5, 150.0], ["M9", 262.5, 154.0], ["M9", 262.5, 158.0],
  ["M9", 262.5, 192.0], ["M9", 262.5, 196.0], ["M9", 262.5, 200.0], ["M9", 262.5, 204.0], ["M9", 262.5, 208.0],
  ["M9", 262.5, 242.0], ["M9", 262.5, 246.0], ["M9", 262.5, 250.0], ["M9", 262.5, 254.0], ["M9", 262.5, 258.0],
  ["M9", 312.5, 42.0], ["M9", 312.5, 46.0], ["M9", 312.5, 50.0], ["M9", 312.5, 54.0], ["M9", 312.5, 58.0],
  ["M9", 312.5, 92.0], ["M9", 312.5, 96.0], ["M9", 312.5, 100.0], ["M9", 312.5, 104.0], ["M9", 312.5, 108.0],
  ["M9", 312.5, 142.0], ["M9", 312.5, 146.0], ["M9", 312.5, 150.0], ["M9", 312.5, 154.0], ["M9", 312.5, 158.0],
  ["M9", 312.5, 192.0], ["M9", 312.5, 196.0], ["M9", 312.5, 200.0], ["M9", 312.5, 204.0], ["M9", 312.5, 208.0],
  ["M9", 312.5, 242.0], ["M9", 312.5, 246.0], ["M9", 312.5, 250.0], ["M9", 312.5, 254.0], ["M9", 312.5, 258.0],
  ["M9", 362.5, 42.0], ["M9", 362.5, 46.0], ["M9", 362.5, 50.0], ["M9", 362.5, 54.0], ["M9", 362.5, 58.0],
  ["M9", 362.5, 92.0], ["M9", 362.5, 96.0], ["M9", 362.5, 100.0], ["M9", 362.5, 104.0], ["M9", 362.5, 108.0],
  ["M9", 362.5, 142.0], ["M9", 362.5, 146.0], ["M9", 362.5, 150.0], ["M9", 362.5, 154.0], ["M9", 362.5, 158.0],
  ["M9", 362.5, 192.0], ["M9", 362.5, 196.0], ["M9", 362.5, 200.0], ["M9", 362.5, 204.0], ["M9", 362.5, 208.0],
  ["M9", 362.5, 242.0], ["M9", 362.5, 246.0], ["M9", 362.5, 250.0], ["M9", 362.5, 254.0], ["M9", 362.5, 258.0],
  ["M9", 412.5, 42.0], ["M9", 412.5, 46.0], ["M9", 412.5, 50.0], ["M9", 412.5, 54.0], ["M9", 412.5, 58.0],
  ["M9", 412.5, 92.0], ["M9", 412.5, 96.0], ["M9", 412.5, 100.0], ["M9", 412.5, 104.0], ["M9", 412.5, 108.0],
  ["M9", 412.5, 142.0], ["M9", 412.5, 146.0], ["M9", 412.5, 150.0], ["M9", 412.5, 154.0], ["M9", 412.5, 158.0],
  ["M9", 412.5, 192.0], ["M9", 412.5, 196.0], ["M9", 412.5, 200.0], ["M9", 412.5, 204.0], ["M9", 412.5, 208.0],
  ["M9", 412.5, 242.0], ["M9", 412.5, 246.0], ["M9", 412.5, 250.0], ["M9", 412.5, 254.0], ["M9", 412.5, 258.0],
]

# Bits 0 to 35 of the scan ports are unread or tied low in the RTL, and
# the layout stitches the top's own chains to them.
[[inserted]]
hold = { scan_en = 0 }
ports = [
  "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]",
  "scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_in[12]", "scan_in[13]", "scan_in[14]", "scan_in[15]",
  "scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_in[20]", "scan_in[21]", "scan_in[22]", "scan_in[23]",
  "scan_in[24]", "scan_in[25]", "scan_in[26]", "scan_in[27]", "scan_in[28]", "scan_in[29]", "scan_in[30]", "scan_in[31]",
  "scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
  "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]",
  "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]", "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]",
  "scan_out[20]", "scan_out[21]", "scan_out[22]", "scan_out[23]", "scan_out[24]", "scan_out[25]", "scan_out[26]", "scan_out[27]",
  "scan_out[28]", "scan_out[29]", "scan_out[30]", "scan_out[31]", "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]",
]
stage = "layout"
reason = "the top's scan chains are stitched by location after global placement"

[[macro]]
name = "mfa_slice"
lef = "$slice_lef"
gds = "$slice_gds"
lib = { slow = "$slice_slow", typical = "$slice_typical", fast = "$slice_fast" }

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

# Reserved bits of the frame descriptor
[[allow]]
what = "constant_output"
names = ["frame_data[106]", "frame_data[107]", "frame_data[108]", "frame_data[109]", "frame_data[110]", "frame_data[111]", "frame_data[112]", "frame_data[113]", "frame_data[114]", "frame_data[115]", "frame_data[116]", "frame_data[117]", "frame_data[118]", "frame_data[119]", "frame_data[120]", "frame_data[121]", "frame_data[122]", "frame_data[123]", "frame_data[124]", "frame_data[125]", "frame_data[126]", "frame_data[127]"]
reason = "bits 127:106 of the frame descriptor are reserved and always zero, as the interface specification's word format says"
