# Setup slack at SS against the cost of a metal-only fix with a spare: the
# endpoints of a finished level whose slack is below each cost, for the
# specification's reach figures

source flow/lib/flow.tcl
set_thread_count $::env(FLOW_THREADS)
set out $::env(FLOW_FIX_OUT)
file delete $out

flow_read_stage_at $::env(FLOW_FIX_DB) {SS}
read_spef $::env(FLOW_FIX_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Registers' data inputs and the outputs, where timed
set slacks {}
foreach pin [concat [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && $slack < 1e6} {
    lappend slacks $slack
  }
}
set total [llength $slacks]
if {$total == 0} {
  error "fix_slack: no timed endpoint"
}
set report [open $out w]
puts $report "endpoints $total"
foreach {fix cost} $::env(FLOW_FIX_COSTS) {
  set below 0
  foreach slack $slacks {
    if {$slack < $cost} {
      incr below
    }
  }
  puts $report [format "%s %s ps: %d below (%.1f%%)" $fix $cost $below [expr {100.0 * $below / $total}]]
}
close $report
