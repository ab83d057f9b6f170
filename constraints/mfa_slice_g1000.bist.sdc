# mfa_slice 1 GHz grade, BIST mode
set clock_period 1000
set scan_mode_value 0
set scan_enable_value 0

# bist_active stays free. It is registered at its pin like every other
# input, so a constant there would reach one register and leave its port
# path untimed, while the SRAM muxes behind that register are timed either way.
source constraints/mfa_slice_g1000.common.sdc
