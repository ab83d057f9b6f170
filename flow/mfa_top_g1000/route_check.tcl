# mfa_top global-route trial on the placed top: overflow, its map and the
# slack on the global routes. Nothing is saved to the flow's stages.

source flow/mfa_top_g1000/setup.tcl
source $::env(FLOW_PNR_HOOKS)
set stage $build_root/route_check
file mkdir $stage
file delete $stage/figures.txt

flow_read_stage $build_root/scan/$top.odb
read_sdc $::env(FLOW_SDC)
set_wire_estimates
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

flow_figure $stage global_overflow [pnr_global_route -congestion_report_file $stage/congestion.rpt -allow_congestion]
estimate_parasitics -global_routing
flow_figure $stage setup_wns_ps [format %.1f [sta::worst_slack -max]]
flow_figure $stage setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
flow_figure $stage hold_wns_ps [format %.1f [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -digits 1 > $stage/setup_paths.txt
