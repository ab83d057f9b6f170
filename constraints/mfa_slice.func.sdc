# mfa_slice functional mode
set clock_period 1176
set scan_mode_value 0
set scan_enable_value 0
source constraints/mfa_slice.common.sdc
