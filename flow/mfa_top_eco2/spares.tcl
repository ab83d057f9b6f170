# Release 1.2 on the routed 1.1 top: spare clusters placed by the
# floorplan's units and by reach, with every start cell held, and their tie
# nets routed

source flow/mfa_top_eco2/setup.tcl
source $::env(FLOW_PNR_HOOKS)
set stage $build_root/spares
file mkdir $stage
file delete $stage/figures.txt

set corners {SS FF}
flow_read_stage_at $::env(FLOW_ECO_START) $corners
set block [ord::get_db_block]
flow_figure $stage start_cells [llength [$block getInsts]]

spares_remove_fill $stage/fillers.txt $stage/free.txt
global_route -start_incremental

# Clusters
set seeds {}
foreach pattern $spare_units {
  lappend seeds [spares_unit_seed $pattern]
}
set contents [spares_read_cluster $spare_cluster]
lassign [spares_place_clusters $stage $seeds $contents $spare_site_reach_um $spare_reach_um $spare_tie_master \
  $spare_tie_fanout] sites new_cells
global_connect
check_placement -verbose
flow_figure $stage spare_clusters [llength $sites]
flow_figure $stage cells_added [llength $new_cells]
flow_figure $stage legalizer_move_um [format %.2f [flow_microns [spares_displacement $sites $new_cells]]]
set out [open $stage/added.txt w]
puts $out [join [lsort [lmap inst $new_cells {$inst getName}]] "\n"]
close $out

# Tie nets
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $stage/drc.rpt -verbose 1 \
  -droute_time_limit $route_time_limit
flow_figure $stage drc_markers [pnr_markers $stage/drc.rpt]
flow_figure $stage wiring_faults [pnr_wiring_faults]

flow_save_stage $stage $level
