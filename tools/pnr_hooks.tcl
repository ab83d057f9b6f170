# laypnr's own commands and report formats, for the layout stages that need
# them. Each stage sources this file through FLOW_PNR_HOOKS.

# Clock tree with a bound on skew and slew. laypnr's tree builder spends
# skew on timing unless -max_skew bounds it.
proc pnr_clock_tree {max_skew max_slew} {
  clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew
}

# Global route; returns the overflow, the total of the final congestion
# report, which laypnr prints only with -verbose
proc pnr_global_route {args} {
  with_output_to_variable report {global_route -verbose {*}$args}
  puts $report
  if {![regexp {Total\s+\d+\s+\d+\s+\S+\s+\d+ /\s*\d+ /\s*(\d+)} $report -> overflow]} {
    error "pnr_global_route: no congestion report"
  }
  return $overflow
}

# Markers in a report of the router's checker; none when it wrote no report
proc pnr_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set in [open $report]
  set count [regexp -all -line {^\s*violation type} [read $in]]
  close $in
  return $count
}

# The router's checker on the routed design, with no routing
proc pnr_check_routes {report} {
  detailed_route -check_only -output_drc $report
  return [pnr_markers $report]
}

# Opens, dead ends and loops of the wiring, by metal alone
proc pnr_wiring_faults {} {
  return [check_wiring]
}

# The design as GDS with its cells' layouts, the layer map taken from the
# KLayout technology file. Cells that match allow_empty may have no layout.
proc pnr_write_gds {technology cell_gds allow_empty file} {
  write_gds -tech $technology -cells $cell_gds -allow_empty $allow_empty $file
}
