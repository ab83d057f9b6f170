# Release 1.3 on the routed 1.2 top: the fix's spares leave their tie nets
# and join the nets of the ECO table, and only the changed nets are routed
# again. No cell is added, removed, moved or resized, and fill stays.

source flow/mfa_top_eco3/setup.tcl
source $::env(FLOW_PNR_HOOKS)
set stage $build_root/eco
file mkdir $stage
file delete $stage/figures.txt

set corners {SS FF}
flow_read_stage_at $::env(FLOW_ECO_START) $corners
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]
set start_nets [llength [$block getNets]]

global_route -start_incremental

# Connections
# Each listed pin leaves its old net (a tie net for a spare's input) for its
# new one. New nets carry the fix's prefix; any other net must exist.
set touched {}
set used {}
foreach row [eco_connections $eco_table] {
  lassign $row role name master pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: $name is [[$inst getMaster] getName], the table says $master"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {[string first $eco_net_prefix $net_name] != 0} {
      error "eco: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  $iterm connect $net
  dict set touched $net_name 1
  if {$role ne "rewire"} {
    dict set used [eco_plain [$inst getName]] 1
  }
}

# Nets that the fix left without any pin
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
flow_figure $stage cells_used [dict size $used]
flow_figure $stage spares_used [llength [lsearch -all [dict keys $used] spare_*]]
flow_figure $stage nets_changed [dict size $touched]
flow_figure $stage nets_emptied $emptied
set out [open $stage/changed_nets.txt w]
puts $out [join [lsort [dict keys $touched]] "\n"]
close $out
set out [open $stage/fix_cells.txt w]
puts $out [join [lsort [dict keys $used]] "\n"]
close $out
set out [open $stage/used.txt w]
puts $out [join [lsort [lsearch -all -inline [dict keys $used] spare_*]] "\n"]
close $out

# The netlist keeps its cells
if {[llength [$block getInsts]] != $start_cells} {
  error "eco: the cell count changed from $start_cells to [llength [$block getInsts]]"
}

# Timing of the fix on the global routes
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_estimates
estimate_parasitics -global_routing
eco_path_figures $stage global $corners [dict keys $used]
report_checks -through [get_pins -of_objects [get_cells [dict keys $used]]] -path_delay max -group_path_count 3 \
  -format full_clock_expanded -fields {slew capacitance} -digits 1 > $stage/setup_paths.txt

# Routes of the changed nets
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $stage/drc.rpt -verbose 1 \
  -droute_time_limit $route_time_limit
flow_figure $stage drc_markers [pnr_markers $stage/drc.rpt]
flow_figure $stage wiring_faults [pnr_wiring_faults]

flow_save_stage $stage $level
