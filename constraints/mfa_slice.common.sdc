# mfa_slice constraints of all modes, in ps and fF; the mode file sets clock_period first

# Core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% either way in place of the 5%.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port groups
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set data_inputs [get_ports {
  rst_n slice_id[*]
  arr_valid arr_data[*]
  elig_valid elig_vector[*]
  copy0_ready copy1_ready frm_ready free_ready
  cfg_sweep_interval[*] cfg_idle_limit[*] cfg_drain
  dbg_req_valid dbg_req_queue[*]
  bist_active bist_valid bist_write bist_addr[*] bist_pattern[*] bist_clear
}]
set data_outputs [get_ports {
  arr_ready
  copy0_valid copy0_data[*] copy1_valid copy1_data[*]
  frm_valid frm_data[*]
  free_valid free_data[*]
  dbg_rsp_valid dbg_rsp_state[*] dbg_rsp_residue[*] dbg_idle dbg_init_busy
  bist_fail[*]
}]

# Test controls
# scan_mode and scan_en stand still within a mode (0 in func and bist, 1 in
# shift), so each mode file gives their values and they are held here.
set_case_analysis $scan_mode_value [get_ports scan_mode]
set_case_analysis $scan_enable_value [get_ports scan_en]

# Drivers and loads
# Every input comes from a register of the top, through the repeaters of a
# far-row route at most; the top sizes those to about BUFx4. Every output
# meets about 50 um of wire (8.5 fF) and one register or repeater pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Inputs: SDFHx2 clock to QN (72 ps at SS, 76 derated), 130 um of repeated
# M7 across the near-row slice (3 stages, 180 ps) and 30 ps of skew between
# the top's register and ours give 286 ps, rounded up to 300. The earliest
# input is that register's clock to QN at FF with no wire (34 ps), taken
# down to 20 for skew.
# Outputs: the same route (180 ps), the top register's setup (49 ps at SS)
# and 30 ps of skew give 259 ps, budgeted at 300 as well. The top register's
# hold (4 ps) and skew less the shortest wire give the 10 ps hold budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 300 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs
set_output_delay {*}$outside -max 300 $data_outputs
set_output_delay {*}$outside -min 10 $data_outputs

# Scan ports
# Chain ends are not registered at the pins. They get 30% of the clock
# period each side in every mode, so that the top's scan routing has the
# same share in func as in shift.
set scan_budget [expr {0.3 * $clock_period}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
