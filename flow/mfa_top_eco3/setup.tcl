# Release 1.3 metal-only ECO settings, on top of the 1.0 top's

source flow/mfa_top/setup.tcl

set level mfa_top_eco3

# The fix's cells and nets, from the ECO table
set eco_table $::env(FLOW_ECO_TABLE)
set eco_net_prefix eco3_

proc eco_plain {name} {
  return [string map [list "\\" ""] $name]
}

# Rows of the ECO table that connect a pin: role, instance, cell, pin, net
proc eco_connections {table} {
  set rows {}
  set in [open $table]
  foreach line [split [read $in] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] role instance cell pin net
    if {$role eq "role" || $role eq "stitch"} continue
    lappend rows [list $role $instance $cell $pin $net]
  }
  close $in
  return $rows
}

# Worst slack through the fix's cells at each corner, and the worst slew at
# their pins, as figures named after the step
proc eco_path_figures {stage step corners instances} {
  set pins [get_pins -of_objects [get_cells $instances]]
  foreach corner $corners {
    foreach {kind delay} {setup max hold min} {
      set ends [find_timing_paths -through $pins -path_delay $delay -scenes $corner -group_path_count 1 \
        -sort_by_slack]
      set slack [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
      flow_figure $stage ${step}_${kind}_${corner}_ps $slack
    }
  }
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  flow_figure $stage ${step}_slew_ps [format %.1f $slew]
}
