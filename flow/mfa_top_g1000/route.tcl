# mfa_top global routing with repair on its routes, then detailed routing

source flow/mfa_top_g1000/setup.tcl
source $::env(FLOW_PNR_HOOKS)
set stage $build_root/route
file mkdir $stage
file delete $stage/figures.txt

set corners {SS FF}
flow_read_stage_at $build_root/spares/$top.odb $corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_estimates

# Data outputs of clk
# In the flat design the slices' registers join the mean clock arrival, which
# then comes earlier, and every output budget ends earlier with it: 22.3 ps at
# SS for elig_ready, whose flat arrival through the reset synchronizer's
# output also came 8 ps later than here. That output missed flat setup by
# 15.2 ps while this repair read +15.1 ps. The repairs in this session take
# each output budget 30 ps shorter, by sourcing the port budgets again.
set output_budget_shift 30
set core_outside [at_mean_arrival clk]
rename set_output_delay sdc_set_output_delay
proc set_output_delay {args} {
  set max [lsearch -exact $args -max]
  if {$max >= 0} {
    lset args $max+1 [expr {[lindex $args $max+1] + $::output_budget_shift}]
  }
  sdc_set_output_delay {*}$args
}
source [file dirname $::env(FLOW_SDC)]/mfa_top_g1000.ports.sdc
rename set_output_delay {}
rename sdc_set_output_delay set_output_delay
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set scan_ports [get_ports {scan_en scan_mode scan_in[*] scan_out[*]}]

# Global route
flow_figure $stage global_overflow [pnr_global_route -congestion_report_file $stage/congestion.rpt -allow_congestion]
estimate_parasitics -global_routing
report_checks -path_delay min_max -group_path_count 3 -digits 1 > $stage/global_before_repair.txt
foreach corner $corners {
  flow_figure $stage global_setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -scene $corner]]
  flow_figure $stage global_hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -scene $corner]]
}
flow_figure $stage global_setup_tns_ps [format %.1f [sta::total_negative_slack -max]]

# Repair on the global routes
# The test controls are free for the repair, as at the clock tree, so that
# the shift paths keep their hold.
if {[info exists ::env(TOP_REPAIR_SETTINGS)] && $::env(TOP_REPAIR_SETTINGS) ne ""} {
  source $::env(TOP_REPAIR_SETTINGS)
}
source flow/mfa_top_g1000/budgets.tcl
budget_targets $::env(TOP_SLICE_BUDGETS) $::env(TOP_SLICE_FIGURES) [get_property [get_clocks clk] period] \
  $budget_late_margin $budget_early_margin $budget_late_reach $budget_early_reach $budget_delay_ratio \
  $stage/budget_exceptions.txt
global_route -start_incremental
unset_case_analysis $scan_ports

# Chain inputs
# In shift the chain inputs of clk arrive at the registers' mean clock
# arrival. In the flat design the slices' registers join that mean, which
# then comes about 20 ps earlier than the top's own, and the chain heads
# failed hold by up to 48 ps. The repair takes these inputs 40 ps early.
set chain_inputs {}
foreach port [get_ports {scan_in[*]}] {
  if {[get_name $port] ne "scan_in\[0\]"} {
    lappend chain_inputs $port
  }
}
set_input_delay {*}[at_mean_arrival clk] -min -40 $chain_inputs

# Data inputs of clk
# The same earlier mean moves every data input of clk earlier in flat timing.
# At 850 MHz the repair took these inputs 20 ps early. At 1 GHz that left 25
# to 39 ps of flat hold slack at FF on them, while its hold buffers cost the
# eligibility inputs their setup at SS (-8.6 ps in sign-off, six buffers), so
# the grade takes them 5 ps early.
set data_inputs [get_ports {desc0_valid desc0_data[*] desc1_valid desc1_data[*] elig_valid elig_vector[*]
  ucast*_credit frame_ready free0_ready free1_ready}]
set_input_delay {*}[at_mean_arrival clk] -min -5 $data_inputs
# The slews are repaired with a fifth of each limit in hand. Without it
# eleven pins on the long nets over the slices came out of extraction over
# the limit at the slow corner, by up to 137 ps.
repair_design -max_wire_length $max_wire_length -slew_margin 20
repair_timing -setup_margin 0 -hold_margin $hold_margin
set_case_analysis 0 $scan_ports
detailed_placement
global_connect
global_route -end_incremental
check_placement -verbose

# The routes once more in full, after the repair, with more rounds against
# overflow than the router's early end gives (it left two single tracks over
# in the south strip). Detailed routing starts only from routes without
# overflow.
set overflow [pnr_global_route -congestion_report_file $stage/congestion_repaired.rpt -allow_congestion \
  -congestion_iterations 100]
flow_figure $stage repaired_overflow $overflow
if {$overflow > 0} {
  error "route: $overflow tracks of overflow after the repair, see $stage/congestion_repaired.rpt"
}

estimate_parasitics -global_routing
foreach corner $corners {
  flow_figure $stage repaired_setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -scene $corner]]
  flow_figure $stage repaired_hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -scene $corner]]
}
flow_figure $stage repaired_setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $stage/global_setup_paths.txt
flow_figure $stage antenna_nets_global [check_antennas -report_file $stage/antenna_global.txt]

# Detailed route
# Signals and clocks stay on M2 to M7, under the mesh on M8 and M9. A route
# that has not closed within the time limit stops with its markers, so that
# the stage fails on them rather than running on.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $stage/drc.rpt -verbose 1 \
  -droute_time_limit $route_time_limit
# Repair on the extracted wires
# Nine pins on the long nets over the slices, the slices' scan inputs among
# them, still came out of sign-off's extraction over their slew limit at
# the slow corner. The routed design is repaired on extracted parasitics and
# routed again where it changed, with the test controls free as before. The
# extraction here read those slews about a tenth lower than sign-off's, so
# the repair keeps a fifth of each limit in hand.
unset_case_analysis $scan_ports
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -hold_margin 5 \
  -setup_margin $routed_setup_margin \
  -design_args {-slew_margin 20} -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
set_case_analysis 0 $scan_ports
report_check_types -max_slew -max_capacitance -violators > $stage/electrical.txt

flow_figure $stage drc_markers [pnr_markers $stage/drc.rpt]
flow_figure $stage antenna_nets [check_antennas -report_file $stage/antenna.txt]
flow_figure $stage wiring_faults [pnr_wiring_faults]
flow_figure $stage cells [top_cell_count]
flow_figure $stage cell_area_um2 [format %.1f [flow_cell_area]]
flow_figure $stage utilization_pct [format %.2f [expr {100 * [flow_cell_area] / [flow_row_area]}]]
flow_check_supplies VDD VSS

flow_save_stage $stage $top
