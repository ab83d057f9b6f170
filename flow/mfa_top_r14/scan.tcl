# mfa_top scan stitching by location, placement repair and placed timing

source flow/mfa_top_r14/setup.tcl
source flow/mfa_top_r14/chains.tcl
set stage $build_root/scan
file mkdir $stage
file delete $stage/figures.txt

flow_read_stage $build_root/place/$top.odb
read_sdc $::env(FLOW_SDC)
set_wire_estimates

# Chains
# The chains are cut evenly. Where the flops outgrow the chains' limit the
# stage still stitches them, and its figures and the placed-design check
# report the miss, so that the layout can be judged meanwhile.
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set chain_length [expr {max($scan_max_length, ($scan_flops + $scan_chains - 2) / ($scan_chains - 1))}]
if {$chain_length > $scan_max_length} {
  puts "scan: $scan_flops flops need chains of up to $chain_length, over the limit of $scan_max_length"
}
set chains [chain_stitch $scan_chains $chain_length scan_in scan_out $scan_out_buffer $scan_no_end]
scan_write_chains $stage/chains.txt $chains
set lengths [lmap chain $chains { llength $chain }]
set gated_ends 0
foreach chain $chains {
  foreach end [list [lindex $chain 0] [lindex $chain end]] {
    incr gated_ends [chain_gated [[ord::get_db_block] findInst $end]]
  }
}
flow_figure $stage scan_flops $scan_flops
flow_figure $stage scan_chains [llength $chains]
flow_figure $stage scan_chain_min [tcl::mathfunc::min {*}$lengths]
flow_figure $stage scan_chain_max [tcl::mathfunc::max {*}$lengths]
flow_figure $stage scan_gated_ends $gated_ends
global_connect

foreach {layer adjustment} $place_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -incremental -timing_driven -routability_driven -routability_target_rc_metric $place_route_demand \
  -density $place_density

# Far-row port cells
# The placer leaves the cells at the top end of the far slices' ports (a
# register, or the buffer or gate in front of it) wherever their other pins
# pull them, so that the far nets turn along the row channel. Each is moved
# into the top rows of the south strip, right under its slice pin, and its
# net then runs straight down over the near slice on M7. Legalization
# spreads them over the next rows. Nets with many top loads stay as placed.
set block [ord::get_db_block]
set port_row_y [flow_dbu [expr {$south_strip - $port_row_depth}]]
set moved_cells 0
foreach slice [flow_instances_of mfa_slice] {
  lassign [[$slice getBBox] yMin] slice_y
  if {[flow_microns $slice_y] < $south_strip + $channel} {
    continue
  }
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {clk scan_en}} {
      continue
    }
    set ends {}
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![[$inst getMaster] isBlock]} {
        lappend ends $inst
      }
    }
    if {[llength $ends] > $port_row_fanout} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach inst $ends {
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {$pin_x - $width / 2}] $port_row_y
      incr moved_cells
    }
  }
}
flow_figure $stage far_port_cells $moved_cells

# Buffering
# The scan ports are held at 0 in func, and repair_design leaves a held
# port's net alone. The hold is lifted for the repair, so that scan_en gets
# a buffer tree and the slices' chains their repeaters across the die.
set scan_ports [get_ports {scan_en scan_mode scan_in[*] scan_out[*]}]
unset_case_analysis $scan_ports
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 $scan_ports
global_connect

# Setup repair at the slow corner, with ideal clocks, and the slews that it
# leaves
if {[info exists ::env(TOP_REPAIR_SETTINGS)] && $::env(TOP_REPAIR_SETTINGS) ne ""} {
  source $::env(TOP_REPAIR_SETTINGS)
}
repair_timing -setup
repair_design -max_wire_length $max_wire_length
global_connect

detailed_placement
check_placement -verbose
flow_check_supplies VDD VSS

# Placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage/setup_paths.txt
report_checks -path_delay max -group_path_count 20 -format end > $stage/setup_ends.txt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 > $stage/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical.txt
flow_figure $stage setup_wns_ps [format %.1f [sta::worst_slack -max]]
flow_figure $stage setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
flow_figure $stage hold_wns_ps [format %.1f [sta::worst_slack -min]]
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
flow_figure $stage worst_path_start [get_full_name [$worst startpoint]]
flow_figure $stage worst_path_end [get_full_name [$worst endpoint]]
flow_figure $stage constraint_gaps [flow_constraint_gaps $stage func]

# Size
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    incr cells
  }
}
flow_figure $stage cells $cells
flow_figure $stage cell_area_um2 [format %.1f [flow_cell_area]]
flow_figure $stage utilization_pct [format %.2f [expr {100 * [flow_cell_area] / [flow_row_area]}]]

flow_save_stage $stage $top
