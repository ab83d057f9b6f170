# Port budgets of a small block, in the slice SDC's form
set lane_inputs [get_ports {lane_valid lane_data[*]}]
set ready_outputs [get_ports lane_ready]
foreach {ports late early} [list \
  $lane_inputs 500 20] {
  set_input_delay -clock clk -max $late $ports
  set_input_delay -clock clk -min $early $ports
}
foreach {ports late early} [list \
  $ready_outputs 600 -10] {
  set_output_delay -clock clk -max $late $ports
  set_output_delay -clock clk -min $early $ports
}
