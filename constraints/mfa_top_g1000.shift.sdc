# Lydney-MFA top at the 1 GHz grade, scan shift mode
set clk_period 10000

# Test controls
# Shift holds scan_en and scan_mode high for the whole mode, so every flop
# takes its scan input and the resets are under port control.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Resets
# The tester holds both resets inactive while it shifts. Through scan_mode's
# bypass they would reach every flop's reset logic, which shifting skips.
set_case_analysis 1 [get_ports {rst_n apb_presetn}]

# Functional ports
# During shift the tester holds the functional inputs still and strobes no
# functional output, so they are held here instead of being timed. Their
# budgets apply in func and bist.
set_case_analysis 0 [get_ports {
  desc0_valid desc0_data[*] desc1_valid desc1_data[*]
  elig_valid elig_vector[*]
  ucast0_credit ucast1_credit ucast2_credit ucast3_credit
  frame_ready free0_ready free1_ready
}]
set_case_analysis 0 [get_ports {
  desc0_ready desc1_ready elig_ready
  ucast*_valid ucast*_data[*]
  frame_valid frame_data[*]
  free0_valid free0_data[*] free1_valid free1_data[*]
}]

source [file join [file dirname [info script]] mfa_top_g1000.common.sdc]

# Scan chain ends, 30% of the shift clock
# Chain 0 of the top holds the apb_pclk flops and shifts on apb_pclk; every
# other chain, the slices' included, shifts on clk.
set core_chains {}
for {set chain 1} {$chain < 164} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains { string cat "scan_in\[" $chain "\]" }]]
set core_scan_out [get_ports [lmap chain $core_chains { string cat "scan_out\[" $chain "\]" }]]
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_input_delay {*}$core_outside -max 3000 $core_scan_in
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_output_delay {*}$core_outside -max 3000 $core_scan_out
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_outside -max 3000 [get_ports {scan_in[0]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$apb_outside -max 3000 [get_ports {scan_out[0]}]
