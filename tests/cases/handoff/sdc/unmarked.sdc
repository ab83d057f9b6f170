current_design blk
create_clock -name clk -period 500.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r2$_DFF_P_/CLK}] [get_ports {a}]
