# mfa_top first global placement, which the scan stitching follows

source flow/mfa_top/setup.tcl
set stage $build_root/place
file mkdir $stage
file delete $stage/figures.txt

flow_read_stage $build_root/grid/$top.odb
read_sdc $::env(FLOW_SDC)
set_wire_estimates

global_placement -timing_driven -density $place_density

flow_save_stage $stage $top
