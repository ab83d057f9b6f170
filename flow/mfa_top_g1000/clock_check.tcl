# mfa_top clock trunk trial on the placed top: the trunk, the near-branch
# match and the leaf tree, timed with placement parasitics. Nothing is saved
# to the flow's stages.

source flow/mfa_top_g1000/setup.tcl
source flow/mfa_top_g1000/clock.tcl
set stage $build_root/clock_check
file mkdir $stage
file delete $stage/figures.txt

flow_read_stage $build_root/scan/$top.odb
read_sdc $::env(FLOW_SDC)
set_wire_estimates

# The trunk and the trees run on M4 to M7, far below the kit's mean clock
# wire (51 ohm/um), so clock wires are estimated as M5.
set_wire_rc -clock -layer M5

# Trunk
set leaf_nets [clock_build_trunk clk]
global_connect
detailed_placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Leaf trees, apb_pclk's whole tree, and the port budgets against them
set apb_net [[[ord::get_db_block] findBTerm apb_pclk] getNet]
set tree_nets [concat $leaf_nets [clock_gated_nets $leaf_nets] [$apb_net getName] [clock_gated_nets [$apb_net getName]]]
clock_tree_synthesis -clk_nets $tree_nets -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
global_connect
detailed_placement
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)

# Near branches against the far ones, on the finished taps
clock_match_near
report_clock_skew > $stage/skew.txt
report_clock_latency > $stage/latency.txt

# Latencies at the slice pins and the top's registers
set slice_latency {}
foreach inst [flow_instances_of mfa_slice] {
  set latency [clock_latency_at [$inst findITerm clk]]
  lappend slice_latency $latency
  puts [format "clock: %s/clk at %.1f ps" [$inst getName] $latency]
}
set register_latency {}
foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
  if {[get_property [get_property $pin instance] is_macro]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    continue
  }
  lappend register_latency $arrival
}
flow_figure $stage slice_clock_min_ps [format %.1f [tcl::mathfunc::min {*}$slice_latency]]
flow_figure $stage slice_clock_max_ps [format %.1f [tcl::mathfunc::max {*}$slice_latency]]
flow_figure $stage register_clock_min_ps [format %.1f [tcl::mathfunc::min {*}$register_latency]]
flow_figure $stage register_clock_max_ps [format %.1f [tcl::mathfunc::max {*}$register_latency]]
flow_figure $stage register_clock_mean_ps [format %.1f [expr {[tcl::mathop::+ {*}$register_latency] / [llength $register_latency]}]]
flow_figure $stage setup_wns_ps [format %.1f [worst_slack -max]]
flow_figure $stage hold_wns_ps [format %.1f [worst_slack -min]]
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $stage/worst_hold.txt
