# mfa_top views for the chip at one corner: the Liberty timing view, and at
# the slow corner the LEF abstract

source flow/mfa_top/setup.tcl
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
file mkdir $work

# One corner a session, since with several the fast view would take the slow
# corner's clock to output. The slices are read as their views at the same
# corner.
flow_read_stage_at $::env(HANDOFF_DB) [list $corner]
read_spef $::env(HANDOFF_SPEF)

# Constraints
# The SDC has no driving cells, which the model would count into every arc.
# The test controls are free, so that the view has the scan arcs as well as
# the functional ones.
read_sdc $::env(HANDOFF_VIEWS_SDC)
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*] scan_out[*]}]

write_timing_model -corner $corner -library_name ${top}_$corner $::env(HANDOFF_LIB)
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $work/$top.raw.lef
}
