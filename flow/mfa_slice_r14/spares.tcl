# mfa_slice spare clusters on the slice with its clock tree

source flow/mfa_slice_r14/setup.tcl
source flow/lib/spares.tcl
set stage $build_root/spares
file mkdir $stage
file delete $stage/figures.txt

flow_read_stage $build_root/cts/$top.odb

# Free rows
# Fill goes in and comes out again, which writes the free row runs that the
# site search reads.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
spares_remove_fill $stage/fillers.txt $stage/free.txt

# Clusters
set seeds {}
foreach pattern $spare_units {
  lappend seeds [spares_unit_seed $pattern]
}
set contents [spares_read_cluster $spare_cluster]
lassign [spares_place_clusters $stage $seeds $contents $spare_site_reach_um $spare_reach_um $spare_tie_master \
  $spare_tie_fanout] sites new_cells
global_connect

# Hold the spares
# They stay where the search put them through the tree and the repairs, and
# repair leaves their tie nets alone. The flops stay free of dont_touch,
# which the tree builder refuses.
foreach inst $new_cells {
  $inst setPlacementStatus FIRM
  if {![string match *sdfh* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[string match spare_c*_tie_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
check_placement -verbose

flow_figure $stage spare_clusters [llength $sites]
flow_figure $stage cells_added [llength $new_cells]
flow_figure $stage legalizer_move_um [format %.2f [flow_microns [spares_displacement $sites $new_cells]]]
set out [open $stage/added.txt w]
puts $out [join [lsort [lmap inst $new_cells {$inst getName}]] "\n"]
close $out
flow_figure $stage cell_area_um2 [format %.1f [flow_cell_area]]
flow_figure $stage utilization_pct [format %.2f [expr {100 * [flow_cell_area] / [flow_row_area]}]]

flow_save_stage $stage $top
