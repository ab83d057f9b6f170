# Release 1.3 top: checks of the rewired layout, the final database and GDS,
# and extracted timing of the fix

source flow/mfa_top_eco3/setup.tcl
source $::env(FLOW_PNR_HOOKS)
set stage $build_root/final
file mkdir $stage
file delete $stage/figures.txt

set corners {SS FF}
flow_read_stage_at $build_root/eco/$level.odb $corners
check_placement -verbose
flow_check_supplies VDD VSS

# Routing checks
flow_figure $stage drc_markers [pnr_check_routes $stage/drc.rpt]
flow_figure $stage antenna_nets [check_antennas -report_file $stage/antenna.txt]
flow_figure $stage wiring_faults [pnr_wiring_faults]
flow_figure $stage cells [top_cell_count]
flow_figure $stage cell_area_um2 [format %.1f [flow_cell_area]]
flow_figure $stage utilization_pct [format %.2f [expr {100 * [flow_cell_area] / [flow_row_area]}]]

flow_save_stage $stage $level

# GDS, with the slices as empty cells that the make flow fills
set cell_gds {}
foreach flavour {L R SL} {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
pnr_write_gds $platform/KLayout/asap7.lyt $cell_gds {mfa_slice|fakeram.*} $stage/$level.top.gds

# Extracted timing at both corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage/$level.spef
read_spef $stage/$level.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $stage/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $stage/hold_paths.txt
foreach corner $corners {
  flow_figure $stage setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -scene $corner]]
  flow_figure $stage hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -scene $corner]]
}
flow_figure $stage setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
report_check_types -max_slew -max_capacitance -violators > $stage/electrical.txt

# The fix's paths, extracted
set in [open $build_root/eco/fix_cells.txt]
set used [split [string trim [read $in]] "\n"]
close $in
eco_path_figures $stage routed $corners $used
report_checks -through [get_pins -of_objects [get_cells $used]] -path_delay max -group_path_count 3 \
  -format full_clock_expanded -fields {slew capacitance} -digits 1 > $stage/fix_setup_paths.txt
report_checks -through [get_pins -of_objects [get_cells $used]] -path_delay min -group_path_count 3 \
  -format full_clock_expanded -fields {slew capacitance} -digits 1 > $stage/fix_hold_paths.txt

# Hold with the test controls free, which takes in the shift paths
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*] scan_out[*]}]
foreach corner $corners {
  flow_figure $stage hold_free_wns_${corner}_ps [format %.1f [sta::worst_slack -min -scene $corner]]
}
eco_path_figures $stage routed_free $corners $used
