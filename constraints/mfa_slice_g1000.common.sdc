# mfa_slice constraints of all modes at the 1 GHz grade, in ps and fF; the mode file sets clock_period first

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
set reset_input [get_ports rst_n]
set arrival_inputs [get_ports {arr_valid arr_data[*]}]
set elig_inputs [get_ports {elig_valid elig_vector[*]}]
set ready_inputs [get_ports {copy0_ready copy1_ready frm_ready free_ready}]
set control_inputs [get_ports {
  slice_id[*] cfg_sweep_interval[*] cfg_idle_limit[*] cfg_drain
  dbg_req_valid dbg_req_queue[*]
}]
set bist_inputs [get_ports {bist_active bist_valid bist_write bist_addr[*] bist_pattern[*] bist_clear}]
set arrival_outputs [get_ports arr_ready]
set copy_outputs [get_ports {copy0_valid copy0_data[*] copy1_valid copy1_data[*]}]
set frame_outputs [get_ports {frm_valid frm_data[*] free_valid free_data[*]}]
set debug_outputs [get_ports {dbg_rsp_valid dbg_rsp_state[*] dbg_rsp_residue[*] dbg_idle dbg_init_busy}]
set bist_outputs [get_ports {bist_fail[*]}]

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
# The top keeps its share of each 850 MHz budget (the figure times
# 1000/1176, to the nearest 5 ps), and the early figures stay, since hold does
# not scale with the clock. Flat timing of the grade's first routed chip put
# the top's side of every group 61 to 195 ps inside these budgets, and the
# slice's own timing left the slice 20 to 263 ps more. Budgets moved from
# that run towards the top's measured side (measured plus 20 ps, or midway to
# the slice's limit) left the top's repair at the tree 99 and 523 ps short,
# so these budgets stand; the specification's release 2.0 budgets give the
# figures.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
foreach {ports late early} [list \
  $reset_input 725 70 \
  $arrival_inputs 620 30 \
  $elig_inputs 680 30 \
  $ready_inputs 525 40 \
  $control_inputs 470 10 \
  $bist_inputs 510 20] {
  set_input_delay {*}$outside -max $late $ports
  set_input_delay {*}$outside -min $early $ports
}
foreach {ports late early} [list \
  $arrival_outputs 630 10 \
  $copy_outputs 645 -40 \
  $frame_outputs 695 -30 \
  $debug_outputs 610 -40 \
  $bist_outputs 640 0] {
  set_output_delay {*}$outside -max $late $ports
  set_output_delay {*}$outside -min $early $ports
}

# Scan ports
# Chain ends are not registered at the pins. They get 30% of the clock
# period each side in every mode, so that the top's scan routing has the
# same share in func as in shift.
set scan_budget [expr {0.3 * $clock_period}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
