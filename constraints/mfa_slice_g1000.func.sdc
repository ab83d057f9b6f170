# mfa_slice 1 GHz grade, functional mode
set clock_period 1000
set scan_mode_value 0
set scan_enable_value 0
source constraints/mfa_slice_g1000.common.sdc
