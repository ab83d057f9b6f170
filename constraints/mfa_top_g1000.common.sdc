# Lydney-MFA top constraints of the 1 GHz grade shared by every mode (ps, fF)
# The mode file sets clk_period and its case analysis, then sources this file.

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate. They sit
# inside the slices and are loaded only when the slices are timed flat.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_256x34}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# Neighbours' drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# APB, 30% of apb_pclk
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -min 0 $apb_in
set_input_delay {*}$apb_outside -max 3000 $apb_in
set_output_delay {*}$apb_outside -min 0 $apb_out
set_output_delay {*}$apb_outside -max 3000 $apb_out

# Crossings between clk and apb_pclk
# The two clocks are asynchronous. Every path between them ends in a
# synchronizer or is a word held stable behind the four-phase handshake, so
# each is bounded to one clk period instead of being timed, and hold does not
# apply.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# Asynchronous resets
# rst_n and apb_presetn are asserted asynchronously into their reset
# synchronizers, so they are bounded to one clk period and have no hold
# check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

