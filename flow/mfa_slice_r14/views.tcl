# mfa_slice views for the top at one corner: the Liberty timing view, and at
# the slow corner the LEF abstract

source flow/mfa_slice_r14/setup.tcl
source flow/lib/tree.tcl
set stage $build_root/views
set corner $::env(FLOW_VIEW_CORNER)
file mkdir $stage

# One corner a session, since with several the fast view would take the slow
# corner's clock to output.
flow_read_stage_at $build_root/final/$top.odb [list $corner]
read_spef $build_root/final/$top.spef
source flow/mfa_slice_r14/clock.tcl

# Constraints
# The SDC has no driving cells, which the model would count into every arc.
# The test controls are free, so that the view has the scan arcs as well as
# the functional ones, and the top's modes choose between them.
set ::clock_tree_built 1
read_sdc $stage/$top.views.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]

write_timing_model -corner $corner -library_name ${top}_$corner $stage/${top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage/$top.lef
}

# Timing of the view's session
# Setup and hold as in functional mode, with the driving cells back, and the
# clock at the registers.
read_sdc $::env(FLOW_SDC)
flow_figure $stage setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max]]
flow_figure $stage hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min]]
set slew 0.0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
flow_figure $stage clock_slew_${corner}_ps [format %.1f $slew]
tree_figures $stage $clock_port $corner $sram_clock_pin
