# mfa_slice first global placement, which the scan stitching follows

source flow/mfa_slice_r14/setup.tcl
set stage $build_root/place
file mkdir $stage
file delete $stage/figures.txt

flow_read_stage $build_root/grid/$top.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source flow/mfa_slice_r14/clock.tcl
set_routing_layers -signal $routing_layers

global_placement -timing_driven -density $place_density

flow_save_stage $stage $top
