# mfa_slice scan stitching by location, placement repair and placed timing

source flow/mfa_slice_r14/setup.tcl
set stage $build_root/scan
file mkdir $stage
file delete $stage/figures.txt

flow_read_stage $build_root/place/$top.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source flow/mfa_slice_r14/clock.tcl
set_routing_layers -signal $routing_layers

# Chains
set chains [scan_stitch $scan_chains $scan_max_length scan_in scan_out $scan_out_buffer $scan_no_end]
scan_write_chains $stage/chains.txt $chains
set lengths [lmap chain $chains { llength $chain }]
flow_figure $stage scan_chains [llength $chains]
flow_figure $stage scan_chain_min [tcl::mathfunc::min {*}$lengths]
flow_figure $stage scan_chain_max [tcl::mathfunc::max {*}$lengths]
global_connect

global_placement -incremental -timing_driven -density $place_density

# Buffering
# The scan enable is held at 0 in func, and repair_design leaves a held port's
# net alone, so the hold is lifted for the repair to give it a buffer tree.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan_enable]
global_connect

detailed_placement
check_placement -verbose

# Placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $stage/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage/hold_paths.txt
flow_figure $stage setup_wns_ps [format %.1f [sta::worst_slack -max]]
flow_figure $stage setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
flow_figure $stage hold_wns_ps [format %.1f [sta::worst_slack -min]]
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
flow_figure $stage worst_path_start [get_full_name [$worst startpoint]]
flow_figure $stage worst_path_end [get_full_name [$worst endpoint]]
flow_figure $stage worst_path_cells [expr {[llength [[$worst path] pins]] / 2}]
flow_figure $stage cell_area_um2 [format %.1f [flow_cell_area]]
flow_figure $stage utilization_pct [format %.2f [expr {100 * [flow_cell_area] / [flow_row_area]}]]

# IR-drop estimate on the first grid
# The logic's share is the planned 25 mW of a slice; the SRAMs take the
# specification's 2.0 mW (256x64) and 1.2 mW (the others) at the typical 0.7 V.
flow_ir_estimate $stage 0.025 {fakeram_256x64 0.0020 fakeram7_256x32 0.0012 fakeram7_256x34 0.0012} 0.70
flow_check_supplies VDD VSS

# Constraint gaps
# func holds scan_mode low, which stops the SRAM stand-in flops' clock. With
# scan_mode free and timed as an input, every register has a clock, so that
# a gap left here is one of the constraints.
unset_case_analysis [get_ports scan_mode]
set_input_delay 0 -clock clk [get_ports scan_mode]
flow_figure $stage constraint_gaps [flow_constraint_gaps $stage scan_mode_free]

flow_save_stage $stage $top
