# mfa_slice fill, the final database and GDS, and extracted timing

source flow/mfa_slice_r14/setup.tcl
source $::env(FLOW_PNR_HOOKS)
set stage $build_root/final
file mkdir $stage
file delete $stage/figures.txt

set corners {SS FF}
flow_read_stage_at $build_root/route/$top.odb $corners

# Fill
# Filler cells alone, since the decap cells' metal can break spacing to wires
# that are already routed. Each threshold flavour takes its own fillers.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
flow_check_supplies VDD VSS

# Routing checks on the filled rows
flow_figure $stage drc_markers [pnr_check_routes $stage/drc.rpt]
flow_figure $stage antenna_nets [check_antennas -report_file $stage/antenna.txt]
flow_figure $stage wiring_faults [pnr_wiring_faults]
flow_figure $stage cell_area_um2 [format %.1f [flow_cell_area]]
flow_figure $stage utilization_pct [format %.2f [expr {100 * [flow_cell_area] / [flow_row_area]}]]

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
flow_save_stage $stage $top

# GDS
# The SRAMs have no layout of their own and stand as their abstracts.
set cell_gds {}
foreach flavour {L R SL} {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
pnr_write_gds $platform/KLayout/asap7.lyt $cell_gds {fakeram.*} $stage/$top.gds

# Extracted timing at both corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage/$top.spef
read_spef $stage/$top.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $stage/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $stage/hold_paths.txt
foreach corner $corners {
  flow_figure $stage setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -scene $corner]]
  flow_figure $stage hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -scene $corner]]
}
flow_figure $stage setup_tns_ps [format %.1f [sta::total_negative_slack -max]]

# Hold with the test controls free, which takes in the shift paths
unset_case_analysis [get_ports {scan_en scan_mode}]
foreach corner $corners {
  flow_figure $stage hold_free_wns_${corner}_ps [format %.1f [sta::worst_slack -min -scene $corner]]
}
