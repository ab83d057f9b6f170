# mfa_slice 1 GHz grade, scan shift mode
set clock_period 10000
set scan_mode_value 1
set scan_enable_value 1
source constraints/mfa_slice_g1000.common.sdc
