# mfa_slice scan shift mode
set clock_period 10000
set scan_mode_value 1
set scan_enable_value 1
source constraints/mfa_slice.common.sdc
