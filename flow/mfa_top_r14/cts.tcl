# mfa_top clock tree, and timing repair at the slow and fast corners behind it

source flow/mfa_top_r14/setup.tcl
source flow/mfa_top_r14/clock.tcl
source flow/lib/tree.tcl
source $::env(FLOW_PNR_HOOKS)
set stage $build_root/cts
file mkdir $stage
file delete $stage/figures.txt

set corners {SS FF}
flow_read_stage_at $build_root/scan/$top.odb $corners
read_sdc $::env(FLOW_SDC)
set_wire_estimates
set_wire_rc -clock -layer M5

# Port buffers
# Every port that switches meets a buffer of its own, the test ports too,
# so that the chip's pads see one cell's pin at each port.
set scan_ports [get_ports {scan_en scan_mode scan_in[*] scan_out[*]}]
unset_case_analysis $scan_ports
buffer_ports
set_case_analysis 0 $scan_ports

# Inputs that the port buffering passed over
# rst_n and apb_psel came out of buffer_ports still driving logic directly,
# so every data input whose net does not end on one buffer gets one here.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk apb_pclk}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_buffer -net_name port_net
  puts "port buffer added on [$bterm getName]"
}

# Keep the input port buffers
# Setup repair took the buffers off rst_n and apb_psel again, so each
# functional input port's own buffer is kept out of repair. The scan inputs
# are left to repair, because their long nets to the far slices need
# repeaters that a kept buffer would stop.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk apb_pclk}} {
    continue
  }
  if {[string match scan_* [$bterm getName]]} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    [[lindex $loads 0] getInst] setDoNotTouch 1
  }
}
detailed_placement

# Trunk
# The trunk is built by hand and kept whole under dont_touch, so that the
# tree builder only grows the register trees below the four leaf buffers and
# balances the gated branches against the rest.
set leaf_nets [clock_build_trunk clk]
set trunk_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_* [$inst getName]]} {
    lappend trunk_cells $inst
  }
}
clock_hold_trunk $trunk_cells
global_connect
detailed_placement

# Register trees, and apb_pclk's whole tree
pnr_clock_tree $clock_max_skew $clock_max_slew
set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement

# Constraints behind the tree
# The port budgets count from the registers' mean arrival once the tree is
# built, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Slice clocks
# The slices' registers sit their own tree's latency behind the clock pin, and
# slice ports talk to the top's registers, so the earlier of the two sides
# is delayed until both arrive together on average.
source flow/mfa_top_r14/budgets.tcl
clock_balance [budget_slice_latency $::env(TOP_SLICE_FIGURES) SS] SS
clock_match_near
clock_hold_trunk [lmap name [clock_trunk_names] { [ord::get_db_block] findInst $name }]
detailed_placement
estimate_parasitics -placement
report_clock_skew > $stage/skew.txt
report_clock_latency > $stage/latency.txt

# Slice port budgets
budget_targets $::env(TOP_SLICE_BUDGETS) $::env(TOP_SLICE_FIGURES) [get_property [get_clocks clk] period] \
  $budget_late_margin $budget_early_margin $budget_late_reach $budget_early_reach $budget_delay_ratio \
  $stage/budget_exceptions.txt

# Repair
# The test controls are free here, so that the shift paths get their hold
# repair too. Sign-off holds them per mode.
unset_case_analysis $scan_ports
report_checks -path_delay min_max -group_path_count 3 -digits 1 > $stage/before_repair.txt
repair_timing -setup_margin 0 -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
set_case_analysis 0 $scan_ports

# Figures
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $stage/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $stage/hold_paths.txt
foreach corner $corners {
  flow_figure $stage setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -scene $corner]]
  flow_figure $stage hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -scene $corner]]
}
flow_figure $stage setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
foreach corner $corners {
  tree_figures $stage clk $corner clk
}
flow_figure $stage cells [top_cell_count]
flow_figure $stage cell_area_um2 [format %.1f [flow_cell_area]]
flow_figure $stage utilization_pct [format %.2f [expr {100 * [flow_cell_area] / [flow_row_area]}]]
flow_check_supplies VDD VSS

flow_save_stage $stage $top
