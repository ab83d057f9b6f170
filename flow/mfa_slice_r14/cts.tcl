# mfa_slice clock tree, and timing repair at the slow and fast corners behind it

source flow/mfa_slice_r14/setup.tcl
source flow/lib/tree.tcl
source $::env(FLOW_PNR_HOOKS)
set stage $build_root/cts
file mkdir $stage
file delete $stage/figures.txt

set corners {SS FF}
flow_read_stage_at $build_root/scan/$top.odb $corners
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source flow/mfa_slice_r14/clock.tcl
set_routing_layers -signal $routing_layers

# Test controls
# scan_mode and scan_en are left free in the layout, so that the tree reaches
# the SRAM stand-in flops behind their scan clock gates and the shift paths
# get hold repair. Sign-off holds them per mode.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Port buffers
# Every port that switches meets a buffer of its own, the scan controls too,
# so that the top sees one cell's pin at each port.
buffer_ports
detailed_placement

# Tree
set sram_pins [tree_detach_macros $sram_clock_pin]
pnr_clock_tree $clock_max_skew $clock_max_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Constraints behind the tree
# The port budgets count from the registers' mean arrival once the tree is
# built, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# SRAM clocks
foreach hung [tree_hang_macros $sram_pins $clock_port $clock_port $sram_clock_buffer \
    $sram_clock_reach $sram_clock_buffer_delay SS] {
  puts "sram clock: [join $hung { from }]"
}
detailed_placement
estimate_parasitics -placement
report_cts -out_file $stage/cts.txt
report_clock_skew > $stage/skew.txt

# Repair
set hold_margin 15
report_checks -path_delay min_max -group_path_count 3 -digits 1 > $stage/before_repair.txt
repair_timing -setup_margin 0 -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Figures
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $stage/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $stage/hold_paths.txt
foreach corner $corners {
  flow_figure $stage setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -scene $corner]]
  flow_figure $stage hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -scene $corner]]
  tree_figures $stage $clock_port $corner $sram_clock_pin
}
flow_figure $stage setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
flow_figure $stage cell_area_um2 [format %.1f [flow_cell_area]]
flow_figure $stage utilization_pct [format %.2f [expr {100 * [flow_cell_area] / [flow_row_area]}]]
flow_check_supplies VDD VSS

flow_save_stage $stage $top
