# blk constraints without driving cells
create_clock -name clk -period 500.0000 [get_ports {clk}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
