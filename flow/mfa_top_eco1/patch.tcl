# Release 1.1 ECO on the routed 1.0 top: the changed cones of the patched
# netlist replace the old ones, the new cells are placed with every start
# cell held, and the changed nets are routed again

source flow/mfa_top_eco1/setup.tcl
source $::env(FLOW_PNR_HOOKS)
set stage $build_root/patch
file mkdir $stage
file delete $stage/figures.txt

set corners {SS FF}
flow_read_stage_at $::env(FLOW_ECO_START) $corners
set block [ord::get_db_block]
source $::env(FLOW_ECO_CONES)

# Start state
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [eco_plain [$inst getName]] $inst
}
set start_nets [llength [$block getNets]]
set start_count [top_cell_count]

# Fill comes out, and is written down so that the finish puts it back
# where no new cell stands.
set fill_out [open $stage/fillers.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  puts $fill_out [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  dict unset start_cells [eco_plain [$inst getName]]
  odb::dbInst_destroy $inst
}
close $fill_out

global_route -start_incremental

# Old cones
# Each changed register's data pin leaves its net, and every cell that then
# drives nothing is swept, back to the registers, ports and named cells.
proc eco_find_inst {name} {
  global start_cells
  if {![dict exists $start_cells $name]} {
    error "eco: no cell $name in the start database"
  }
  return [dict get $start_cells $name]
}

set touched {}
set pending {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  set iterm [[eco_find_inst $name] findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend pending [$net getName]
    $iterm disconnect
  }
}

# Registers, macros and cells that the RTL names (their names hold a dot)
# are never swept; synthesis and repair cells are.
set removed {}
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    dict set touched [$net getName] 1
    continue
  }
  if {$driver eq ""} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set name [eco_plain [$driver getName]]
  if {[[$driver getMaster] isBlock] || [string first . $name] >= 0
      || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$driver getMaster] getName]]} {
    dict set touched [$net getName] 1
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend pending [$input getName]
    }
  }
  lappend removed $name
  dict unset start_cells $name
  dict unset touched [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
flow_figure $stage cells_swept [llength $removed]
set out [open $stage/removed.txt w]
puts $out [join [lsort $removed] "\n"]
close $out

# New cones
set new_nets {}
proc eco_net {reference} {
  global block new_nets
  lassign [split $reference :] kind
  set rest [string range $reference [expr {[string length $kind] + 1}] end]
  switch $kind {
    net {
      if {![dict exists $new_nets $rest]} {
        dict set new_nets $rest [odb::dbNet_create $block $rest]
      }
      return [dict get $new_nets $rest]
    }
    pin {
      set split [string last : $rest]
      set inst [eco_find_inst [string range $rest 0 [expr {$split - 1}]]]
      set pin [string range $rest [expr {$split + 1}] end]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin drives no net"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $rest]
      if {$bterm eq "NULL"} {
        error "eco: no port $rest"
      }
      return [$bterm getNet]
    }
  }
  error "eco: unknown reference $reference"
}

set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name source connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} $connections {
    set net [eco_net $reference]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  lappend new_cells $inst
}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  set net [eco_net $reference]
  [[eco_find_inst $name] findITerm $pin] connect $net
  dict set touched [$net getName] 1
}
global_connect
flow_figure $stage cells_copied [llength $new_cells]

# Placement of the new cells
# Each new cell starts at the mean of the centres of its nets' other pins,
# repeated so that chains of new cells spread between their fixed ends, and
# the legalizer then moves only the new cells.
set position {}
foreach inst $new_cells {
  dict set position [$inst getName] {}
}
proc eco_pin_point {iterm} {
  global position
  set inst [$iterm getInst]
  if {[dict exists $position [$inst getName]]} {
    return [dict get $position [$inst getName]]
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}
for {set round 0} {$round < 30} {incr round} {
  set next {}
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set point [eco_pin_point $other]
        if {$point eq ""} continue
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
    }
    if {$count} {
      dict set next [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    } else {
      dict set next [$inst getName] [dict get $position [$inst getName]]
    }
  }
  set position $next
}
foreach inst $new_cells {
  set point [dict get $position [$inst getName]]
  if {$point eq ""} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

proc eco_legalize {} {
  global start_cells
  set held {}
  dict for {name inst} $start_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
eco_legalize
check_placement -verbose

# Timing of the new paths
# Every start cell and every net that the ECO did not touch is held, so
# repair buffers only the new and touched nets and sizes only new cells.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_estimates
estimate_parasitics -placement
set held {}
dict for {name inst} $start_cells {
  $inst setDoNotTouch 1
  lappend held $inst
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

set new_pins [get_pins -of_objects [get_cells ${eco_prefix}_*]]
set endpoints {}
foreach endpoint $eco_endpoints {
  lappend endpoints [get_pins "[[eco_find_inst [lindex $endpoint 0]] getName]/[lindex $endpoint 1]"]
}
proc eco_worst {endpoints kind} {
  set worst 1e9
  foreach pin $endpoints {
    set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
flow_figure $stage new_path_setup_before_ps [format %.1f [eco_worst $endpoints max]]
flow_figure $stage new_path_hold_before_ps [format %.1f [eco_worst $endpoints min]]
report_checks -through $new_pins -path_delay max -group_path_count 3 -digits 1 > $stage/setup_before.txt

repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp
eco_legalize
check_placement -verbose
estimate_parasitics -placement
flow_figure $stage new_path_setup_after_ps [format %.1f [eco_worst $endpoints max]]
flow_figure $stage new_path_hold_after_ps [format %.1f [eco_worst $endpoints min]]
report_checks -through [get_pins -of_objects [get_cells ${eco_prefix}_*]] -path_delay max -group_path_count 3 -digits 1 \
  > $stage/setup_after.txt
foreach object $held {
  $object setDoNotTouch 0
}

# Nets touched by the cones and by repair
set added {}
foreach inst [$block getInsts] {
  set name [eco_plain [$inst getName]]
  if {![dict exists $start_cells $name] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend added $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
}
flow_figure $stage cells_added [llength $added]
set out [open $stage/added.txt w]
puts $out [join [lsort $added] "\n"]
close $out

# Routing
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
flow_figure $stage nets_touched $rerouted
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $stage/drc.rpt -verbose 1 \
  -droute_time_limit $route_time_limit
flow_figure $stage drc_markers [pnr_markers $stage/drc.rpt]
flow_figure $stage wiring_faults [pnr_wiring_faults]
flow_figure $stage cells [top_cell_count]

flow_save_stage $stage $level
