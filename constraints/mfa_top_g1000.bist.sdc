# Lydney-MFA top at the 1 GHz grade, BIST mode
# The clocks and test controls are those of func. bist_active comes from a
# register of the BIST controller, so both of its values are timed here as in
# func, and this mode holds nothing more.
set clk_period 1000

# Test controls
# scan_en, scan_mode and the chain ends are buffered nets between the ports,
# the scan flops and the slices, with no register on the way, so outside
# shift they are held at their functional value instead of being timed.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_case_analysis 0 [get_ports {scan_in[*]}]
set_case_analysis 0 [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] mfa_top_g1000.common.sdc]

# Functional ports
source [file join [file dirname [info script]] mfa_top_g1000.ports.sdc]
