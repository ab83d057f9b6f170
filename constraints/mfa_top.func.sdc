# Lydney-MFA top, functional mode
set clk_period 1176

# Test controls
# scan_en, scan_mode and the chain ends are buffered nets between the ports,
# the scan flops and the slices, with no register on the way, so outside
# shift they are held at their functional value instead of being timed.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_case_analysis 0 [get_ports {scan_in[*]}]
set_case_analysis 0 [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] mfa_top.common.sdc]

# Functional ports
source [file join [file dirname [info script]] mfa_top.ports.sdc]
