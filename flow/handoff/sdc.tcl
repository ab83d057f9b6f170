# Constraints of one mode read on a routed level, with their worst slacks

source flow/lib/flow.tcl
set_thread_count $::env(FLOW_THREADS)
set corners $::env(HANDOFF_CORNERS)
set figures $::env(HANDOFF_FIGURES)
file mkdir [file dirname $figures]
file delete $figures

flow_read_stage_at $::env(HANDOFF_DB) $corners

# Parasitics
# One extraction serves every corner. Where a session has several corners it
# is read for each on its own, since a single read left the fast corner's
# hold a few ps off.
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# Constraints
# The project's SDCs compute their port delays from the built tree, and the
# hand-off's carry them as numbers, so the flag is only set for the former.
if {$::env(HANDOFF_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(HANDOFF_SDC)

set out [open $figures w]
foreach corner $corners {
  puts $out "setup_wns_${corner}_ps [format %.3f [sta::worst_slack -max -scene $corner]]"
  puts $out "hold_wns_${corner}_ps [format %.3f [sta::worst_slack -min -scene $corner]]"
}

# Instances of the database, taps and fill among them
set instances 0
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  incr instances
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    incr physical
  }
}
puts $out "instances $instances"
puts $out "physical_only $physical"
close $out

# The constraints with every sourced file and computed value resolved
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  write_sdc -digits 4 $::env(HANDOFF_SDC_OUT)
}
