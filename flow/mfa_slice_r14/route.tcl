# mfa_slice global routing with repair on its routes, then detailed routing

source flow/mfa_slice_r14/setup.tcl
source $::env(FLOW_PNR_HOOKS)
set stage $build_root/route
file mkdir $stage
file delete $stage/figures.txt

set corners {SS FF}
flow_read_stage_at $build_root/spares/$top.odb $corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source flow/mfa_slice_r14/clock.tcl
unset_case_analysis [get_ports {scan_en scan_mode}]

# Layers
# Signals and the clock's upper levels stay on M2 to M6, below the top's M7.
set_routing_layers -signal $routing_layers -clock M4-M6
set_global_routing_layer_adjustment $routing_layers 0.25

# Global route
flow_figure $stage global_overflow [pnr_global_route -congestion_report_file $stage/congestion.rpt]
estimate_parasitics -global_routing
report_checks -path_delay min_max -group_path_count 3 -digits 1 > $stage/global_before_repair.txt
foreach corner $corners {
  flow_figure $stage global_setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -scene $corner]]
  flow_figure $stage global_hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -scene $corner]]
}

# Repair on the global routes
set hold_margin 15
global_route -start_incremental
repair_design
repair_timing -setup_margin 0 -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
foreach corner $corners {
  flow_figure $stage repaired_setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -scene $corner]]
  flow_figure $stage repaired_hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -scene $corner]]
}
flow_figure $stage antenna_nets_global [check_antennas -report_file $stage/antenna_global.txt]

# Detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $stage/drc.rpt -verbose 1
flow_figure $stage drc_markers [pnr_markers $stage/drc.rpt]
flow_figure $stage antenna_nets [check_antennas -report_file $stage/antenna.txt]
flow_figure $stage wiring_faults [pnr_wiring_faults]
flow_figure $stage cell_area_um2 [format %.1f [flow_cell_area]]
flow_figure $stage utilization_pct [format %.2f [expr {100 * [flow_cell_area] / [flow_row_area]}]]
flow_check_supplies VDD VSS

flow_save_stage $stage $top
