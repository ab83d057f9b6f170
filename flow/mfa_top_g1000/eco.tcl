# mfa_top ECO on a saved stage: the edit scripts of FLOW_ECO_EDITS, then
# legalization of the new and resized cells and placed timing, into stage eco

source flow/mfa_top_g1000/setup.tcl
set stage $build_root/eco
file mkdir $stage
file delete $stage/figures.txt

flow_read_stage $build_root/$::env(FLOW_ECO_FROM)/$top.odb
read_sdc $::env(FLOW_SDC)
set_wire_estimates

# Cells placed before the edits, by name and master
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
}

foreach edit $::env(FLOW_ECO_EDITS) {
  puts "eco: $edit"
  source $edit
}

# Only new and resized cells move: the rest are locked around legalization.
set placed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    incr placed
  }
}
set locked {}
dict for {name master} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
flow_check_supplies VDD VSS
flow_figure $stage changed_cells [expr {$placed - [llength $locked]}]

estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 1 > $stage/setup_paths.txt
flow_figure $stage setup_wns_ps [format %.1f [sta::worst_slack -max]]
flow_figure $stage setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
flow_figure $stage hold_wns_ps [format %.1f [sta::worst_slack -min]]

flow_save_stage $stage $top
