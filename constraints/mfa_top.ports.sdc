# Lydney-MFA top: budgets of the functional ports in func and bist (ps)
# Sourced after mfa_top.common.sdc, which sets core_outside.

# Descriptor lanes
set desc_in [get_ports {desc0_valid desc0_data[*] desc1_valid desc1_data[*]}]
set desc_out [get_ports {desc0_ready desc1_ready}]
set_input_delay {*}$core_outside -min 0 $desc_in
set_input_delay {*}$core_outside -max 470 $desc_in
set_output_delay {*}$core_outside -min 0 $desc_out
set_output_delay {*}$core_outside -max 470 $desc_out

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
set_input_delay {*}$core_outside -max 470 $ucast_in
set_output_delay {*}$core_outside -min 0 $ucast_out
set_output_delay {*}$core_outside -max 470 $ucast_out

# Frame descriptor
set_input_delay {*}$core_outside -min 0 [get_ports frame_ready]
set_input_delay {*}$core_outside -max 530 [get_ports frame_ready]
set_output_delay {*}$core_outside -min 0 [get_ports {frame_valid frame_data[*]}]
set_output_delay {*}$core_outside -max 530 [get_ports {frame_valid frame_data[*]}]

# Buffer-free lanes
set_input_delay {*}$core_outside -min 0 [get_ports {free0_ready free1_ready}]
set_input_delay {*}$core_outside -max 590 [get_ports {free0_ready free1_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {free0_valid free0_data[*] free1_valid free1_data[*]}]
set_output_delay {*}$core_outside -max 590 [get_ports {free0_valid free0_data[*] free1_valid free1_data[*]}]
