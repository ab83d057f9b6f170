# mfa_top first global placement, which the scan stitching follows

source flow/mfa_top_r14/setup.tcl
set stage $build_root/place
file mkdir $stage
file delete $stage/figures.txt

flow_read_stage $build_root/grid/$top.odb
read_sdc $::env(FLOW_SDC)
set_wire_estimates

# The placer swells cells where the global routes overflow, so that the
# merge logic around the column 2/3 channel spreads out.
foreach {layer adjustment} $place_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -routability_target_rc_metric $place_route_demand \
  -density $place_density

flow_save_stage $stage $top
