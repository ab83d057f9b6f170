# Lydney-MFA top at the 1 GHz grade: budgets of the functional ports in func and bist (ps)
# Sourced after mfa_top_g1000.common.sdc, which sets core_outside. The
# south-edge neighbours keep their 850 MHz share of the period, rounded up,
# and the eligibility vector keeps its 640 ps of die-crossing wire.

# Descriptor lanes
set desc_in [get_ports {desc0_valid desc0_data[*] desc1_valid desc1_data[*]}]
set desc_out [get_ports {desc0_ready desc1_ready}]
set_input_delay {*}$core_outside -min 0 $desc_in
set_input_delay {*}$core_outside -max 400 $desc_in
set_output_delay {*}$core_outside -min 0 $desc_out
set_output_delay {*}$core_outside -max 400 $desc_out

# Eligibility vector
set elig_in [get_ports {elig_valid elig_vector[*]}]
set_input_delay {*}$core_outside -min 0 $elig_in
set_input_delay {*}$core_outside -max 640 $elig_in
set_output_delay {*}$core_outside -min 0 [get_ports elig_ready]
set_output_delay {*}$core_outside -max 640 [get_ports elig_ready]

# Unicast lanes
set ucast_in [get_ports {ucast0_credit ucast1_credit ucast2_credit ucast3_credit}]
set ucast_out [get_ports {ucast*_valid ucast*_data[*]}]
set_input_delay {*}$core_outside -min 0 $ucast_in
set_input_delay {*}$core_outside -max 400 $ucast_in
set_output_delay {*}$core_outside -min 0 $ucast_out
set_output_delay {*}$core_outside -max 400 $ucast_out

# Frame descriptor
set_input_delay {*}$core_outside -min 0 [get_ports frame_ready]
set_input_delay {*}$core_outside -max 451 [get_ports frame_ready]
set_output_delay {*}$core_outside -min 0 [get_ports {frame_valid frame_data[*]}]
set_output_delay {*}$core_outside -max 451 [get_ports {frame_valid frame_data[*]}]

# Buffer-free lanes
set_input_delay {*}$core_outside -min 0 [get_ports {free0_ready free1_ready}]
set_input_delay {*}$core_outside -max 502 [get_ports {free0_ready free1_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {free0_valid free0_data[*] free1_valid free1_data[*]}]
set_output_delay {*}$core_outside -max 502 [get_ports {free0_valid free0_data[*] free1_valid free1_data[*]}]
